#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)

# Point every source and bench file at the copy
def moved(paths):
    return [os.path.join(args.prefix, path) for path in paths]

design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["model"] = os.path.join(args.prefix, design["model"])

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"eco: {args.out} names {len(design['files'])} patched sources and {len(design['bench']['files'])} bench files")
