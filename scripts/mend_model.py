#!/usr/bin/env python3
"""Move the setup tables of some input pins of a Liberty timing model, each data edge by its own time.

The shifts file has one line a pin edge: name, rise or fall, and the time in the library's unit to add to
that edge's setup constraint. Every pin edge in the file must be found.
"""
import argparse
import re
import sys

NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def read_shifts(path):
    shifts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[1] not in ('rise', 'fall'):
                sys.exit('%s:%d: unparsed line %r' % (path, number, line))
            shifts[(fields[0], fields[1])] = float(fields[2])
    return shifts


def mend(lines, shifts):
    pin = None
    setup = False
    edge = None
    done = set()
    out = []
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        if re.match(r'timing\s*\(\s*\)\s*\{', stripped):
            setup = False
            edge = None
        match = re.match(r'timing_type\s*:\s*"?(\w+)', stripped)
        if match:
            setup = match.group(1).startswith('setup')
        match = re.match(r'(rise|fall)_constraint\s*\(', stripped)
        if match:
            edge = match.group(1)
        amount = shifts.get((pin, edge)) if setup and edge else None
        if amount is not None and (stripped.startswith('values') or stripped.startswith('"')):
            line = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
                lambda n: '%.6g' % (float(n.group(0)) + amount), quoted.group(0)), line)
            done.add((pin, edge))
        out.append(line)
    missing = set(shifts) - done
    if missing:
        sys.exit('no setup table for %s' % ', '.join('%s %s' % key for key in sorted(missing)))
    return out, len(done)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--shifts', required=True)
    parser.add_argument('liberty')
    args = parser.parse_args()
    shifts = read_shifts(args.shifts)
    with open(args.liberty) as handle:
        lines = handle.read().split('\n')
    out, count = mend(lines, shifts)
    sys.stdout.write('\n'.join(out))
    print('%d pin edges mended' % count, file=sys.stderr)


if __name__ == '__main__':
    main()
