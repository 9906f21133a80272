#!/usr/bin/env python3
"""Run one bench run on a copy of the patched sources with one fault put in"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="One bench run on a faulty copy of the patched sources")
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--config", required=True, help="sign-off configuration of the change")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--file", required=True, help="file to change, inside the copy")
    parser.add_argument("--sed", required=True, help="sed script that puts the fault in")
    parser.add_argument("--run", required=True, help="the bench run, as its +test= name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Copy the sources and put the fault in
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    copy = out / "src"
    shutil.copytree(args.source, copy)
    target = copy / args.file
    before = target.read_text()
    subprocess.run(["sed", "-i", "-f", args.sed, str(target)], check=True)
    if target.read_text() == before:
        sys.exit(f"fault_case: {args.sed} leaves {args.file} as it is")
    print(f"fault_case: {args.file} changed by {args.sed}")

    # Point a design description and configuration at the copy, with the one run alone
    design = json.loads(Path(args.design).read_text())
    source = args.source.rstrip("/") + "/"

    def moved(path):
        return str(copy) + "/" + path[len(source):] if path.startswith(source) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] = [f"+test={args.run}"]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    config = Path(args.config).read_text()
    if config.count('design = "') != 1:
        sys.exit(f"fault_case: no single design line in {args.config}")
    lines = [f'design = "{out}/design.json"' if line.startswith('design = "') else line for line in config.splitlines()]
    (out / "fault.toml").write_text("\n".join(lines) + "\n")

    # Run the bench and show its verdict lines
    result = subprocess.run(["signoff", "run", str(out / "fault.toml"), "--only", "design,bench", "--out",
                             str(out / "signoff"), "-j", "4"], capture_output=True, text=True)
    print(result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "fault_case: no output from the sign-off command")
    log = out / "signoff" / "bench" / f"run.test={args.run}.log"
    if not log.exists():
        print(f"fault_case: no bench log {log}")
        return 1
    for line in log.read_text().splitlines():
        if line.startswith("BENCH") or "FAIL" in line or "ERROR" in line:
            print(line)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
