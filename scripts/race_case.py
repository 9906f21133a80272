#!/usr/bin/env python3
"""Run the counter race on a copy of the sources with one fault put in"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Counter race on a faulty copy of the sources")
    parser.add_argument("--design", required=True, help="design description")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--source", required=True, help="folder that the design description's paths start from")
    parser.add_argument("--file", required=True, help="file to change, inside the copy")
    parser.add_argument("--sed", required=True, help="sed script that puts the fault in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Copy the folders of the design's sources and put the fault in
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    copy = out / "src"
    design = json.loads(Path(args.design).read_text())
    paths = design["files"] + design["bench"]["files"] + [design["model"]]
    for folder in sorted({Path(path).parts[0] for path in paths if not Path(path).is_absolute()}):
        shutil.copytree(Path(args.source) / folder, copy / folder)
    target = copy / args.file
    before = target.read_text()
    subprocess.run(["sed", "-i", "-f", args.sed, str(target)], check=True)
    if target.read_text() == before:
        sys.exit(f"race_case: {args.sed} leaves {args.file} as it is")
    print(f"race_case: {args.file} changed by {args.sed}")

    # Point a design description and configuration at the copy, with the counter race alone
    def moved(path):
        return path if Path(path).is_absolute() else str(copy / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] = ["+test=counter_race"]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    config = Path(args.config).read_text()
    if config.count('design = "') != 1:
        sys.exit(f"race_case: no single design line in {args.config}")
    lines = [f'design = "{out}/design.json"' if line.startswith('design = "') else line for line in config.splitlines()]
    (out / "race.toml").write_text("\n".join(lines) + "\n")

    # Run the bench and show its verdict lines
    result = subprocess.run(["signoff", "run", str(out / "race.toml"), "--only", "design,bench", "--out",
                             str(out / "signoff"), "-j", "4"], capture_output=True, text=True)
    print(result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "race_case: no output from the sign-off command")
    log = out / "signoff" / "bench" / "run.test=counter_race.log"
    if not log.exists():
        print(f"race_case: no bench log {log}")
        return 1
    for line in log.read_text().splitlines():
        if line.startswith("BENCH") or "counter race:" in line:
            print(line)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
