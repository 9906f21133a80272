#!/usr/bin/env python3
# Sign-off checklist from a sign-off run and the project's checks
import argparse
import json
import os
import re
import struct
import sys
import tomllib
import zlib

# Every check that the sign-off command makes on a block
BLOCK_CHECKS = ("lock", "design", "bench", "coverage", "mutants", "gatesim", "size", "equiv", "rtl", "structure",
                "crossings", "frozen", "placement", "macros", "grid", "routing", "antenna", "power", "ir", "drc", "lvs",
                "corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions", "rebuilt",
                "levels", "goals", "faults", "record")

# The project's own checks, by the name that their verdict line carries
PROJECT_CHECKS = {
    "scan_shift": "scripts/scan_shift.py",
    "bist_netlist": "scripts/bist_netlist.py",
    "reset_x": "scripts/reset_x.py",
    "insertion_delay": "scripts/insertion_delay.py",
    "port_skew": "scripts/port_skew.py",
    "em": "scripts/em.py",
    "decap_share": "scripts/decap_share.py",
    "spares": "scripts/spares.py",
    "spi_release": "scripts/spi_release.tcl",
    "route_overflow": "tools/route_overflow.py",
}

MET, NOT_MET, WAIVED, NOT_RUN = "met", "not met", "waived", "not run"


FOLDERS = {}


