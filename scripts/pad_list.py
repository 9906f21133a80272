#!/usr/bin/env python3
# Pad list from the final DEF
import argparse
import csv
import hashlib
import os
import re
import sys

import layout_data

# Sides in the order of the specification's pad ring, each with the coordinate that runs along it
SIDES = (("west", 1, "south to north"), ("east", 1, "south to north"),
         ("north", 0, "west to east"), ("south", 0, "west to east"))

FUNCTIONS = (
    (r"p(\d)_ref_clk", "RMII reference clock of port {0}, 50 MHz"),
    (r"p(\d)_txd\[(\d)\]", "RMII transmit data bit {1} of port {0}"),
    (r"p(\d)_tx_en", "RMII transmit enable of port {0}"),
    (r"p(\d)_rxd\[(\d)\]", "RMII receive data bit {1} of port {0}"),
    (r"p(\d)_crs_dv", "RMII carrier sense and data valid of port {0}"),
    (r"p(\d)_rx_er", "RMII receive error of port {0}"),
    (r"spi_sck", "SPI clock, 20 MHz at most"),
    (r"spi_cs_n", "SPI chip select, active low"),
    (r"spi_mosi", "SPI data from the host"),
    (r"spi_miso", "SPI data to the host"),
    (r"irq", "interrupt request, active high"),
    (r"sync_cycle", "cycle start, one reference period"),
    (r"sync_red", "red phase"),
    (r"ts_latch\[(\d)\]", "timestamp latch {0}, asynchronous"),
    (r"clk", "core clock, 100 MHz"),
    (r"rst_n", "chip reset, active low"),
    (r"test_mode", "scan test mode"),
    (r"scan_en", "scan shift enable"),
    (r"scan_in\[(\d)\]", "scan chain {0} in"),
    (r"scan_out\[(\d)\]", "scan chain {0} out"),
    (r"bist_en", "memory test request"),
    (r"bist_done", "memory test finished"),
    (r"bist_fail", "memory test result, 1 on a failure"),
    (r"VDD", "core supply"),
    (r"VSS", "core ground"),
    (r"IOVDD", "I/O supply"),
    (r"IOVSS", "I/O ground"),
)

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def function_of(pin):
    for pattern, text in FUNCTIONS:
        match = re.fullmatch(pattern, pin)
        if match:
            return text.format(*match.groups())
    return None


def read_pins(text):
    """Return each port's direction and use."""
    pins = {}
    for statement in layout_data.section(text, "PINS"):
        words = statement.split()
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[words[1]] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
    return pins


