#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import re
import subprocess
import sys

ORIENT_OF = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
INVERTERS = re.compile(r"sg13g2_inv_")
BUFFERS = re.compile(r"sg13g2_buf_")


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {![array exists $name] && $name ni {argv argv0 argc env tcl_interactive}} {\n"
              "    puts \"$name\\t[join [set $name] \\x1f]\"\n"
              "  }\n"
              "}\n")
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0 or "cell_lefs" not in run.stdout:
        sys.exit(f"check_floorplan: cannot read {path}: {run.stderr.strip()}")
    out = run.stdout
    settings = {}
    for line in out.splitlines():
        key, _, value = line.partition("\t")
        settings[key] = value.split("\x1f") if "\x1f" in value else value
    return settings


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if (words[0] == "SITE" and words[-1] != ";") or (words[0] == "END" and len(words) > 1 and words[1] == name):
                name = None
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
    return macros


def read_def(path):
    design = {"components": {}, "nets": {}, "rows": [], "special_layers": set(), "wire_layers": set()}
    text = open(path).read()
    design["die"] = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in row.groups())
        design["rows"].append((x, y, x + count * step))
    for section in ("COMPONENTS", "NETS", "SPECIALNETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not body:
            continue
        for statement in body.group(1).split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            layers = re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement)
            if section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if placed:
                    design["components"][words[1]] = (words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4))
                else:
                    design["components"][words[1]] = (words[2], None, None, None)
            elif section == "NETS":
                design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                design["wire_layers"].update(layers)
            else:
                design["special_layers"].update(layers)
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--routed", action="store_true", help="check only the routing layers of a routed DEF")
    args = parser.parse_args()
    failures = []

    def check(ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    print(f"check_floorplan: reading {args.settings} and {args.def_file}")
    settings = read_settings(args.settings)
    lefs = read_lefs(settings["cell_lefs"])
    design = read_def(args.def_file)
    dbu = design["dbu"]
    comps = design["components"]

    def check_layers():
        # Routing layers
        # Bond pads are the ports' terminals and stand in the special nets, so only the signal wires are held here.
        allowed = {f"Metal{i}" for i in range(1, 6)}
        low, high = settings["signal_layers"].split("-")
        check(low in allowed and high in allowed, f"signal layers {settings['signal_layers']} lie within Metal1 to Metal5")
        routed = design["wire_layers"]
        check(not args.routed or routed, f"routed wires found among {len(design['nets'])} signal nets")
        wires = routed - allowed
        check(not wires, f"signal wires only on Metal1 to Metal5 (others: {sorted(wires)})")
        check({"TopMetal1", "TopMetal2"} <= design["special_layers"], "core ring and grid lie on TopMetal1 and TopMetal2")

    # Check only the layers of a routed layout
    # Hold buffers and delay cells on the scan paths hide the chains from the trace below, which the scan shift
    # simulation of the final netlist covers instead.
    if args.routed:
        check_layers()
        print(f"check_floorplan: {len(failures)} failures")
        return 1 if failures else 0

    def box(name):
        master, x, y, orient = comps[name]
        width, height = lefs[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)

    # Core and die
    die = [v / dbu for v in design["die"]]
    core = (min(r[0] for r in design["rows"]) / dbu, min(r[1] for r in design["rows"]) / dbu,
            max(r[2] for r in design["rows"]) / dbu, max(r[1] for r in design["rows"]) / dbu + 3.78)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    want_width, want_height = float(settings["core_width_fixed"]), float(settings["core_height_fixed"])
    check(abs(core_width - want_width) < 0.01 and abs(core_height - want_height) < 0.01,
          f"core {core_width:.2f} x {core_height:.2f} um is the outline's {want_width:.2f} x {want_height:.2f} um")
    offset = sum(float(settings[k]) for k in ("seal_ring_offset", "bond_pad_size", "pad_depth", "ring_channel"))
    check(abs(core[0] - offset) < 0.01 and abs(core[1] - offset) < 0.01
          and abs(die[2] - core[2] - offset) < 0.01 and abs(die[3] - core[3] - offset) < 0.01,
          f"core stands {offset:.2f} um inside the die on every side")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    check(die_area <= float(settings["die_area_max"]),
          f"die {die[2]:.2f} x {die[3]:.2f} um is {die_area:.0f} um2, at most {float(settings['die_area_max']):.0f}")

    # Utilization
    macros = [n for n, c in comps.items() if lefs[c[0]]["class"] == "BLOCK"]
    cells = [n for n, c in comps.items() if lefs[c[0]]["class"] == "CORE" and "fill" not in c[0]]
    cell_area = sum(lefs[comps[n][0]]["size"][0] * lefs[comps[n][0]]["size"][1] for n in cells)
    macro_area = sum(lefs[comps[n][0]]["size"][0] * lefs[comps[n][0]]["size"][1] for n in macros)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    check(utilization <= float(settings["place_utilization_max"]),
          f"placed utilization {100 * utilization:.1f}% is at most {100 * float(settings['place_utilization_max']):.0f}%")

    # Macros: orientation, place, gaps and halos
    check(len(macros) == 8, f"{len(macros)} SRAMs placed")
    core_mid_x, core_mid_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    for name in sorted(macros):
        orient = ORIENT_OF.get(comps[name][3], comps[name][3])
        match = re.search(r"u_(fbank|sched|desc)(\d)", name)
        kind, index = match.group(1), int(match.group(2))
        west = index < 2 if kind == "fbank" else index == 0
        north = index % 2 == 0 if kind == "fbank" else kind == "sched"
        want = "R0" if north else "MX"
        left, bottom, right, top = box(name)
        at_west, at_north = (left + right) / 2 < core_mid_x, (bottom + top) / 2 > core_mid_y
        check(orient == want, f"{name} is at {orient}, wanted {want} (pins facing {'south' if want == 'R0' else 'north'})")
        check(at_west == west and at_north == north,
              f"{name} lies {'north' if at_north else 'south'}-{'west' if at_west else 'east'}")
        check(left >= core[0] - 0.01 and bottom >= core[1] - 0.01 and right <= core[2] + 0.01 and top <= core[3] + 0.01,
              f"{name} lies inside the core")
    gap_least = min(max(box(b)[0] - box(a)[2], box(a)[0] - box(b)[2], box(b)[1] - box(a)[3], box(a)[1] - box(b)[3])
                    for a in macros for b in macros if a < b)
    check(gap_least >= float(settings["macro_min_gap"]), f"least gap between SRAMs {gap_least:.1f} um")
    halo = float(settings["macro_halo"])
    intruders = 0
    for name in cells:
        if comps[name][1] is None:
            continue
        left, bottom, right, top = box(name)
        for macro in macros:
            m = box(macro)
            if left < m[2] + halo and right > m[0] - halo and bottom < m[3] + halo and top > m[1] - halo:
                intruders += 1
    check(intruders == 0, f"{intruders} cells inside an SRAM halo of {halo:.0f} um")

    # Keep-outs for routing: the pin-edge halos and the centre channel beside the schedule and descriptor SRAMs
    pin_halo = float(settings["pin_edge_halo"])
    keep_outs = []
    for macro in macros:
        m = box(macro)
        if ORIENT_OF.get(comps[macro][3], comps[macro][3]) == "MX":
            keep_outs.append((macro + " pin edge", (m[0] - halo, m[3], m[2] + halo, m[3] + pin_halo)))
        else:
            keep_outs.append((macro + " pin edge", (m[0] - halo, m[1] - pin_halo, m[2] + halo, m[1])))
    for kind in ("sched", "desc"):
        west, east = box(f"u_core.u_{kind}0.u_macro"), box(f"u_core.u_{kind}1.u_macro")
        keep_outs.append((f"centre channel beside u_{kind}0 and u_{kind}1",
                          (west[2], min(west[1], east[1]) - halo, east[0], max(west[3], east[3]) + halo)))
    for label, area in keep_outs:
        inside = 0
        for name in cells:
            if comps[name][1] is None:
                continue
            left, bottom, right, top = box(name)
            if left < area[2] and right > area[0] and bottom < area[3] and top > area[1]:
                inside += 1
        check(inside == 0, f"{inside} cells in the {label} keep-out")
    unplaced = [n for n in cells if comps[n][1] is None]
    check(not unplaced, f"{len(unplaced)} cells unplaced")

    # Pad sides and order
    for side in ("west", "east", "north", "south"):
        names = settings[f"pads_{side}"]
        names = names if isinstance(names, list) else names.split()
        missing = [n for n in names if n not in comps]
        check(not missing, f"{side} pads all present ({len(names)})")
        if missing:
            continue
        boxes = {n: box(n) for n in names}
        if side in ("west", "east"):
            on_side = all((b[2] <= core[0]) if side == "west" else (b[0] >= core[2]) for b in boxes.values())
            order = sorted(names, key=lambda n: boxes[n][1])
        else:
            on_side = all((b[1] >= core[3]) if side == "north" else (b[3] <= core[1]) for b in boxes.values())
            order = sorted(names, key=lambda n: boxes[n][0])
        check(on_side and order == names, f"{side} pads lie on the {side} side in the given order")
        axis = 1 if side in ("west", "east") else 0
        gaps = [boxes[b][axis] - boxes[a][axis + 2] for a, b in zip(order, order[1:])]
        check(min(gaps) > 0, f"{side} pads stand apart, a filler between each pair (least gap {min(gaps):.1f} um)")
    pads = [n for n, c in comps.items() if c[0].startswith("sg13g2_IOPad")]
    check(len(pads) == 76, f"{len(pads)} pads in the ring")

    # Scan chains
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    flops = {n for n, c in comps.items() if c[0].startswith("sg13g2_sdf") and not n.startswith("spare_")}

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst in comps and pin in lefs[comps[inst][0]]["outputs"]:
                return inst, pin
        return None, None

    def through(net, inverted=False, depth=0):
        # Return the loads behind a net, through buffers and inverters, with their polarity
        source = driver(net)
        leaves = []
        for inst, pin in design["nets"].get(net, []):
            if (inst, pin) == source or inst == "PIN":
                continue
            master = comps[inst][0] if inst in comps else ""
            if depth < 32 and (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A":
                out = net_of.get((inst, "X" if BUFFERS.match(master) else "Y"))
                leaves += through(out, inverted != bool(INVERTERS.match(master)), depth + 1)
            else:
                leaves.append((inst, pin, inverted))
        return leaves

    def falling(inst):
        net, inverted = net_of.get((inst, "CLK")), False
        for _ in range(64):
            source, _ = driver(net)
            if source is None:
                break
            master = comps[source][0]
            if INVERTERS.match(master):
                inverted = not inverted
            elif "lgcp" in master:
                net = net_of.get((source, "CLK"))
                continue
            elif not BUFFERS.match(master):
                break
            net = net_of.get((source, "A"))
        return inverted

    seen = set()
    lengths = []
    for chain in range(int(settings["scan_chains"])):
        net = net_of.get((f"u_pad_scan_in_{chain}", "p2c"))
        end = (f"u_pad_scan_out_{chain}", "c2p", False)
        members, rising_seen, order_ok, closed = [], False, True, False
        while net is not None and len(members) <= len(flops):
            leaves = through(net)
            if end in leaves:
                closed = True
                break
            steps = [(i, p) for i, p, inv in leaves if not inv and (p == "SCD" or (i.startswith("scan_lockup_") and p == "D"))]
            if len(steps) != 1:
                break
            inst = steps[0][0]
            if inst in flops:
                members.append(inst)
                is_falling = falling(inst)
                order_ok &= not (is_falling and rising_seen)
                rising_seen |= not is_falling
            net = net_of.get((inst, "Q"))
        check(closed, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {len(members)} flops")
        check(order_ok, f"chain {chain} has its falling-edge flops at its head")
        if members:
            sync = re.compile(re.escape(settings["scan_sync_pattern"]).replace(r"\*", ".*"))
            check(not sync.fullmatch(members[-1]), f"chain {chain} ends on {members[-1]}, no synchronizer first stage")
        lengths.append(len(members))
        seen.update(members)
    check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by one flop at most")
    check(seen == flops, f"{len(flops - seen)} of {len(flops)} scan flops lie on no chain")

    # Scan enable tree
    enable = net_of.get(("u_pad_scan_en", "p2c"))
    enabled = {i for i, p, inv in through(enable) if p == "SCE" and not inv}
    check(enabled >= flops, f"{len(enabled & flops)} of {len(flops)} scan enables reached from the scan_en pad")
    widest, frontier = 0, [enable]
    while frontier:
        net = frontier.pop()
        loads = [(i, p) for i, p in design["nets"].get(net, []) if (i, p) != driver(net)]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            master = comps[inst][0] if inst in comps else ""
            if pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                frontier.append(net_of.get((inst, "X" if BUFFERS.match(master) else "Y")))
    check(widest <= 8, f"scan enable tree fans out to {widest} at most")

    check_layers()

    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