def rst_text(text):
    """Escape a report's text for a table cell."""
    text = " ".join(str(text).split())
    for folder, name in FOLDERS.items():
        text = text.replace(folder, name)
    text = text.replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`").replace("|", "\\|")
    return re.sub(r"_(?=\W|$)", r"\\_", text)


class Sources:
    """The sign-off report, its folder and the logs of the project's checks."""

    def __init__(self, signoff_dir, checks_dir, config, limits):
        self.signoff_dir = signoff_dir
        self.checks_dir = checks_dir
        self.report = json.load(open(os.path.join(signoff_dir, "report.json")))
        self.checks = self.report.get("checks", {})
        self.figures = self.report.get("figures", {})
        self.config = config
        self.limits = limits
        self.corners = {corner["name"]: corner.get("role", "") for corner in config.get("corner", [])}
        self.modes = [mode["name"] for mode in config.get("mode", [])]

    def corners_of(self, role):
        return [name for name, corner_role in self.corners.items() if corner_role == role]

    def judge(self, check, pattern=None):
        """Return the state, its reason and the matching items of a sign-off check."""
        if check in self.report.get("not_run", []):
            return NOT_RUN, f"the run left out {check}", []
        if check not in self.checks:
            return NOT_RUN, f"report.json has no check {check}", []
        entry = self.checks[check]
        if entry["status"] == "n/a":
            return NOT_RUN, "N/A: " + "; ".join(entry.get("notes", [])), []
        items = [item for item in entry["items"] if pattern is None or re.fullmatch(pattern, item["name"])]
        if not items:
            return NOT_RUN, f"{check} has no item matching {pattern}", []
        errors = [item for item in items if item["status"] == "error"]
        if errors:
            return NOT_MET, f"{check} could not run: {errors[0]['text'][:240]}", items
        failed = [item for item in items if item["status"] != "pass"]
        if failed:
            reason = f"{len(failed)} of {len(items)} items fail ({', '.join(item['name'] for item in failed[:3])})"
            pending = [item["pending"] for item in failed if item.get("pending")]
            if len(pending) == len(failed):
                reason += f"; open item: {pending[0]}"
            return NOT_MET, reason, items
        if pattern is None and entry["status"] != "pass":
            return NOT_MET, f"{check} is {entry['status']}", items
        return MET, "", items

    def judge_each(self, check, pattern, required):
        """Judge as judge() does, and call the row not run while a required item is missing."""
        state, reason, items = self.judge(check, pattern)
        names = {item["name"] for item in items}
        missing = [name for name in required if name not in names]
        if missing and state != NOT_MET:
            return NOT_RUN, f"{check} has no item {', '.join(missing[:4])}", items
        return state, reason, items

    def project(self, name):
        """Return the state, its reason and the verdict text of one of the project's checks."""
        path = os.path.join(self.checks_dir, f"{name}.log")
        if not os.path.exists(path):
            return NOT_RUN, f"no log {name}.log of {PROJECT_CHECKS[name]} among the checks' logs", ""
        verdict = None
        status = None
        for line in open(path, errors="replace"):
            match = re.match(rf"(PASS|FAIL) {name}: (.*)", line)
            if match:
                verdict = match.groups()
            match = re.fullmatch(r"exit (\d+)\s*", line)
            if match:
                status = int(match.group(1))
        if verdict is None:
            return NOT_MET, f"{PROJECT_CHECKS[name]} ended without a verdict (exit status {status})", ""
        if verdict[0] == "FAIL":
            return NOT_MET, f"{PROJECT_CHECKS[name]} failed", verdict[1]
        if status not in (None, 0):
            return NOT_MET, f"{PROJECT_CHECKS[name]} passed but exited with {status}", verdict[1]
        return MET, "", verdict[1]

    def log_lines(self, name, pattern):
        path = os.path.join(self.checks_dir, f"{name}.log")
        if not os.path.exists(path):
            return []
        return [match for match in (re.match(pattern, line) for line in open(path, errors="replace")) if match]

    def figure(self, name):
        value = self.figures.get(name)
        return value if isinstance(value, (int, float)) else None


def signed(value, unit="ns"):
    return "no figure" if value is None else f"{value:+.3f} {unit}"


def item_texts(items, limit=2):
    texts = [f"{item['name']}: {item['text']}" for item in items if item["status"] != "pass"][:limit]
    return texts or [f"{item['name']}: {item['text']}" for item in items[:limit]]


def ir_rails(sources):
    """Return the drop of each rail that the IR check measured."""
    rails = []
    for item in sources.checks.get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item["name"])
        figures = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
        if not match:
            continue
        rail = {"net": match.group(1), "status": item["status"], "text": item["text"]}
        if figures:
            rail.update(percent=float(figures.group(1)), limit=float(figures.group(2)), mv=float(figures.group(3)),
                        instance=figures.group(4), x=float(figures.group(5)), y=float(figures.group(6)))
        log = os.path.join(sources.signoff_dir, "ir", f"{rail['net']}.log")
        if os.path.exists(log):
            text = open(log, errors="replace").read()
            power = re.search(r"Total power\s*:\s*(\S+) W", text)
            supply = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
            if power:
                rail["power_mw"] = 1e3 * float(power.group(1))
            if supply:
                rail["supply_v"] = float(supply.group(1))
        rails.append(rail)
    return rails


def target_rows(sources, run):
    rows = []

    def add(target, limit, check, measured, state, reason=""):
        rows.append({"target": target, "limit": limit, "check": check, "measured": measured, "run": run,
                     "state": state, "reason": reason})

    slow = sources.corners_of("slow")
    fast = sources.corners_of("fast")
    modes = "|".join(sources.modes) or "[^/]+"

    # Timing
    required = [f"setup/{mode}/{corner}" for mode in sources.modes for corner in slow]
    state, reason, _ = sources.judge_each("slack", rf"(setup|output_setup|recovery)/({modes})/({'|'.join(slow)})", required)
    measured = ", ".join(f"{mode} {signed(sources.figure(f'setup_slack_{mode}_{corner}_ns'))}"
                         for mode in sources.modes for corner in slow)
    add("Setup closed at the slow corner with OCV, every mode", "slack at least 0, 5% OCV",
        "sign-off slack (setup, output setup, recovery)", measured, state, reason)
    required = [f"hold/{mode}/{corner}" for mode in sources.modes for corner in slow + fast]
    state, reason, _ = sources.judge_each("slack", rf"(hold|output_hold|removal)/({modes})/({'|'.join(slow + fast)})",
                                          required)
    worst = {}
    for corner in slow + fast:
        values = [sources.figure(f"hold_slack_{mode}_{corner}_ns") for mode in sources.modes]
        values = [value for value in values if value is not None]
        worst[corner] = min(values) if values else None
    add("Hold closed at the slow and the fast corner, every mode", "slack at least 0",
        "sign-off slack (hold, output hold, removal)",
        ", ".join(f"{corner} {signed(value)}" for corner, value in worst.items()), state, reason)
    required = [f"{kind}/{mode}/{corner}" for kind in ("setup", "hold") for mode in sources.modes
                for corner in sources.corners]
    state, reason, _ = sources.judge_each("slack", None, required)
    add("Timing closed in every mode at every corner", "no negative slack of any kind",
        "sign-off slack, every item", f"worst setup {signed(sources.figure('setup_slack_ns'))}, "
        f"worst hold {signed(sources.figure('hold_slack_ns'))}", state, reason)
    state, reason, verdict = sources.project("insertion_delay")
    add("Core clock insertion delay from the pad", "at most 3.5 ns", "scripts/insertion_delay.py", verdict, state, reason)
    state, reason, items = sources.judge("clocks", r"port_skew/.*")
    add("Port registers near their clock's mean arrival", "the sign-off command's bar",
        "sign-off clocks (port skew)", f"{len(items)} items, largest {signed(sources.figure('port_skew_ns'))}",
        state, reason)
    state, reason, verdict = sources.project("port_skew")
    add("RMII port registers against each other", "reported, no bar of its own", "scripts/port_skew.py", verdict,
        state, reason)

    # Power grid
    rails = ir_rails(sources)
    state, reason, _ = sources.judge_each("ir", r"drop/.*", ["drop/VDD", "drop/VSS"])
    parts = []
    for rail in rails:
        if "percent" in rail:
            parts.append(f"{rail['net']} {rail['percent']:.3f}% ({rail['mv']:.2f} mV), "
                         f"{1.25 * rail['percent']:.3f}% at 1.25 times")
    power = sources.figure("power_mw")
    measured = "; ".join(parts) + (f"; workload {power:.1f} mW" if power is not None else "")
    add("Static IR drop per core rail at 1.25 times the peak workload power",
        f"2% at 1.25 times, so {sources.limits.get('limits', {}).get('ir_drop_pct', 'no limit')}% at the workload's power",
        "sign-off ir", measured or "no figure", state, reason)
    state, reason, verdict = sources.project("em")
    add("Supply current density", "under 70% of the DC limit at 125 C", "scripts/em.py", verdict, state, reason)

    # Layout and decks
    state, reason, items = sources.judge("antenna")
    add("Antenna-clean", "no net over an antenna rule", "sign-off antenna", "; ".join(item_texts(items)), state, reason)
    state, reason, items = sources.judge("drc", "deck")
    density = sources.limits.get("decks", {}).get("density")
    if state == MET and not any("density" in item["text"] for item in items):
        state, reason = NOT_RUN, "the DRC deck ran without its density rules"
    add("Density fill within rules", "the kit's density rules" + (" (decks.density)" if density else ""),
        "sign-off drc (deck)", "; ".join(item_texts(items)), state, reason)
    state, reason, items = sources.judge("drc")
    notes = [note for note in sources.checks.get("drc", {}).get("notes", []) if note.startswith("not counted")]
    violations = sources.figure("drc_violations")
    measured = f"{violations if violations is not None else 'no'} markers counted" + "".join(f"; note: {note}" for note in notes)
    add("DRC clean on the final GDS with seal ring and fill", "no marker, no waiver", "sign-off drc", measured,
        state, reason)
    state, reason, items = sources.judge("lvs")
    passed = sum(item["status"] == "pass" for item in items)
    add("LVS clean on the final GDS", "every pin and port on its net", "sign-off lvs",
        f"{passed} of {len(items)} items pass", state, reason)
    state, reason, items = sources.judge("routing", "top_layer")
    add("Signals on Metal1 to Metal5", "no signal wire above Metal5", "sign-off routing (top_layer)",
        "; ".join(item_texts(items, 1)), state, reason)
    state, reason, items = sources.judge("electrical")
    add("Slew, capacitance and fanout with the 10 pF board load", "Liberty's and the constraints' limits",
        "sign-off electrical", "; ".join(item_texts(items, 1)), state, reason)
    board = [note for note in sources.checks.get("electrical", {}).get("notes", []) if "face the board" in note]
    if board:
        add("Slew at the pad pins that face the board", "Liberty's slew limit", "sign-off electrical",
            board[0], WAIVED, "listed under [[timing.macro_pin]] in the sign-off configuration, with its reason")
    state, reason, verdict = sources.project("decap_share")
    add("Decap", "at least 60% of the free core row area", "scripts/decap_share.py", verdict, state, reason)
    state, reason, verdict = sources.project("spares")
    add("Spare-cell groups", "about 1% of instances, inputs tied, every instance within 200 um",
        "scripts/spares.py", verdict, state, reason)
    add("Floorplan: pin sides, six VDD and six VSS pads, 53% starting utilization", "as the specification places them",
        "scripts/check_floorplan.py (make layout-check)", "", NOT_RUN,
        "the floorplan check runs in CI on the placed design, and its output is not among these inputs")

    # Test on the final netlist
    state, reason, verdict = sources.project("scan_shift")
    add("Scan shift on the final netlist", "every chain shifts its registers", "scripts/scan_shift.py", verdict,
        state, reason)
    state, reason, verdict = sources.project("bist_netlist")
    add("BIST pass on the final netlist", "all eight SRAMs pass", "scripts/bist_netlist.py", verdict, state, reason)
    state, reason, verdict = sources.project("reset_x")
    add("No control output unknown after reset", "four-state simulation", "scripts/reset_x.py", verdict, state, reason)
    state, reason, items = sources.judge("gatesim", r"final/.*")
    add("Testbench on the final netlist", "every run passes", "sign-off gatesim (final)",
        f"{sum(item['status'] == 'pass' for item in items)} of {len(items)} runs pass", state, reason)
    return rows


def limit_rows(sources, run):
    rows = []
    limits = sources.limits

    def add(target, limit, check, measured, state, reason=""):
        rows.append({"target": target, "limit": limit, "check": check, "measured": measured, "run": run,
                     "state": state, "reason": reason})

    # Size and supply limits
    if "cells" in limits:
        state, reason, items = sources.judge("size", "cells")
        add("Planned cells", f"{limits['cells']:,} planned", "sign-off size", "; ".join(item_texts(items, 1)),
            state, reason)
    if "ir_drop_pct" in limits.get("limits", {}):
        state, reason, items = sources.judge("ir", r"drop/.*")
        add("ir_drop_pct", f"at most {limits['limits']['ir_drop_pct']}%", "sign-off ir",
            "; ".join(f"{item['name']}: {item['text']}" for item in items), state, reason)
    for key, value in limits.get("routing", {}).items():
        state, reason, items = sources.judge("routing", key)
        add(f"routing.{key}", str(value), "sign-off routing", "; ".join(item_texts(items, 1)), state, reason)
    if limits.get("decks", {}).get("density"):
        state, reason, items = sources.judge("drc", "deck")
        add("decks.density", "density rules run", "sign-off drc", "; ".join(item_texts(items, 1)), state, reason)

    # Clocks and port budgets, as the sign-off command holds the constraints to them
    notes = sources.checks.get("sdc", {}).get("notes", [])
    for clock in limits.get("timing", {}).get("clock", []):
        modes = clock.get("modes", sources.modes)
        text = f"period {clock['period_ns']} ns, " if "period_ns" in clock else ""
        text += f"uncertainty {clock['uncertainty_ns'][0]} ns hold, {clock['uncertainty_ns'][1]} ns setup"
        unmatched = [note for note in notes if f"[[timing.clock]] {clock['name']} matches no clock" in note]
        if unmatched:
            state, reason, items = NOT_RUN, f"optional entry: {unmatched[0]}", []
        else:
            state, reason, items = sources.judge("sdc", rf"(period|uncertainty)/({'|'.join(modes)})")
        add(f"Clock {clock['name']} ({', '.join(modes)})", text, "sign-off sdc (period, uncertainty)",
            f"{sum(item['status'] == 'pass' for item in items)} of {len(items)} items pass", state, reason)
    for port in limits.get("timing", {}).get("port", []):
        modes = port.get("modes", sources.modes)
        names = port["name"] if isinstance(port["name"], list) else [port["name"]]
        text = []
        for key, unit in (("input_ns", "ns"), ("output_ns", "ns"), ("input_pct", "%"), ("output_pct", "%")):
            if key in port:
                text.append(f"{key.split('_')[0]} {port[key][0]} to {port[key][1]} {unit}")
        if "load_ff" in port:
            text.append(f"load {port['load_ff'] / 1000:g} pF")
        kinds = "load" if "load_ff" in port and len(text) == 1 else "input_delay|output_delay"
        state, reason, items = sources.judge("sdc", rf"({kinds})/({'|'.join(modes)})")
        add(f"Ports {', '.join(names)} ({', '.join(modes)})", ", ".join(text), f"sign-off sdc ({kinds.replace('|', ', ')})",
            f"{sum(item['status'] == 'pass' for item in items)} of {len(items)} items pass", state, reason)

    # Goals
    for goal in limits.get("goal", []):
        bounds = " and ".join(f"{key} {goal[key]:,}" for key in ("min", "max") if key in goal)
        value = sources.figure(goal["figure"])
        state, reason, items = sources.judge("goals", re.escape(goal["figure"]))
        measured = "no figure" if value is None else f"{value:,.0f}" if abs(value) >= 1e4 else f"{value:g}"
        if state == NOT_RUN and value is not None:
            reason += " (the goal was not judged in this run; the figure is shown unjudged)"
        add(f"goal {goal['figure']}", bounds, "sign-off goals", measured, state, reason)
    return rows


def check_rows(sources):
    rows = []
    for check in BLOCK_CHECKS:
        state, reason, items = sources.judge(check)
        status = sources.checks.get(check, {}).get("status", "absent")
        passed = sum(item["status"] == "pass" for item in items)
        rows.append({"check": check, "status": status, "items": f"{passed} of {len(items)}" if items else "",
                     "state": state, "reason": reason})
    for check in sorted(set(sources.checks) - set(BLOCK_CHECKS)):
        state, reason, items = sources.judge(check)
        rows.append({"check": check, "status": sources.checks[check]["status"], "items": str(len(items)),
                     "state": state, "reason": reason})
    return rows


def colour(fraction):
    """Map 0 to 1 onto dark blue, cyan, yellow and red."""
    stops = ((0.0, (20, 30, 120)), (0.33, (0, 170, 200)), (0.66, (240, 220, 40)), (1.0, (200, 20, 20)))
    fraction = min(max(fraction, 0.0), 1.0)
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if fraction <= right:
            share = (fraction - left) / (right - left)
            return tuple(int(a + share * (b - a)) for a, b in zip(low, high))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_map(sources, rails, path, bins=120, scale=2):
    """Draw the worst drop of each bin of the die, one panel a rail, on one colour scale."""
    width = sources.figure("die_width_um")
    height = sources.figure("die_height_um")
    if not width or not height:
        return None, "report.json has no die size"
    grids = []
    for rail in rails:
        csv_path = os.path.join(sources.signoff_dir, "ir", f"{rail['net']}.voltage.csv")
        if not os.path.exists(csv_path) or "supply_v" not in rail:
            return None, f"no voltages or supply for {rail['net']} in the IR output"
        # A ground rail rises from 0 V, a supply rail falls from its supply
        grid = [[None] * bins for _ in range(bins)]
        with open(csv_path) as voltages:
            header = voltages.readline().strip().split(",")
            columns = {name: index for index, name in enumerate(header)}
            ground = rail["supply_v"] == 0
            for line in voltages:
                fields = line.rstrip("\n").split(",")
                x = float(fields[columns["X location"]])
                y = float(fields[columns["Y location"]])
                volts = float(fields[columns["Voltage"]])
                drop = 1e3 * (volts if ground else rail["supply_v"] - volts)
                column = min(bins - 1, max(0, int(x / width * bins)))
                row = min(bins - 1, max(0, int((1 - y / height) * bins)))
                if grid[row][column] is None or drop > grid[row][column]:
                    grid[row][column] = drop
        grids.append(grid)
    top = max(value for grid in grids for line in grid for value in line if value is not None)
    gap = 12
    panel = bins * scale
    image_width = len(grids) * panel + (len(grids) - 1) * gap
    bar = 10
    image_height = panel + gap + bar
    pixels = [(255, 255, 255)] * (image_width * image_height)
    for index, grid in enumerate(grids):
        left = index * (panel + gap)
        for row in range(panel):
            for column in range(panel):
                value = grid[row // scale][column // scale]
                pixel = (215, 215, 215) if value is None else colour(value / top)
                pixels[row * image_width + left + column] = pixel
    for row in range(panel + gap, image_height):
        for column in range(image_width):
            pixels[row * image_width + column] = colour(column / (image_width - 1))
    write_png(path, image_width, image_height, pixels)
    return top, ""


def excerpt(path, start, stop=None, limit=14):
    """Return the lines of a report from one pattern to another."""
    if not os.path.exists(path):
        return []
    lines = []
    inside = False
    for line in open(path, errors="replace"):
        if not inside and re.search(start, line):
            inside = True
        if inside:
            lines.append(line.rstrip())
            if stop and re.search(stop, line) and len(lines) > 1:
                break
            if len(lines) >= limit:
                break
    return lines


def worst_paths(path, count=4):
    """Return the start, end and slack of the first path of each group in a timing report."""
    if not os.path.exists(path):
        return []
    lines = []
    block = []
    groups = set()
    for line in open(path, errors="replace"):
        if line.startswith("Startpoint:"):
            block = [line.rstrip()]
        elif line.startswith(("Endpoint:", "Path Group:")):
            block.append(line.rstrip())
        elif re.search(r"slack \((MET|VIOLATED)\)", line) and block:
            group = next((entry for entry in block if entry.startswith("Path Group:")), "")
            if group not in groups:
                groups.add(group)
                lines += block + [line.rstrip(), ""]
            block = []
            if len(groups) >= count:
                break
    return lines


def table(lines, header, rows):
    lines += [".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(header))
    for row in rows:
        lines.append("   * - " + "\n     - ".join(cell if cell else " " for cell in row))
    lines.append("")


def state_text(row):
    return row["state"] + (f": {row['reason']}" if row["reason"] else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder, with report.json")
    parser.add_argument("--checks", required=True, help="folder of the project's checks' logs, NAME.log each")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--limits", default="signoff/lippe_irt.limits.toml")
    parser.add_argument("--config", default="signoff/lippe_irt.toml")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--picture", required=True, help="PNG of the IR drop map")
    args = parser.parse_args()

    # Read the sign-off report, the limits and the configuration
    print(f"signoff_checklist: reading {args.signoff} and {args.checks}", flush=True)
    for path in (args.limits, args.config):
        if not os.path.exists(path):
            print(f"FAIL signoff_checklist: {path} is missing")
            return 1
    try:
        limits = tomllib.load(open(args.limits, "rb"))
        config = tomllib.load(open(args.config, "rb"))
        # Take the corners and modes of the files that the configuration includes
        for included in config.get("include", []):
            for key, value in tomllib.load(open(included, "rb")).items():
                if key in ("corner", "mode"):
                    config.setdefault(key, []).extend(value)
        sources = Sources(args.signoff, args.checks, config, limits)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL signoff_checklist: cannot read the sign-off report or the limits: {error}")
        return 1
    if not os.path.isdir(args.checks):
        print(f"signoff_checklist: {args.checks} does not exist, so every project check is not run")

    # Name the run's folder by the run in the document
    FOLDERS[os.path.abspath(args.signoff)] = args.run

    # Judge every row
    targets = target_rows(sources, args.run)
    locked = limit_rows(sources, args.run)
    checks = check_rows(sources)
    counts = {state: sum(row["state"] == state for row in targets + locked) for state in (MET, NOT_MET, WAIVED, NOT_RUN)}
    print("signoff_checklist: " + ", ".join(f"{count} {state}" for state, count in counts.items()), flush=True)

    # Draw the drop map
    rails = ir_rails(sources)
    top, picture_reason = drop_map(sources, rails, args.picture) if rails else (None, "the IR check measured no rail")
    if top is None:
        print(f"signoff_checklist: no drop map: {picture_reason}")
    else:
        print(f"signoff_checklist: wrote {args.picture} ({os.path.getsize(args.picture)} bytes)")

    # Write the document
    verdict = sources.report.get("verdict", "none")
    lines = ["Lippe-IRT sign-off checklist", "============================", "",
             f"This checklist is generated by ``scripts/signoff_checklist.py`` from the sign-off output of run "
             f"{args.run} (``report.json``, version {sources.report.get('version', 'unknown')}) and the logs of the "
             "project's own checks. Generate it again rather than edit it.", "",
             f"The sign-off command's verdict for run {args.run} is {verdict}. Of the rows below, "
             + ", ".join(f"{count} {state}" for state, count in list(counts.items())[:-1])
             + f" and {counts[NOT_RUN]} {NOT_RUN}. "
             + ("Every row is met, so the design is signed off." if counts[MET] == len(targets + locked)
                and verdict == "PASS" else "The design is not signed off."), "",
             "A row whose check is missing from these inputs is not run, never met. Static IR drop is linear in the "
             "current, so the drop at 1.25 times the workload's power is 1.25 times the drop that sign-off measures.",
             ""]

    lines += ["Targets", "-------", ""]
    table(lines, ["Target", "Limit", "Check", "Measured", "Run", "State"],
          [[rst_text(row["target"]), rst_text(row["limit"]), rst_text(row["check"]), rst_text(row["measured"]),
            row["run"], rst_text(state_text(row))] for row in targets])

    lines += ["Locked limits", "-------------", "",
              "Each limit of the locked limits file, and the sign-off items that hold the design to it.", ""]
    table(lines, ["Limit", "Value", "Check", "Measured", "Run", "State"],
          [[rst_text(row["target"]), rst_text(row["limit"]), rst_text(row["check"]), rst_text(row["measured"]),
            row["run"], rst_text(state_text(row))] for row in locked])

    # Static IR drop
    lines += ["Static IR drop", "--------------", ""]
    notes = sources.checks.get("ir", {}).get("notes", [])
    if rails:
        rows = []
        for rail in rails:
            if "percent" not in rail:
                rows.append([rail["net"], "", "", "", "", rst_text(rail["text"])])
                continue
            supply = max(other.get("supply_v", 0.0) for other in rails)
            limit_mv = f", {20 * supply:.1f} mV" if supply else ""
            rows.append([rail["net"], f"{rail.get('power_mw', float('nan')):.1f}",
                         f"{rail['mv']:.2f} mV, {rail['percent']:.3f}%",
                         f"{1.25 * rail['mv']:.2f} mV, {1.25 * rail['percent']:.3f}%",
                         f"2%{limit_mv} at 1.25 times ({rail['limit']}% now)",
                         rst_text(f"{rail['instance']} at ({rail['x']:.2f}, {rail['y']:.2f}) um")])
        table(lines, ["Rail", "Power (mW)", "Drop at the workload's power", "At 1.25 times", "Limit",
                      "Worst location"], rows)
        supply = max(rail.get("supply_v", 0.0) for rail in rails)
        lines += [f"Each drop is a share of {supply} V, the core supply of the analysis. "
                  + " ".join(rst_text(note[0].upper() + note[1:]) + "." for note in notes), ""]
    else:
        lines += ["Not run: the IR check of this run measured no rail.", ""]
    if top is not None:
        lines += [f".. figure:: {os.path.basename(args.picture)}", "   :width: 480", "",
                  f"   Worst drop in each of 120 by 120 squares of the die, {', '.join(rail['net'] for rail in rails)} "
                  f"from left to right, on one scale from 0 mV (dark blue) through cyan and yellow to "
                  f"{top:.2f} mV (red); grey squares hold no supply pin. The bar below is the scale.", ""]
    else:
        lines += [f"No drop map: {rst_text(picture_reason)}.", ""]

    # Current density
    lines += ["Current density", "---------------", ""]
    layers = sources.log_lines("em", r"em: (\S+)\s+worst\s+([\d.]+)% of the limit, (\S+) at \(([^)]*)\) um, (.*)")
    limits_text = {match.group(1): match.group(2) for match in
                   sources.log_lines("em", r"em: (\S+) limit (.*)")}
    state, reason, verdict_text = sources.project("em")
    if layers:
        lines += ["Worst supply segment of each layer against the DC limit of the kit's technology LEF, which the "
                  "specification takes as the limit at 125 C, from the currents of the sign-off grid analysis.", ""]
        table(lines, ["Layer", "DC limit", "Worst share", "Bar", "Net", "Place (um)", "Current"],
              [[match.group(1), rst_text(limits_text.get(match.group(1), "")), f"{float(match.group(2)):.1f}%", "70%",
                match.group(3), match.group(4), rst_text(match.group(5))] for match in layers])
    lines += [f"Check: {state}" + (f", {rst_text(reason)}" if reason else "")
              + (f". {rst_text(verdict_text)}" if verdict_text else "") + ".", ""]

    # Decap, spares, scan and BIST
    lines += ["The project's checks of the final layout", "----------------------------------------", ""]
    rows = []
    for name in ("decap_share", "spares", "scan_shift", "bist_netlist", "reset_x", "spi_release", "route_overflow"):
        state, reason, verdict_text = sources.project(name)
        details = [match.group(1) for match in sources.log_lines(name, r"(?:ok|FAIL)\s{2,}(.*)")][:4]
        rows.append([f"``{PROJECT_CHECKS[name]}``", rst_text(verdict_text), rst_text("; ".join(details)),
                     rst_text(state + (f": {reason}" if reason else ""))])
    table(lines, ["Check", "Result", "Details", "State"], rows)

    # Every sign-off check
    lines += ["Sign-off checks", "---------------", "",
              f"Every check of the sign-off command in run {args.run}, as report.json gives it.", ""]
    table(lines, ["Check", "Status", "Items passed", "State"],
          [[row["check"], row["status"], row["items"], rst_text(state_text(row))] for row in checks])

    # Excerpts
    lines += ["Report excerpts", "---------------", ""]
    main_mode = sources.modes[0] if sources.modes else "func"
    pieces = []
    for rail in rails:
        pieces.append((f"IR report of {rail['net']}", excerpt(os.path.join(args.signoff, "ir", f"{rail['net']}.log"),
                                                               r"IR report", r"^#{10,}\s*$")))
    for corner in sources.corners_of("slow")[:1]:
        pieces.append((f"First paths of the {main_mode} setup report at {corner}",
                       worst_paths(os.path.join(args.signoff, "timing", main_mode, corner, "setup.rpt"))))
    for corner in sources.corners_of("fast")[:1]:
        pieces.append((f"First paths of the {main_mode} hold report at {corner}",
                       worst_paths(os.path.join(args.signoff, "timing", main_mode, corner, "hold.rpt"))))
    failing = [f"{check}/{item['name']}: {item['text']}" for check, entry in sources.checks.items()
               for item in entry.get("items", []) if item["status"] != "pass"]
    pieces.append(("Items that did not pass", [" ".join(text.replace(os.path.abspath(args.signoff), args.run).split())[:300]
                                               for text in failing[:8]]))
    for title, text in pieces:
        lines += [title + ":", ""]
        if text:
            lines += ["::", ""] + ["   " + line for line in text] + [""]
        else:
            lines += ["Not in the sign-off output.", ""]

    with open(args.rst, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")
    print(f"signoff_checklist: wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
