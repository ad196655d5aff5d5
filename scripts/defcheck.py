"""DEF and LEF reading for the project's own floorplan checks."""

import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path


class CheckError(Exception):
    pass


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    layers: list = field(default_factory=list)
    x: float = None
    y: float = None
    orient: str = None


@dataclass
class Design:
    units: int
    die: tuple
    rows: list
    components: dict
    pins: dict
    blockages: list
    nets: dict
    special_shapes: list
    net_shapes: list


def _open(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def _sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+(\d+)\s*;(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        found[match[1]] = (int(match[2]), match[3])
    return found


def _statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    with _open(path) as handle:
        text = handle.read()
    units_match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die_match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units_match or not die_match:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    units = int(units_match[1])
    die = tuple(int(value) / units for value in die_match.groups())
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    sections = _sections(text)
    for name in ("COMPONENTS", "PINS"):
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")

    components = {}
    for statement in _statements(sections["COMPONENTS"][1]):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match[3])
        if place:
            components[match[1]] = Component(match[1], match[2], place[1], int(place[2]) / units, int(place[3]) / units, place[4])
        else:
            components[match[1]] = Component(match[1], match[2], "UNPLACED", None, None, None)
    if len(components) != sections["COMPONENTS"][0]:
        raise CheckError(f"{path}: {len(components)} components read, {sections['COMPONENTS'][0]} declared")

    pins = {}
    for statement in _statements(sections["PINS"][1]):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: unparsed pin: {statement[:80]}")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        pin = Pin(match[1], match[2], direction[1] if direction else "")
        pin.layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            pin.x, pin.y, pin.orient = int(place[1]) / units, int(place[2]) / units, place[3]
        pins[pin.name.replace("\\", "")] = pin

    blockages = []
    if "BLOCKAGES" in sections:
        for statement in _statements(sections["BLOCKAGES"][1]):
            layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
            kind = layer[1] if layer else ("PLACEMENT" if "PLACEMENT" in statement else "OTHER")
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append((kind, tuple(int(value) / units for value in rect.groups())))

    nets = {}
    if "NETS" in sections:
        for statement in _statements(sections["NETS"][1]):
            match = re.match(r"-\s+(\S+)", statement)
            head = statement.split("+", 1)[0]
            nets[match[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    special_shapes = _shapes(sections.get("SPECIALNETS", (0, ""))[1], units, special=True)
    net_shapes = _shapes(sections.get("NETS", (0, ""))[1], units, special=False)
    return Design(units, die, rows, components, pins, blockages, nets, special_shapes, net_shapes)


def _shapes(body, units, special):
    shapes = []
    for statement in _statements(body):
        net = re.match(r"-\s+(\S+)", statement)[1]
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)?(.*?)(?=\+\s*(?:ROUTED|SHAPE|USE|FIXED)|\bNEW\b|$)", statement, re.S):
            layer, width, rest = segment.groups()
            if not special:
                width = None
            points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", rest.replace("*", "0"))]
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            if rect:
                x0, y0, x1, y1 = (int(value) for value in rect.groups())
                shapes.append((net, layer, tuple(value / units for value in (x0, y0, x1, y1))))
                continue
            if len(points) >= 2 and width:
                half = int(width) / 2
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    shapes.append((net, layer, ((min(x0, x1) - half) / units, (min(y0, y1) - half) / units,
                                                (max(x0, x1) + half) / units, (max(y0, y1) + half) / units)))
            elif len(points) >= 2:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    shapes.append((net, layer, (min(x0, x1) / units, min(y0, y1) / units, max(x0, x1) / units, max(y0, y1) / units)))
    return shapes


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        with _open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            kind = re.search(r"CLASS\s+(\S+(?:\s+\w+)?)\s*;", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
                classes[match[1]] = kind[1] if kind else ""
    return sizes, classes


def read_lef_pins(path, macro):
    """Centre x of each pin of one macro, from the first RECT of its first port."""
    with _open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\b(.*?)^\s*END\s+{re.escape(macro)}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no macro {macro}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", match[1], re.M | re.S):
        rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin[2])
        if rect:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            pins[pin[1]] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins
