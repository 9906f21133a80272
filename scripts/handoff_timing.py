#!/usr/bin/env python3
# Hand-off timing against the sign-off
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

# Kit Liberty of each hand-off corner: the cells', the pads' and the SRAMs' names for it
CORNER_LIBS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

# The sign-off's corner of each hand-off corner
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

TIMER_SECONDS = 1800

# Largest difference of a slack from the sign-off's
# On the same views the two timers differ by about 1 ps, while another corner's reference latency moves a slack by nanoseconds.
TOLERANCE_NS = 0.005


def kit_libs(corner, macros):
    platform = os.environ.get("KIT_PLATFORM", "")
    sram = os.environ.get("KIT_SRAM", "")
    cells, pads, memories = CORNER_LIBS[corner]
    libs = [f"{platform}/lib/sg13g2_stdcell_{cells}.lib", f"{platform}/lib/sg13g2_io_{pads}.lib"]
    libs += [f"{sram}/lib/{macro}_{memories}.lib" for macro in macros]
    return libs


# Read the sign-off's worst setup and hold slack of one mode and corner
def signoff_slack(signoff, mode, corner):
    facts = os.path.join(signoff, "timing", mode, SIGNOFF_CORNERS[corner], "sta.tsv")
    if not os.path.exists(facts):
        return None, f"{facts} is missing"
    worst = {}
    ended = False
    with open(facts) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "end":
                ended = True
    if not ended or "max" not in worst or "min" not in worst:
        return None, f"{facts} has no worst setup and hold slack or no end"
    return (worst["max"], worst["min"]), None


# Time one mode and corner of the hand-off in the timer, in a folder of its own
def handoff_slack(args, macros, mode, corner):
    folder = os.path.join(args.build, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    sdc = os.path.abspath(os.path.join(args.handoff, args.sdc.format(mode=mode, corner=corner)))
    spef = os.path.abspath(os.path.join(args.handoff, f"{args.top}_{corner}.spef"))
    netlist = os.path.abspath(os.path.join(args.handoff, f"{args.top}.v"))
    libs = kit_libs(corner, macros)
    for path in [sdc, spef, netlist] + libs:
        if not os.path.exists(path):
            return None, f"{path} is missing"
    environment = dict(os.environ, TIMING_LIBS=" ".join(libs), TIMING_NETLIST=netlist, TIMING_TOP=args.top,
                       TIMING_SDC=sdc, TIMING_SPEF=spef)
    log = os.path.join(folder, "timer.log")
    script = os.path.abspath(os.path.join(os.path.dirname(__file__), "handoff_timing.tcl"))
    try:
        with open(log, "w") as output:
            result = subprocess.run([args.timer, "-no_init", "-no_splash", "-exit", script], cwd=folder, env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=TIMER_SECONDS)
    except FileNotFoundError:
        return None, f"no timer {args.timer}"
    except subprocess.TimeoutExpired:
        return None, f"the timer ran over {TIMER_SECONDS} s, log {log}"
    text = open(log).read()
    found = dict(re.findall(r"^handoff_timing: (setup|hold) (-?\d+\.\d+)$", text, re.M))
    if result.returncode != 0 or len(found) != 2 or re.search(r"^Error", text, re.M):
        return None, f"the timer failed (exit {result.returncode}), log {log}"
    return (float(found["setup"]), float(found["hold"])), None


# Name the worst path of a report that misses the sign-off's slack
def worst_path(folder, side):
    report = os.path.join(folder, f"{side}.rpt")
    if not os.path.exists(report):
        return ""
    paths = re.findall(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s+(-?\d+\.\d+)\s+slack", open(report).read(), re.M | re.S)
    if not paths:
        return ""
    start, end, slack = min(paths, key=lambda path: float(path[2]))
    return f"{slack} ns from {start} to {end}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--signoff", required=True, help="the sign-off output that timed the same database")
    parser.add_argument("--build", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--sdc", default="lippe_irt_{mode}_{corner}.sdc", help="constraints' name in the hand-off")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help="largest difference of a slack, ns")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--top", default="lippe_irt")
    args = parser.parse_args()

    # Read the macros and the sign-off's figures
    with open(args.design) as file:
        macros = json.load(file)["macros"]
    if set(args.corners) - set(CORNER_LIBS):
        print(f"FAIL handoff_timing: no kit Liberty known for corner {', '.join(set(args.corners) - set(CORNER_LIBS))}")
        return 1
    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    failures = []
    signoff = {}
    for mode, corner in pairs:
        signoff[mode, corner], problem = signoff_slack(args.signoff, mode, corner)
        if problem:
            failures.append(f"{mode} {corner}: {problem}")
    if failures:
        for failure in failures:
            print(f"FAIL handoff_timing: {failure}")
        return 1
    print(f"handoff_timing: timing {len(pairs)} modes and corners of {args.handoff} in {args.timer}, {args.jobs} at a time")

    # Time every mode and corner of the hand-off
    timed = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(handoff_slack, args, macros, mode, corner): (mode, corner) for mode, corner in pairs}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            timed[mode, corner], problem = future.result()
            if problem:
                failures.append(f"{mode} {corner}: {problem}")
            else:
                print(f"handoff_timing: {mode} {corner} timed")

    # Compare each slack with the sign-off's
    print(f"{'mode':6s} {'corner':6s} {'setup hand-off':>14s} {'sign-off':>9s} {'hold hand-off':>14s} {'sign-off':>9s} "
          f"{'apart ps':>8s}  result")
    for mode, corner in pairs:
        if timed[mode, corner] is None:
            continue
        setup, hold = timed[mode, corner]
        signoff_setup, signoff_hold = signoff[mode, corner]
        misses = []
        for side, own, reference in (("setup", setup, signoff_setup), ("hold", hold, signoff_hold)):
            if abs(own - reference) > args.tolerance:
                path = worst_path(os.path.join(args.build, f"{mode}_{corner}"), side)
                misses.append(f"{side} {own - reference:+.3f} ns" + (f" (worst {path})" if path else ""))
        result = "PASS" if not misses else "FAIL"
        apart = 1e3 * max(abs(setup - signoff_setup), abs(hold - signoff_hold))
        print(f"{mode:6s} {corner:6s} {setup:14.3f} {signoff_setup:9.3f} {hold:14.3f} {signoff_hold:9.3f} {apart:8.1f}  {result}")
        if misses:
            failures.append(f"{mode} {corner}: off the sign-off's by " + "; ".join(misses))
    if failures:
        for failure in failures:
            print(f"FAIL handoff_timing: {failure}")
        return 1
    print(f"PASS handoff_timing: every slack of {len(pairs)} modes and corners within {args.tolerance * 1e3:.0f} ps of the sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
