#!/usr/bin/env python3
"""Track use of a routed layout, per layer and gcell edge, against the real tracks.

Reads the signal routes of a routed DEF and counts, for every gcell edge of the global router's
grid, the distinct tracks on which a routed wire crosses the edge (Metal2 and Metal4 cross the
horizontal edges, Metal3 and Metal5 the vertical ones). It also counts, per gcell, the distinct
Metal2 tracks that hold a via from Metal1 (the cells' pin access) and the distinct Metal3 tracks
that hold a via from Metal2. This is what detailed routing achieved; the global router's capacity
per edge is the tracks less the adjustment.

Usage: route_use.py DEF [--gcell 7.2] [--pitch Metal2=0.48,...] [--rows-only]
"""
import argparse
import collections
import re
import sys

VERTICAL = {"Metal2", "Metal4"}
HORIZONTAL = {"Metal3", "Metal5"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse(path):
    """Yield (layer, x1, y1, x2, y2) for wires and (layer, x, y, via) for vias, in DEF units"""
    with open(path) as handle:
        in_nets = False
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                return
            text = line.strip()
            for keyword in ("+ ROUTED ", "NEW "):
                if text.startswith(keyword):
                    text = text[len(keyword):]
                    break
            else:
                continue
            text = text.rstrip(";").strip()
            fields = text.split(None, 1)
            if len(fields) < 2 or not fields[0].startswith("Metal"):
                continue
            layer, rest = fields
            if "RECT" in rest:
                continue
            points = POINT.findall(rest)
            tail = POINT.sub("", rest).split()
            if not points:
                continue
            x1, y1 = int(points[0][0]), int(points[0][1])
            if len(points) >= 2:
                x2 = x1 if points[1][0] == "*" else int(points[1][0])
                y2 = y1 if points[1][1] == "*" else int(points[1][1])
                yield ("wire", layer, x1, y1, x2, y2)
            for item in tail:
                if item.startswith("Via"):
                    yield ("via", layer, x1, y1, item, None)


def percentile(values, share):
    if not values:
        return 0
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--pitch", default="Metal2=0.48,Metal3=0.42,Metal4=0.48,Metal5=0.42")
    parser.add_argument("--top", type=int, default=5, help="edges to list per layer")
    args = parser.parse_args()
    step = int(round(args.gcell * args.units))
    pitch = {k: float(v) for k, v in (item.split("=") for item in args.pitch.split(","))}
    crossings = collections.defaultdict(set)
    access = {"Metal2": collections.defaultdict(set), "Metal3": collections.defaultdict(set)}
    wires = vias = 0
    for kind, layer, x1, y1, x2, y2 in parse(args.def_file):
        if kind == "via":
            vias += 1
            if x2.startswith("Via1"):
                access["Metal2"][(x1 // step, y1 // step)].add(x1)
            elif x2.startswith("Via2"):
                access["Metal3"][(x1 // step, y1 // step)].add(y1)
            continue
        wires += 1
        if layer in VERTICAL and x1 == x2:
            low, high = sorted((y1, y2))
            for k in range(low // step + 1, (high - 1) // step + 1):
                if low < k * step < high:
                    crossings[(layer, x1 // step, k)].add(x1)
        elif layer in HORIZONTAL and y1 == y2:
            low, high = sorted((x1, x2))
            for k in range(low // step + 1, (high - 1) // step + 1):
                if low < k * step < high:
                    crossings[(layer, k, y1 // step)].add(y1)
    if not wires:
        print(f"FAIL route_use: no routed wires in {args.def_file}")
        return 1
    print(f"route_use: {args.def_file}: {wires} wire segments, {vias} vias, gcell {args.gcell} um")
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        tracks = int(args.gcell / pitch[layer])
        used = [len(v) for (name, _, _), v in crossings.items() if name == layer]
        full = collections.Counter(min(u, tracks + 1) for u in used)
        print(f"{layer}: {tracks} tracks per edge; {len(used)} edges used; most {max(used) if used else 0}; "
              f"99th percentile {percentile(used, 0.99)}, 99.9th {percentile(used, 0.999)}; "
              f"edges at >= {tracks - 1} tracks: {sum(c for u, c in full.items() if u >= tracks - 1)}")
        ranked = sorted(((len(v), key) for key, v in crossings.items() if key[0] == layer), reverse=True)[:args.top]
        for count, (_, col, row) in ranked:
            print(f"  {count:3d} tracks at gcell ({col}, {row}), ({col * args.gcell:.1f}, {row * args.gcell:.1f}) um")
    for layer, cells in access.items():
        counts = [len(v) for v in cells.values()]
        tracks = int(args.gcell / pitch[layer])
        print(f"{layer} tracks holding a via from below, per gcell with any: {len(counts)} gcells; mean "
              f"{sum(counts) / max(1, len(counts)):.2f}; 90th percentile {percentile(counts, 0.9)}; "
              f"99th {percentile(counts, 0.99)}; most {max(counts) if counts else 0} of {tracks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
