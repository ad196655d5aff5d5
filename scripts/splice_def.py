#!/usr/bin/env python3
"""Copy the wiring of some nets from one DEF into another of the same design."""
import argparse
import re
import sys


def sections(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r'^%s \d+ ;' % name, line):
            start = index
        elif start is not None and line.startswith('END %s' % name):
            end = index
            break
    if start is None or end is None:
        sys.exit('splice: no %s section' % name)
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if current is None:
            if not line.strip():
                continue
            match = re.match(r'^\s*- (\S+)', line)
            if not match:
                sys.exit('splice: line %d not understood: %s' % (index + 1, line.rstrip()))
            current = [match.group(1), index]
        if line.rstrip().endswith(';'):
            found[current[0]] = (current[1], index)
            order.append(current[0])
            current = None
    if current is not None:
        sys.exit('splice: entry %s has no end' % current[0])
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True, help='regular expression of the nets to copy')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    pattern = re.compile(args.nets)

    base_start, base_end = sections(base, 'NETS')
    routed_start, routed_end = sections(routed, 'NETS')
    base_nets, base_order = entries(base, base_start, base_end)
    routed_nets, _ = entries(routed, routed_start, routed_end)
    chosen = [name for name in base_order if pattern.search(name)]
    if not chosen:
        sys.exit('splice: no net of the base matches %s' % args.nets)
    for name in chosen:
        if name not in routed_nets:
            sys.exit('splice: net %s is not in the routed DEF' % name)
        first, last = routed_nets[name]
        if not any('ROUTED' in line for line in routed[first:last + 1]):
            sys.exit('splice: net %s has no wiring in the routed DEF' % name)

    # vias that the router made for these nets
    via_lines = []
    if any(re.match(r'^VIAS \d+ ;', line) for line in routed):
        routed_via_start, routed_via_end = sections(routed, 'VIAS')
        routed_vias, routed_via_order = entries(routed, routed_via_start, routed_via_end)
        base_vias = {}
        if any(re.match(r'^VIAS \d+ ;', line) for line in base):
            base_via_start, base_via_end = sections(base, 'VIAS')
            base_vias, _ = entries(base, base_via_start, base_via_end)
        used = set()
        for name in chosen:
            first, last = routed_nets[name]
            used.update(re.findall(r'\S+', ''.join(routed[first:last + 1])))
        for via in routed_via_order:
            if via in used and via not in base_vias:
                first, last = routed_vias[via]
                via_lines.extend(routed[first:last + 1])

    output = []
    replaced = 0
    skip_to = -1
    starts = {base_nets[name][0]: name for name in chosen}
    for index, line in enumerate(base):
        if index <= skip_to:
            continue
        if index in starts:
            name = starts[index]
            first, last = routed_nets[name]
            output.extend(routed[first:last + 1])
            skip_to = base_nets[name][1]
            replaced += 1
            continue
        output.append(line)

    if via_lines:
        text = ''.join(output)
        match = re.search(r'^VIAS (\d+) ;\n', text, re.M)
        count = len([line for line in via_lines if line.lstrip().startswith('- ')])
        if match:
            text = text[:match.start()] + 'VIAS %d ;\n' % (int(match.group(1)) + count) + \
                ''.join(via_lines) + text[match.end():]
        else:
            at = re.search(r'^COMPONENTS ', text, re.M).start()
            text = text[:at] + 'VIAS %d ;\n' % count + ''.join(via_lines) + 'END VIAS\n\n' + text[at:]
        output = [text]
    open(args.output, 'w').write(''.join(output))
    print('splice: %d nets copied, %d via definitions added' % (replaced, len(via_lines) and count))


if __name__ == '__main__':
    main()
