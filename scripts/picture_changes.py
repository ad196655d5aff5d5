#!/usr/bin/env python3
"""Draw a placed DEF with the cells that ECO rounds added and resized picked out, as a PNG.

Cells are boxes of their LEF size: others in grey, added ones in red, resized ones in blue, macros in
green. The changes come from scripts/changed_cells.py.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    name = match.group(1)
                match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--changes', required=True)
    parser.add_argument('--image', required=True)
    parser.add_argument('--width', type=int, default=1200)
    parser.add_argument('--window', type=float, nargs=4, metavar=('X0', 'Y0', 'X1', 'Y1'),
                        help='draw only this box, in um')
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    kinds = {}
    with open(args.changes) as handle:
        for line in handle:
            name, kind = line.split()
            kinds[name] = kind

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('picture')
    layers = {key: layout.layer(number, 0) for key, number in
              (('die', 1), ('cell', 2), ('macro', 3), ('resized', 4), ('added', 5))}
    units = 1000.0
    found = set()
    inside = False
    with open(args.def_path) as handle:
        for line in handle:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = float(match.group(1))
            match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
            if match:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                top.shapes(layers['die']).insert(db.DBox(x0, y0, x1, y1))
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside:
                continue
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master.startswith(('FILLER', 'TAPCELL', 'DECAP')):
                continue
            if master not in sizes:
                sys.exit('no LEF size for %s' % master)
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            x, y = int(x) / units, int(y) / units
            kind = kinds.get(name)
            if kind:
                found.add(name)
            layer = layers[kind] if kind else (layers['macro'] if width > 5 and height > 5 else layers['cell'])
            top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))
    missing = set(kinds) - found
    if missing:
        sys.exit('%d changed cells are not in the DEF, such as %s' % (len(missing), sorted(missing)[0]))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('cell-box-visible', 'false')
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = 'picture'
    colours = {'die': 0x000000, 'cell': 0xc8c8c8, 'macro': 0x6aa84f, 'resized': 0x3d6fd6, 'added': 0xe0301e}
    for key in ('die', 'cell', 'macro', 'resized', 'added'):
        props = lay.LayerPropertiesNode()
        props.source = '%d/0' % {'die': 1, 'cell': 2, 'macro': 3, 'resized': 4, 'added': 5}[key]
        props.fill_color = colours[key]
        props.frame_color = colours[key]
        props.dither_pattern = 0 if key != 'die' else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    box = top.dbbox()
    if args.window:
        box = db.DBox(*args.window)
        if box.empty() or box.width() <= 0 or box.height() <= 0:
            sys.exit('the window is empty')
        view.zoom_box(box)
    else:
        view.zoom_fit()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.image, args.width, height)
    print('%s: %d added, %d resized' % (args.image, sum(1 for k in kinds.values() if k == 'added'),
                                       sum(1 for k in kinds.values() if k == 'resized')))


if __name__ == '__main__':
    main()
