#!/usr/bin/env python3
"""Design files of release 2.1, from those of 2.0"""

import argparse
import json
import sys
from pathlib import Path

GRADES = (625, 680)
SOURCES = "build/rx_lane_eco/src"

# Bench runs that 2.1 adds to those of 2.0
ADDED_RUNS = ["+test=counters"]


def patched(path):
    if path.startswith(("rtl/", "tb/", "model/")) and not path.startswith(("tb/macros/", "tb/cells/")):
        return f"{SOURCES}/{path}"
    return path


def eco_design(source):
    design = json.loads(source.read_text())
    design["files"] = [patched(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]
    bench["inc"] = [patched(path.rstrip("/") + "/").rstrip("/") for path in bench["inc"]]
    for run in ADDED_RUNS:
        if run in bench["plusargs"]:
            raise SystemExit(f"design_files: FAIL {source} already has the run {run}")
        bench["plusargs"].append(run)
    if len(bench["plusargs"]) > 12:
        raise SystemExit(f"design_files: FAIL {len(bench['plusargs'])} bench runs, sign-off takes twelve at most")
    design["model"] = patched(design["model"])
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed files and write nothing")
    parser.add_argument("--out-dir", type=Path, default=Path(__file__).resolve().parent)
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent.parent

    # Build each grade's file from 2.0's
    failed = 0
    for grade in GRADES:
        source = root / f"design_{grade}.json"
        out = args.out_dir / f"design_{grade}.json"
        text = eco_design(source)
        if not args.check:
            out.write_text(text)
            print(f"design_files: wrote {out.name} from {source.name}")
        elif not out.exists():
            print(f"design_files: FAIL {out} is missing")
            failed += 1
        elif out.read_text() != text:
            print(f"design_files: FAIL {out} differs from {source.name} with the patched sources; run {Path(__file__).name}")
            failed += 1
        else:
            print(f"design_files: PASS {out.name} is {source.name} with the patched sources")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
