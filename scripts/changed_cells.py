#!/usr/bin/env python3
"""List the cells of a final DEF that an ECO added or gave another master, against a start DEF.

Prints one line a cell: its name and 'added' or 'resized'. Physical cells (fill, taps, decap) are left out.
"""
import argparse
import re
import sys

PHYSICAL = ('FILLER', 'TAPCELL', 'DECAP')


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                return cells
            if inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match:
                    cells[match.group(1)] = match.group(2)
    sys.exit('%s: no COMPONENTS section' % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start')
    parser.add_argument('final')
    args = parser.parse_args()
    start = components(args.start)
    final = components(args.final)
    if not start or not final:
        sys.exit('no cells read')
    for name, master in final.items():
        if master.startswith(PHYSICAL):
            continue
        if name not in start:
            print(name, 'added')
        elif start[name] != master:
            print(name, 'resized')


if __name__ == '__main__':
    main()
