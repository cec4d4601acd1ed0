#!/usr/bin/env python3
# Design description of an ECO's patched copy

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="writes design.json for a patched copy of rtl/ and tb/")
    parser.add_argument("design", type=Path, help="the project's design.json")
    parser.add_argument("copy", help="folder of the copy, relative to the project's root")
    parser.add_argument("--runs", type=Path, help="file of extra bench plusargs, one run a line")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    root = args.design.resolve().parent
    copy = args.copy.rstrip("/")

    # Point the RTL and bench files at the copy
    def moved(name):
        if not (name.startswith("rtl/") or name.startswith("tb/")):
            return name
        if not (root / copy / name).is_file():
            sys.exit(f"eco design: FAIL {copy}/{name} is missing")
        return f"{copy}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]

    # Add the ECO's bench runs
    if args.runs:
        runs = [line.strip() for line in args.runs.read_text().splitlines()
                if line.strip() and not line.startswith("#")]
        if not runs:
            sys.exit(f"eco design: FAIL {args.runs} lists no run")
        for run in runs:
            if run in design["bench"]["plusargs"]:
                sys.exit(f"eco design: FAIL run '{run}' is listed twice")
            design["bench"]["plusargs"].append(run)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
