#!/usr/bin/env python3
# Global route overflow of the layout stages, read from the router's logs
# Each log must hold the number of global routes given with it, each ending in a final congestion
# table whose total is 0, and no line of overflow beyond the adjusted capacity.
import argparse
import re
import sys

TABLE = re.compile(r"\[INFO GRT-0096\] Final congestion report")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
OVER = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


def read_log(path, expected):
    """Return the totals of the log's global routes, and the problems found"""
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [], [f"{path}: cannot read: {error}"]
    totals = []
    waiting = False
    for number, line in enumerate(lines, 1):
        if TABLE.search(line):
            if waiting:
                problems.append(f"{path}:{number}: a congestion table without its total line")
            waiting = True
            continue
        match = TOTAL.match(line)
        if waiting and match:
            totals.append(int(match.group(3)))
            waiting = False
        over = OVER.search(line)
        if over:
            problems.append(f"{path}:{number}: {over.group(1)} gcell edges over the adjusted capacity by {over.group(2)} tracks")
    if waiting:
        problems.append(f"{path}: the last congestion table has no total line")
    if len(totals) != expected:
        problems.append(f"{path}: {len(totals)} global routes found, {expected} expected")
    for index, total in enumerate(totals, 1):
        if total:
            problems.append(f"{path}: global route {index} ends with {total} tracks of overflow")
    return totals, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", required=True, help="LOG:ROUTES, a stage log and its number of global routes")
    args = parser.parse_args()
    problems = []
    for item in args.log:
        path, _, count = item.rpartition(":")
        if not path or not count.isdigit():
            print(f"FAIL route_overflow: cannot read the argument {item}")
            return 1
        totals, found = read_log(path, int(count))
        print(f"route_overflow: {path}: overflow of each global route {totals}")
        problems += found
    for problem in problems:
        print(f"route_overflow: {problem}")
    if problems:
        print(f"FAIL route_overflow: {len(problems)} problems")
        return 1
    print("PASS route_overflow: every global route ends with no overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