def read_connections(text):
    """Return the nets of every special and signal net, by instance and pin, and the wildcard pins."""
    on_pin = {}
    wildcard = {}
    ports = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in layout_data.section(text, name):
            head = statement.split("+")[0]
            net = head.split()[1]
            for instance, pin in CONNECTION.findall(head):
                if instance == "PIN":
                    ports.setdefault(net, []).append(pin)
                elif instance == "*":
                    wildcard[pin] = net
                else:
                    on_pin[(instance, pin)] = net
    return on_pin, wildcard, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="run that made the database")
    parser.add_argument("--rst", help="reStructuredText pad list to write")
    parser.add_argument("--csv", help="CSV pad list to write")
    args = parser.parse_args()

    # Read the final DEF and the cell views
    for path in [args.def_file, *args.lef]:
        if not os.path.exists(path):
            print(f"FAIL pad_list: {path} is missing")
            return 1
    print(f"pad_list: reading {args.def_file}", flush=True)
    macros, _, _ = layout_data.read_lef(args.lef)
    try:
        design = layout_data.read_def(args.def_file)
        text = open(args.def_file).read()
        pins = read_pins(text)
        on_pin, wildcard, ports = read_connections(text)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not die:
            raise ValueError("no DIEAREA")
    except (ValueError, AttributeError, IndexError) as error:
        print(f"FAIL pad_list: cannot read {args.def_file}: {error}")
        return 1
    dbu = design["dbu"]
    die_box = [int(value) / dbu for value in die.groups()]
    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()

    # Find the pad cells and the bond pads on their nets
    unknown = sorted({master for master, _ in design["components"].values() if master not in macros})
    if unknown:
        print(f"FAIL pad_list: no LEF for {unknown[:5]}")
        return 1
    pads = [name for name, (master, _) in design["components"].items()
            if macros[master]["class"].startswith("PAD") and macros[master]["class"] != "PAD SPACER"]
    if not pads:
        print(f"FAIL pad_list: no pad cells in {args.def_file}")
        return 1
    bonds = {}
    for (instance, pin), net in on_pin.items():
        master = design["components"].get(instance, ("", None))[0]
        if master and macros[master]["class"] == "COVER" and net in ports:
            place = layout_data.box(design, macros, instance)
            bonds[instance] = (net, ((place[0] + place[2]) / 2, (place[1] + place[3]) / 2))
    print(f"pad_list: {len(pads)} pad cells, {len(bonds)} bond pads on ports, {len(pins)} ports", flush=True)

    # Give each pad its bond pad, port, side and supplies
    failures = []
    rows = []
    used_ports = set()
    for pad in pads:
        master, place = design["components"][pad]
        if place is None:
            failures.append(f"{pad} is not placed")
            continue
        cell_box = layout_data.box(design, macros, pad)
        centre = ((cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2)
        net = on_pin.get((pad, "pad"))
        candidates = [(abs(xy[0] - centre[0]) + abs(xy[1] - centre[1]), bond) for bond, (bond_net, xy) in bonds.items()
                      if net is None or bond_net == net]
        if not candidates:
            failures.append(f"{pad} ({master}) has no bond pad on a port")
            continue
        distance, bond = min(candidates)
        bond_net, (x, y) = bonds[bond]
        bond_size = macros[design["components"][bond][0]]["size"][1]
        if distance > macros[master]["size"][1] + bond_size:
            failures.append(f"{pad}: nearest bond pad {bond} lies {distance:.0f} um away")
            continue
        port_names = ports.get(bond_net, [])
        if net is not None and bond_net not in port_names:
            failures.append(f"{pad}: net {bond_net} reaches no port of its own name")
            continue
        pin = bond_net
        direction, use = pins.get(pin, ("", ""))
        if not direction:
            failures.append(f"{pad}: port {pin} is not in the DEF's PINS")
            continue
        kind = macros[master]["class"].split()[-1]
        if use == "SIGNAL" or use == "CLOCK":
            if kind != direction:
                failures.append(f"{pad}: {master} is a PAD {kind} cell on the {direction} port {pin}")
                continue
            direction_text = direction.lower()
        else:
            direction_text = use.lower()
        supplies = [on_pin.get((pad, supply), wildcard.get(supply)) for supply in ("iovdd", "iovss", "vdd", "vss")]
        if None in supplies:
            failures.append(f"{pad}: a supply pin of the pad is on no net")
            continue
        if use in ("POWER", "GROUND") and not pin.startswith("IO"):
            domain = f"core ({supplies[2]}, {supplies[3]})"
        else:
            domain = f"I/O ({supplies[0]}, {supplies[1]})"
        function = function_of(pin)
        if function is None:
            failures.append(f"{pad}: no function is known for port {pin}")
            continue
        edges = {"west": x - die_box[0], "east": die_box[2] - x, "south": y - die_box[1], "north": die_box[3] - y}
        side = min(edges, key=edges.get)
        used_ports.add(pin)
        rows.append({"side": side, "instance": pad, "pin": pin, "cell": master, "direction": direction_text,
                     "x_um": x, "y_um": y, "supply": domain, "function": function})
    for pin, (direction, use) in sorted(pins.items()):
        if pin not in used_ports:
            failures.append(f"port {pin} ({direction.lower()}) has no pad")
    if failures:
        for failure in failures:
            print("FAIL  " + failure)
        print(f"FAIL pad_list: {len(failures)} pads or ports without a consistent pad, bond pad and port")
        return 1

    # Order each side along its edge
    ordered = []
    for side, axis, _ in SIDES:
        members = sorted((row for row in rows if row["side"] == side), key=lambda row: (row["x_um"], row["y_um"])[axis])
        for position, row in enumerate(members, 1):
            row["position"] = position
            ordered.append(row)
    counts = {}
    for row in ordered:
        counts[row["side"]] = counts.get(row["side"], 0) + 1
    supplies = {pin: sum(row["pin"] == pin for row in ordered) for pin in ("VDD", "VSS", "IOVDD", "IOVSS")}
    signals = len(ordered) - sum(supplies.values())
    summary = ", ".join(f"{counts.get(side, 0)} {side}" for side, _, _ in SIDES)
    print(f"pad_list: {len(ordered)} pads ({summary}); {signals} signal pads, "
          + ", ".join(f"{count} {pin}" for pin, count in supplies.items()))

    # Write the CSV
    columns = ["side", "position", "instance", "pin", "cell", "direction", "x_um", "y_um", "supply", "function"]
    if args.csv:
        os.makedirs(os.path.dirname(args.csv) or ".", exist_ok=True)
        with open(args.csv, "w", newline="") as output:
            writer = csv.DictWriter(output, fieldnames=columns)
            writer.writeheader()
            for row in ordered:
                writer.writerow({**row, "x_um": f"{row['x_um']:.3f}", "y_um": f"{row['y_um']:.3f}"})
        print(f"pad_list: wrote {args.csv}")

    # Write the document, one table a side
    if args.rst:
        lines = ["Lippe-IRT pad list", "==================", "",
                 f"This list is generated by ``scripts/pad_list.py`` from the final DEF of run {args.run}",
                 f"(``{os.path.basename(args.def_file)}``, sha256 ``{digest[:16]}``). Generate it again rather than edit it.",
                 "",
                 f"The die is {die_box[2] - die_box[0]:,.2f} um by {die_box[3] - die_box[1]:,.2f} um, and coordinates are",
                 "those of the bond pad centres from its lower left corner. Each side is listed in the order of the",
                 "specification's pad ring: west and east from south to north, north and south from west to east.",
                 f"The ring holds {len(ordered)} pads: {signals} signal pads, "
                 + ", ".join(f"{count} {pin}" for pin, count in supplies.items()) + ".",
                 "Cell and direction are read from the database. Every signal pad is driven from the I/O",
                 "supply, and its core side runs at the core supply.", ""]
        for side, _, direction in SIDES:
            title = f"{side.capitalize()} side, {direction}"
            lines += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
            lines += ["   * - " + "\n     - ".join(["No.", "Pad instance", "Pin", "Cell", "Direction",
                                                      "x (um)", "y (um)", "Supply", "Function"])]
            for row in ordered:
                if row["side"] != side:
                    continue
                cells = [str(row["position"]), f"``{row['instance']}``", f"``{row['pin']}``", row["cell"],
                         row["direction"], f"{row['x_um']:.3f}", f"{row['y_um']:.3f}", row["supply"], row["function"]]
                lines.append("   * - " + "\n     - ".join(cells))
            lines.append("")
        with open(args.rst, "w") as output:
            output.write("\n".join(lines))
        print(f"pad_list: wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
