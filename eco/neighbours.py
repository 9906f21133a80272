#!/usr/bin/env python3
"""Wires of a change that run beside given nets"""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    name = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                lines = [line]
            elif name:
                lines.append(line)
            if name and line.rstrip().endswith(";"):
                nets[name] = "".join(lines)
                name = None
    if not inside:
        sys.exit(f"neighbours: no NETS section in {path}")
    return nets


# Width and spacing of each non-default rule on each layer
def read_rules(path):
    rules = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("NONDEFAULTRULES"):
                inside = True
            elif line.startswith("END NONDEFAULTRULES") or line.startswith("COMPONENTS"):
                break
            elif inside and fields[:1] == ["-"]:
                name = fields[1]
                rules[name] = {}
            elif inside and name and fields[:2] == ["+", "LAYER"] and "SPACING" in fields:
                width = int(fields[fields.index("WIDTH") + 1])
                rules[name][fields[2]] = (width, int(fields[fields.index("SPACING") + 1]))
    return rules


# Split a net's routing into straight segments, one layer each
def segments(text):
    result = []
    for part in re.split(r"\n\s*(?:\+ ROUTED|NEW)\s+", text)[1:]:
        layer = part.split()[0]
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            result.append((layer, previous, point))
            previous = point
    return result


# Length over which two segments on one layer run side by side within a distance
def parallel(first, second, distance):
    layer, a0, a1 = first
    other, b0, b1 = second
    if layer != other:
        return 0
    for axis in (0, 1):
        across = 1 - axis
        if a0[across] == a1[across] and b0[across] == b1[across] and abs(a0[across] - b0[across]) <= distance:
            low = max(min(a0[axis], a1[axis]), min(b0[axis], b1[axis]))
            high = min(max(a0[axis], a1[axis]), max(b0[axis], b1[axis]))
            if high > low:
                return high - low
    return 0


# Length of changed wires that lie closer to a net with a non-default rule than its spacing
def rule_spacing(changed, touched, rules, units):
    trunks = {}
    for name, text in changed.items():
        found = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if found and name not in touched:
            trunks[name] = found.group(1)
    if not trunks:
        sys.exit("neighbours: no net with a non-default rule")
    closer = {}
    for trunk, rule in sorted(trunks.items()):
        if rule not in rules:
            sys.exit(f"neighbours: net {trunk} names rule {rule}, which the DEF does not define")
        for wire in segments(changed[trunk]):
            if wire[0] not in rules[rule]:
                continue
            width, spacing = rules[rule][wire[0]]
            for other in touched:
                for theirs in segments(changed[other]):
                    length = parallel(wire, theirs, width + spacing - 1)
                    if length:
                        key = (trunk, other, wire[0])
                        closer[key] = closer.get(key, 0) + length / units
    return trunks, closer


def main():
    parser = argparse.ArgumentParser(description="Length of the changed nets' wires beside each named net")
    parser.add_argument("--base", required=True, help="DEF before the change")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--distance-um", type=float, default=1.0)
    parser.add_argument("--units", type=int, default=1000, help="DEF database units per um")
    parser.add_argument("--rule-spacing", action="store_true",
                        help="report changed wires closer to a net with a non-default rule than the rule's spacing")
    parser.add_argument("nets", nargs="*")
    args = parser.parse_args()

    base = read_nets(args.base)
    changed = read_nets(args.changed)
    touched = sorted(name for name, text in changed.items() if base.get(name) != text)
    print(f"neighbours: {len(touched)} nets differ between {args.base} and {args.changed}")
    distance = args.distance_um * args.units

    # Report wires inside the spacing of a non-default rule
    if args.rule_spacing:
        trunks, closer = rule_spacing(changed, touched, read_rules(args.changed), args.units)
        for (trunk, other, layer), length in sorted(closer.items()):
            print(f"{other} runs {length:.1f} um on {layer} inside the spacing of {trunk} ({trunks[trunk]})")
        total = sum(closer.values())
        print(f"neighbours: {total:.1f} um of changed wires inside the spacing of {len(trunks)} nets with a non-default rule")
        return 1 if total > 0 else 0

    # Report each named net
    status = 0
    for name in args.nets:
        if name not in changed:
            print(f"neighbours: no net {name} in {args.changed}")
            status = 1
            continue
        wires = segments(changed[name])
        state = "rerouted" if name in touched else "unchanged"
        beside = {}
        for other in touched:
            if other == name:
                continue
            length = sum(parallel(mine, theirs, distance) for mine in wires for theirs in segments(changed[other]))
            if length:
                beside[other] = length / args.units
        total = sum(beside.values())
        listed = ", ".join(f"{other} {length:.1f} um" for other, length in sorted(beside.items(), key=lambda item: -item[1]))
        print(f"{name} ({state}, {len(wires)} segments): {total:.1f} um of changed wires within {args.distance_um} um"
              + (f": {listed}" if listed else ""))
    return status


if __name__ == "__main__":
    sys.exit(main())
