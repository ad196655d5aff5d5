#!/usr/bin/env python3
"""Write a copy of a Liberty timing model with every setup constraint moved by a given time.

A bad input for the timing model check (make check-handoff-model-fault): the check must find such a model
apart from the netlist that it was written from. Times are in the library's unit (ps for these models).
"""
import argparse
import re
import sys

NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def shift(lines, amount):
    depth = 0
    timing_depth = None
    setup = False
    in_values = False
    changed = 0
    out = []
    for line in lines:
        stripped = line.strip()
        if re.match(r'timing\s*\(\s*\)\s*\{', stripped):
            timing_depth = depth
            setup = False
        match = re.match(r'timing_type\s*:\s*"?(\w+)', stripped)
        if match and timing_depth is not None:
            setup = match.group(1).startswith('setup')
        if setup and stripped.startswith('values'):
            in_values = True
        if in_values:
            # only the quoted numbers of a table
            def move(quoted):
                return NUMBER.sub(lambda n: '%.6g' % (float(n.group(0)) + amount), quoted.group(0))
            new = re.sub(r'"[^"]*"', move, line)
            if new != line:
                changed += 1
            line = new
            if ');' in stripped or stripped.endswith(')'):
                in_values = False
        depth += line.count('{') - line.count('}')
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
            setup = False
        out.append(line)
    return out, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--ps', type=float, required=True, help='time to add to every setup constraint (negative to take away)')
    parser.add_argument('liberty')
    args = parser.parse_args()
    with open(args.liberty) as handle:
        lines = handle.read().split('\n')
    out, changed = shift(lines, args.ps)
    if changed == 0:
        sys.exit('no setup table found in %s' % args.liberty)
    sys.stdout.write('\n'.join(out))
    print('%d table lines moved by %g' % (changed, args.ps), file=sys.stderr)


if __name__ == '__main__':
    main()
