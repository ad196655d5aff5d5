#!/usr/bin/env python3
"""Clock insertion at the slow corner, from the flow's clock figures, against the requirements' budget."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="a .clock file written by the clock or finish stage")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--corner", default="slow")
    args = parser.parse_args()
    path = Path(args.figures)
    if not path.is_file():
        print(f"FAIL  insertion: the check could not run: missing file {path}")
        return 2
    figures = {}
    for line in path.read_text().splitlines():
        match = re.match(r"(\w+) (\w+) (-?[\d.]+)", line)
        if not match:
            print(f"FAIL  insertion: the check could not run: unparsed line '{line}'")
            return 2
        figures[(match[1], match[2])] = float(match[3])
    key = (args.corner, "insertion_max_ps")
    if key not in figures:
        print(f"FAIL  insertion: the check could not run: no {args.corner} insertion_max_ps in {path}")
        return 2
    worst = figures[key]
    ok = worst <= args.limit_ps
    print(f"{'pass' if ok else 'FAIL'}  insertion: {worst:.1f} ps at the {args.corner} corner, at most {args.limit_ps:.0f} ps "
          f"(mean {figures.get((args.corner, 'insertion_mean_ps'), float('nan')):.1f} ps)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
