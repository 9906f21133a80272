#!/usr/bin/env python3
# Spare cell groups
import argparse
import math
import os
import re
import sys

import layout_data

SPARE = re.compile(r"spare_(\d+)_(.+)")
TIES = re.compile(r"sg13g2_tie(lo|hi)")
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)_\d+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--share", type=float, nargs=2, default=[0.75, 1.5],
                        help="least and most spare cells per 100 logic instances")
    parser.add_argument("--reach", type=float, default=200.0, help="greatest distance from an instance to a group, um")
    parser.add_argument("--used", help="file of the spare cells that an ECO has wired, one a line")
    args = parser.parse_args()
    failures = []

    def check(ok, text):
        print(("ok    " if ok else "FAIL  ") + text, flush=True)
        if not ok:
            failures.append(text)

    # Read the placed design with its nets
    for path in [args.def_file, *args.lef]:
        if not os.path.exists(path):
            print(f"FAIL spares: {path} is missing")
            return 1
    print(f"spares: reading {args.def_file}", flush=True)
    macros, _, _ = layout_data.read_lef(args.lef)
    try:
        design = layout_data.read_def(args.def_file, nets=True)
    except (ValueError, AttributeError) as error:
        print(f"FAIL spares: cannot read {args.def_file}: {error}")
        return 1
    components = design["components"]
    wired = set()
    if args.used:
        if not os.path.exists(args.used):
            print(f"FAIL spares: {args.used} is missing")
            return 1
        wired = {line.strip() for line in open(args.used) if line.strip()}
        missing = sorted(name for name in wired if name not in components)
        if missing or not wired:
            print(f"FAIL spares: {args.used} names no spare or cells that the design lacks: {missing[:4]}")
            return 1
    unknown = sorted({master for master, _ in components.values() if master not in macros})
    if unknown:
        print(f"FAIL spares: no LEF for {unknown[:5]}")
        return 1

    # Sort the row cells into spare groups and logic
    # A spare is named spare_GROUP_MASTER and its tie cells spare_GROUP_tie_N.
    groups, spares, logic = {}, [], []
    for name, (master, place) in components.items():
        if not macros[master]["class"].startswith("CORE") or NOT_LOGIC.fullmatch(master):
            continue
        if place is None:
            check(False, f"{name} is not placed")
            continue
        match = SPARE.fullmatch(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
            if not TIES.fullmatch(master):
                spares.append(name)
        else:
            logic.append(name)
    share = 100.0 * len(spares) / len(logic) if logic else 0.0
    check(bool(groups), f"{len(groups)} spare groups")
    if not groups:
        print("FAIL spares: no spare cells in the design")
        return 1
    sizes = sorted({len([n for n in members if n in spares]) for members in groups.values()})
    check(args.share[0] <= share <= args.share[1],
          f"{len(spares)} spare cells in groups of {sizes}, {share:.2f}% of {len(logic)} logic instances "
          f"(from {args.share[0]}% to {args.share[1]}%)")

    # Check that every spare input hangs on a tie cell, the spare flops' clock aside
    driver = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance in components and macros[components[instance][0]]["pins"].get(pin) == "OUTPUT":
                driver[net] = instance
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    loose, clocked, used = [], 0, []
    for name in spares:
        master = components[name][0]
        for pin, direction in macros[master]["pins"].items():
            net = net_of.get((name, pin))
            if direction == "OUTPUT":
                if net and len(design["nets"][net]) > 1:
                    used.append(name)
                continue
            if direction != "INPUT":
                continue
            source = driver.get(net)
            if pin == "CLK" and source is not None:
                clocked += 1
            elif name in wired:
                continue
            elif source is None or not TIES.fullmatch(components[source][0]):
                loose.append(f"{name}/{pin}")
    check(not loose, f"every spare input tied ({len(loose)} loose{': ' + ', '.join(loose[:4]) if loose else ''}); "
          f"{clocked} spare flops on a clock")
    if args.used:
        unlisted = sorted(set(used) - wired)
        idle = sorted(wired - set(used))
        check(not unlisted and not idle, f"the {len(wired)} spare cells that the ECO wired drive nets, and no other does "
              f"({len(unlisted)} unlisted, {len(idle)} idle)")
    elif used:
        print(f"note  {len(used)} spare cells drive a net, so an ECO has used them: {', '.join(used[:4])}")
    free = [name for name in spares if name not in wired]
    kinds = {}
    for name in free:
        kinds[components[name][0]] = kinds.get(components[name][0], 0) + 1
    print(f"note  {len(free)} spare cells free: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))

    # Find each logic instance's distance to the nearest group centre
    def farthest_from(points):
        bin_size = 100.0
        bins = {}
        for x, y in points:
            bins.setdefault((int(x // bin_size), int(y // bin_size)), []).append((x, y))
        farthest, farthest_name = 0.0, ""
        for name in logic:
            edges = layout_data.box(design, macros, name)
            x, y = (edges[0] + edges[2]) / 2, (edges[1] + edges[3]) / 2
            column, row = int(x // bin_size), int(y // bin_size)
            nearest = math.inf
            for ring in range(0, 40):
                near = [bins.get((column + i, row + j), []) for i in range(-ring, ring + 1) for j in range(-ring, ring + 1)
                        if max(abs(i), abs(j)) == ring]
                for centre_x, centre_y in (point for points in near for point in points):
                    nearest = min(nearest, math.hypot(x - centre_x, y - centre_y))
                if nearest <= ring * bin_size:
                    break
            if nearest > farthest:
                farthest, farthest_name = nearest, name
        return farthest, farthest_name

    centres = []
    for members in groups.values():
        if not any(name in free for name in members):
            continue
        boxes = [layout_data.box(design, macros, name) for name in members]
        centres.append((sum((edges[0] + edges[2]) / 2 for edges in boxes) / len(boxes),
                        sum((edges[1] + edges[3]) / 2 for edges in boxes) / len(boxes)))
    farthest, farthest_name = farthest_from(centres)

    # Tell how far the kinds that the ECO used now lie from the farthest instance
    for master in sorted({components[name][0] for name in wired}):
        points = []
        for name in free:
            if components[name][0] == master:
                edges = layout_data.box(design, macros, name)
                points.append(((edges[0] + edges[2]) / 2, (edges[1] + edges[3]) / 2))
        distance, name = farthest_from(points)
        print(f"note  farthest instance from a free {master}: {name}, {distance:.0f} um")
    check(farthest <= args.reach, f"farthest instance {farthest_name} lies {farthest:.1f} um from a spare group "
          f"with a free cell (at most {args.reach:.0f} um)")

    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} spares: {len(groups)} groups, {share:.2f}% of instances, {len(loose)} loose inputs, "
          f"farthest instance {farthest:.0f} um from a group")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
