#!/usr/bin/env python3
"""Bad input for the trunk spacing check: a changed wire one track beside a clock trunk"""

import argparse
import re
import sys

sys.path.insert(0, "eco")
import neighbours  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one net given a wire beside a trunk")
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the first long preferred-direction trunk segment and a routed net without a rule
    nets = neighbours.read_nets(args.path)
    rules = neighbours.read_rules(args.path)
    trunk = None
    victim = None
    for name, text in nets.items():
        found = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if found and trunk is None:
            for layer, start, end in neighbours.segments(text):
                if layer in rules[found.group(1)] and start[1] == end[1] and abs(end[0] - start[0]) > 20000:
                    trunk = (name, layer, start, end, rules[found.group(1)][layer])
                    break
        elif not found and victim is None and "+ ROUTED" in text and "USE SIGNAL" in text:
            victim = name
    if trunk is None or victim is None:
        sys.exit("trunk_neighbour: no trunk segment or routed net found")

    # Add a segment of the victim just inside the rule's spacing
    name, layer, start, end, (width, spacing) = trunk
    offset = width + spacing - 20
    wire = f"\n      NEW {layer} ( {start[0]} {start[1] + offset} ) ( {end[0]} * )"
    with open(args.path) as handle:
        text = handle.read()
    old = nets[victim]
    new = old.replace("+ ROUTED", wire.strip().replace("NEW", "+ ROUTED", 1) + "\n      NEW", 1)
    text = text.replace(old, new, 1)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"trunk_neighbour: {victim} gets a {layer} wire {offset} units beside {name}")


if __name__ == "__main__":
    main()
