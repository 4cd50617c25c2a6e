#!/usr/bin/env python3
"""Design file of a speed grade"""

import argparse
import json
import sys
from pathlib import Path

GRADES = (625, 680)


def grade_design(source, period_ps):
    design = json.loads(source.read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "rx_clk"]
    if len(clocks) != 1:
        raise SystemExit(f"design_grade: FAIL {source} has {len(clocks)} rx_clk entries, not one")
    if design["clocks"][0] is not clocks[0]:
        raise SystemExit(f"design_grade: FAIL rx_clk is not the first clock of {source}, so the bench would not run at its period")
    clocks[0]["period_ns"] = period_ps / 1000
    clocks[0]["target_ns"] = period_ps / 1000
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=Path("design_625.json"))
    parser.add_argument("--grade", type=int, default=680, choices=GRADES)
    parser.add_argument("--out", type=Path, default=None)
    parser.add_argument("--check", action="store_true", help="compare with the committed file and write nothing")
    args = parser.parse_args()
    out = args.out or Path(f"design_{args.grade}.json")

    # Build the grade's file from the source
    text = grade_design(args.source, args.grade)
    if out == args.source:
        raise SystemExit(f"design_grade: FAIL {args.source} is the source; name another grade or file")

    # Compare, or write
    if args.check:
        if not out.exists():
            print(f"design_grade: FAIL {out} is missing")
            return 1
        if out.read_text() != text:
            print(f"design_grade: FAIL {out} differs from {args.source} with rx_clk at {args.grade} ps; run scripts/design_grade.py --grade {args.grade}")
            return 1
        print(f"design_grade: PASS {out} is {args.source} with rx_clk at {args.grade} ps")
        return 0
    out.write_text(text)
    print(f"design_grade: wrote {out} from {args.source} with rx_clk at {args.grade} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
