#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed level, against the 28% limit of the requirements."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defcheck import CheckError, read_def  # noqa: E402

LIMIT_PERCENT = 28.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_COUNTED = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    args = parser.parse_args()
    try:
        design = read_def(args.def_path)
    except (CheckError, OSError) as error:
        print(f"FAIL  slvt: the check could not run: {error}")
        return 2
    counts = {"R": 0, "L": 0, "SL": 0}
    for component in design.components.values():
        match = KIT_CELL.search(component.master)
        if match and not NOT_COUNTED.match(component.master):
            counts[match[1]] += 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL  slvt: no kit cells found")
        return 2
    share = 100.0 * counts["SL"] / total
    ok = share <= args.limit
    print(f"{'pass' if ok else 'FAIL'}  slvt: {share:.1f}% of {total} cells (RVT {counts['R']}, LVT {counts['L']}, "
          f"SLVT {counts['SL']}; at most {args.limit}%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
