#!/usr/bin/env python3
# Clock skew at the port registers
import argparse
import os
import sys

import clock_tree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the clock report of a layout")
    args = parser.parse_args()

    # Read the clock report
    if not os.path.exists(args.report):
        print(f"FAIL port_skew: {args.report} is missing")
        return 1
    print(f"port_skew: reading {args.report}")
    tree, _, registers, unread = clock_tree.read_report(args.report)
    if unread:
        print(f"FAIL port_skew: cannot read '{unread[0]}'")
        return 1
    if tree is None:
        print("FAIL port_skew: the report has no tree line")
        return 1
    if tree["widest"] > clock_tree.TREE_FANOUT:
        print(f"FAIL port_skew: no clock tree ({tree['net']} feeds {tree['widest']} register clock pins)")
        return 1

    # Group the registers by pad group and clock edge, and measure each against its group's mean
    # A falling-edge register's latency counts from the falling edge, through the pad's slower fall.
    groups = {}
    for register in registers:
        groups.setdefault((register["group"], register["clock"]), []).append(register)
    print(f"{'group':8s} {'clock':12s} {'registers':>9s} {'mean ns':>8s} {'spread ps':>9s} {'from mean ps':>12s}  farthest register")
    worst = {}
    for (group, clock), members in sorted(groups.items()):
        latencies = [member["latency"] for member in members]
        mean = sum(latencies) / len(latencies)
        spread = 1e3 * (max(latencies) - min(latencies))
        farthest = max(members, key=lambda member: abs(member["latency"] - mean))
        offset = 1e3 * abs(farthest["latency"] - mean)
        worst[group] = max(worst.get(group, 0.0), offset)
        print(f"{group:8s} {clock:12s} {len(members):9d} {mean:8.3f} {spread:9.1f} {offset:12.1f}  {farthest['pin']}")

    # Require registers of every port, on the core clock and on its reference
    missing = []
    for port in range(4):
        clocks = {clock for group, clock in groups if group == f"port{port}"}
        if "core_clk'" not in clocks or f"p{port}_rx_clk" not in clocks:
            missing.append(f"port{port}")
    if missing:
        print(f"FAIL port_skew: no registers found for {', '.join(missing)} on the falling core clock edge and its capture clock")
        return 1
    # Compare each port's transmit registers with its reference divider
    for port in range(4):
        transmit = groups.get((f"port{port}", "core_clk'"), [])
        divider = groups.get((f"port{port}", "core_clk"), [])
        if transmit and divider:
            offset = sum(r["latency"] for r in transmit) / len(transmit) - sum(r["latency"] for r in divider) / len(divider)
            print(f"port{port}: transmit registers {1e3 * offset:.0f} ps after the reference divider, each from its own edge")
    figures = ", ".join(f"{group} {worst[group]:.0f}" for group in sorted(worst) if group.startswith("port"))
    print(f"PASS port_skew: largest distance from the mean per port (ps): {figures}; others: "
          + ", ".join(f"{group} {worst[group]:.0f}" for group in sorted(worst) if not group.startswith("port")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
