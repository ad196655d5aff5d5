#!/usr/bin/env python3
"""Spare cells of a routed level against the spare plan, or the plan alone against a floorplan."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeregfile_128x64.lef", "fakeram_256x128.lef")
MACRO_HALOS = {"mre_slice": (0.54, 1.08), "mre_top": (2.592, 3.24)}
SPARE_PREFIX = "u_spare_"
SKIPPED_CLASSES = ("CORE SPACER",)
SWAPPED_ORIENTS = ("E", "W", "FE", "FW")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
CLOCK_DRIVER = re.compile(r"^(ICG|CKINV)")
CLOCK_BUFFER_NAME = re.compile(r"^(clkbuf_|clkload|cts_)")
SCAN_FLOP = re.compile(r"^SDF")
UNPARSED_LIMIT = 20


class Stop(Exception):
    pass


class Failures:
    def __init__(self):
        self.lines = []
        self.unparsed = 0

    def add(self, rule, text):
        self.lines.append(f"FAIL {rule}: {text}")

    def unparsed_line(self, path, number, text):
        self.unparsed += 1
        self.add("parse", f"{path}:{number}: unparsed: {text.strip()[:120]}")
        if self.unparsed >= UNPARSED_LIMIT:
            raise Stop(f"{path}: {self.unparsed} unparsed lines, reading stopped")


# plan

def read_plan(path, failures):
    plan = {"reach": None, "unitless": None, "kinds": {}, "tie": {}, "tie_pins": {}, "keepouts": defaultdict(list),
            "islands": defaultdict(dict)}
    path = Path(path)
    if not path.is_file():
        raise Stop(f"missing plan {path}")
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        try:
            key = words[0]
            if key == "reach" and len(words) == 2:
                plan["reach"] = float(words[1])
            elif key == "kind" and len(words) == 5 and re.fullmatch(r"\w+", words[1]):
                name, cell, count, high = words[1:]
                if name in plan["kinds"]:
                    failures.add("plan", f"{path}:{number}: kind {name} given twice")
                high_pins = [] if high == "-" else high.split(",")
                if int(count) < 1 or not all(high_pins):
                    raise ValueError
                plan["kinds"][name] = {"cell": cell, "count": int(count), "high": set(high_pins)}
            elif key == "tie" and len(words) == 4 and words[1] in ("low", "high"):
                plan["tie"][words[1]] = words[2]
                plan["tie_pins"][words[1]] = int(words[3])
                if plan["tie_pins"][words[1]] < 1:
                    raise ValueError
            elif key == "unitless" and len(words) == 2:
                try:
                    plan["unitless"] = re.compile(words[1])
                except re.error:
                    raise ValueError
            elif key == "keepout" and len(words) == 6:
                x0, y0, x1, y1 = (float(value) for value in words[2:])
                if x1 <= x0 or y1 <= y0:
                    raise ValueError
                plan["keepouts"][words[1]].append((x0, y0, x1, y1))
            elif key == "island" and len(words) == 7 and re.fullmatch(r"\w+", words[2]):
                level, name = words[1:3]
                centre_x, centre_y, half_width, half_height = (float(value) for value in words[3:])
                if half_width <= 0 or half_height <= 0:
                    raise ValueError
                if name in plan["islands"][level]:
                    failures.add("plan", f"{path}:{number}: island {level} {name} given twice")
                plan["islands"][level][name] = (centre_x, centre_y, half_width, half_height)
            else:
                raise ValueError
        except ValueError:
            failures.add("plan", f"{path}:{number}: unparsed: {raw.strip()}")
    if plan["reach"] is None or plan["reach"] <= 0:
        failures.add("plan", f"{path}: no positive reach")
    if not plan["kinds"]:
        failures.add("plan", f"{path}: no kind of spare")
    for side in ("low", "high"):
        if side not in plan["tie"]:
            failures.add("plan", f"{path}: no tie {side} cell")
    return plan


def check_plan_cells(plan, masters, failures):
    for name, kind in plan["kinds"].items():
        master = masters.get(kind["cell"])
        if master is None:
            failures.add("plan", f"kind {name}: cell {kind['cell']} is in no LEF")
            continue
        for pin in sorted(kind["high"] - set(input_pins(master))):
            failures.add("plan", f"kind {name}: {pin} is not an input of {kind['cell']}")
    for side, cell in plan["tie"].items():
        master = masters.get(cell)
        if master is None:
            failures.add("plan", f"tie {side}: cell {cell} is in no LEF")
        elif len(output_pins(master)) != 1 or input_pins(master):
            failures.add("plan", f"tie {side}: {cell} is not a cell with one output and no input")


def output_pins(master):
    return [pin for pin, (direction, _) in master["pins"].items() if direction == "OUTPUT"]


def input_pins(master):
    return [pin for pin, (direction, _) in master["pins"].items() if direction == "INPUT"]


def tied_pins(plan, masters):
    """Spare inputs of one island tied low and tied high, from the kinds' cells."""
    low = high = 0
    for kind in plan["kinds"].values():
        master = masters.get(kind["cell"])
        if master is None:
            continue
        pins = input_pins(master)
        high += kind["count"] * len([pin for pin in pins if pin in kind["high"]])
        low += kind["count"] * len([pin for pin in pins if pin not in kind["high"]])
    return low, high


def tie_cells(plan, island, masters):
    """Tie cells of an island with the net each drives: as many low ones as the pin limit needs, one high."""
    low, high = tied_pins(plan, masters)
    cells = {}
    limit = plan["tie_pins"].get("low", 1)
    for index in range(1, -(-low // limit) + 1):
        cells[f"{SPARE_PREFIX}{island}_tielo_{index}"] = ("tielo", plan["tie"].get("low"), f"{SPARE_PREFIX}{island}_low_{index}")
    if high:
        cells[f"{SPARE_PREFIX}{island}_tiehi"] = ("tiehi", plan["tie"].get("high"), f"{SPARE_PREFIX}{island}_high")
    return cells


def island_cells(plan, island, masters=None):
    cells = {}
    for kind_name, kind in plan["kinds"].items():
        for index in range(1, kind["count"] + 1):
            cells[f"{SPARE_PREFIX}{island}_{kind_name}_{index}"] = (kind_name, kind["cell"])
    if masters is not None:
        for name, (kind_name, cell, _) in tie_cells(plan, island, masters).items():
            cells[name] = (kind_name, cell)
    return cells


# lef

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Stop(f"missing LEF {path}")
        macro = name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name, pin = words[1], None
                    macro = masters[name] = {"class": "", "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) >= 2 and pin is None:
                    pin = words[1]
                    macro["pins"][pin] = [None, "SIGNAL"]
                elif words[0] == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None
                elif pin is not None:
                    if words[0] == "DIRECTION":
                        macro["pins"][pin][0] = words[1].rstrip(";")
                    elif words[0] == "USE":
                        macro["pins"][pin][1] = words[1].rstrip(";")
                elif words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
    for master in masters.values():
        master["pins"] = {pin: tuple(value) for pin, value in master["pins"].items() if value[1] not in ("POWER", "GROUND")}
    return masters


# def

PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ROW = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;")


def read_def(path, masters, with_nets, failures):
    path = Path(path)
    if not path.is_file():
        raise Stop(f"missing DEF {path}")
    design = {"units": None, "die": None, "row_lines": [], "components": {}, "nets": {}, "counts": defaultdict(int),
              "unknown": defaultdict(int)}
    section = declared = None
    statement = []
    seen = set()
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                key = words[0]
                if key == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break
                if key == "UNITS":
                    match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                    if not match:
                        failures.unparsed_line(path, number, line)
                        continue
                    design["units"] = int(match[1])
                elif key == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) < 2:
                        failures.unparsed_line(path, number, line)
                        continue
                    xs, ys = [int(x) for x, _ in points], [int(y) for _, y in points]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    match = ROW.match(line.strip())
                    if not match:
                        failures.unparsed_line(path, number, line)
                        continue
                    design["row_lines"].append(tuple(int(value) if value is not None else 0 for value in match.groups()))
                elif len(words) >= 3 and words[1].isdigit() and words[2] == ";" and key.isupper():
                    section, declared = key, int(words[1])
                    seen.add(key)
                    if key == "NETS" and not with_nets:
                        break
                continue

            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    failures.unparsed_line(path, number, " ".join(statement))
                    statement = []
                if section in ("COMPONENTS", "NETS") and design["counts"][section] != declared:
                    failures.add("parse", f"{path}: {design['counts'][section]} {section.lower()} read, {declared} declared")
                section = None
                continue
            if section == "COMPONENTS":
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                read_component(design, masters, "".join(statement), path, number, failures)
                statement = []
            elif section == "NETS":
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                statement = []
                design["counts"]["NETS"] += 1
                if not text.lstrip().startswith("- "):
                    failures.unparsed_line(path, number, text)
                elif SPARE_PREFIX in text:
                    read_net(design, text, path, number, failures)
    if design["units"] is None or design["die"] is None:
        raise Stop(f"{path}: no UNITS or DIEAREA")
    if "COMPONENTS" not in seen or (with_nets and "NETS" not in seen):
        raise Stop(f"{path}: no COMPONENTS or no NETS section")
    if section is not None and (with_nets or section != "NETS"):
        raise Stop(f"{path}: section {section} has no END, the file is cut short")
    if with_nets and not ended:
        raise Stop(f"{path}: no END DESIGN, the file is cut short")
    return design


def read_component(design, masters, text, path, number, failures):
    design["counts"]["COMPONENTS"] += 1
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", text, re.S)
    if not match:
        failures.unparsed_line(path, number, text)
        return
    name, master_name, rest = match.groups()
    place = PLACE.search(rest)
    if place and place[4] in ORIENTS:
        status, x, y, orient = place[1], int(place[2]), int(place[3]), place[4]
    elif not re.search(r"\b(PLACED|FIXED|COVER)\b", rest):
        status, x, y, orient = "UNPLACED", None, None, None
    else:
        failures.unparsed_line(path, number, text)
        return
    master = masters.get(master_name)
    if master is None:
        design["unknown"][master_name] += 1
        if not name.startswith(SPARE_PREFIX):
            return
    elif master["class"] in SKIPPED_CLASSES and not name.startswith(SPARE_PREFIX):
        design["counts"][master["class"]] += 1
        return
    design["components"][name] = (master_name, status, x, y, orient)


def read_net(design, text, path, number, failures):
    tokens = text.split()
    if len(tokens) < 2 or tokens[0] != "-":
        failures.unparsed_line(path, number, text)
        return
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            failures.unparsed_line(path, number, text)
            return
        if close - index < 3:
            failures.unparsed_line(path, number, text)
            return
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    if index < len(tokens) and tokens[index] not in ("+", ";"):
        failures.unparsed_line(path, number, text)
        return
    options = tokens[index:]
    use = "SIGNAL"
    routed = False
    for position, token in enumerate(options[:-1]):
        if token == "+" and options[position + 1] == "USE" and position + 2 < len(options):
            use = options[position + 2]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and options[position - 1] in ("+", "NEW") and "(" in options[position:]:
            routed = True
    if name in design["nets"]:
        failures.add("parse", f"{path}:{number}: net {name} given twice")
    design["nets"][name] = {"connections": connections, "use": use, "routed": routed}


# geometry

def cell_box(component, masters, units):
    master_name, _, x, y, orient = component
    width, height = masters[master_name]["size"]
    width, height = round(width * units), round(height * units)
    if orient in SWAPPED_ORIENTS:
        width, height = height, width
    return (x, y, x + width, y + height)


def to_dbu(box, units):
    return tuple(round(value * units) for value in box)


def island_box(island, units):
    centre_x, centre_y, half_width, half_height = island
    return to_dbu((centre_x - half_width, centre_y - half_height, centre_x + half_width, centre_y + half_height), units)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def text_box(box, units):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(value / units for value in box))


def nearest(points, targets, offsets=None):
    """Smallest Manhattan distance from each point to any target, plus the target's offset, and its index."""
    best = np.full(len(points), np.inf)
    which = np.zeros(len(points), dtype=int)
    if offsets is None:
        offsets = np.zeros(len(targets))
    for start in range(0, len(points), 2048):
        chunk = points[start:start + 2048]
        distance = (np.abs(chunk[:, None, 0] - targets[None, :, 0]) + np.abs(chunk[:, None, 1] - targets[None, :, 1])
                    + offsets[None, :])
        which[start:start + 2048] = distance.argmin(axis=1)
        best[start:start + 2048] = distance.min(axis=1)
    return best, which


def logic_cells(design, masters, failures, unitless=None):
    names, centres = [], []
    unplaced = []
    units = design["units"]
    for name, component in design["components"].items():
        master = masters.get(component[0])
        if master is None or master["class"] != "CORE" or name.startswith(SPARE_PREFIX):
            continue
        if unitless is not None and unitless.match(name):
            continue
        if component[1] not in ("PLACED", "FIXED"):
            unplaced.append(name)
            continue
        box = cell_box(component, masters, units)
        names.append(name)
        centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if unplaced:
        failures.add("reach", f"{len(unplaced)} logic cells are not placed (first {unplaced[0]})")
    if not names:
        failures.add("reach", "no placed logic cell in the DEF")
    return names, np.array(centres, dtype=float).reshape(-1, 2)


def check_masters(design, failures):
    if design["unknown"]:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(design["unknown"].items())[:5])
        failures.add("lef", f"{len(design['unknown'])} masters of the DEF are in no LEF: {listed}")


# full check

def net_class(net, design, masters):
    if net["use"] == "CLOCK":
        return "clock net"
    if net["use"] == "SCAN":
        return "scan net"
    kind = "logic net"
    for instance, pin in net["connections"]:
        if instance == "PIN":
            if pin.startswith("scan_"):
                kind = "scan net"
            continue
        if instance.startswith(SPARE_PREFIX) or instance not in design["components"]:
            continue
        master_name = design["components"][instance][0]
        direction, use = masters.get(master_name, {"pins": {}})["pins"].get(pin, (None, None))
        if use == "CLOCK":
            return "clock net"
        if direction == "OUTPUT" and (CLOCK_DRIVER.match(master_name) or CLOCK_BUFFER_NAME.match(instance)):
            return "clock net"
        if SCAN_FLOP.match(master_name) and pin in ("SI", "SE"):
            kind = "scan net"
    return kind


def check_full(plan, level, design, masters, failures, figures):
    units = design["units"]
    islands = plan["islands"][level]
    components = design["components"]
    keepouts = [to_dbu(box, units) for box in plan["keepouts"].get(level, [])]

    pin_nets = defaultdict(list)
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance.startswith(SPARE_PREFIX):
                pin_nets[(instance, pin)].append(net_name)

    # inventory
    expected = {}
    for island in islands:
        for name, (kind_name, cell) in island_cells(plan, island, masters).items():
            expected[name] = (island, kind_name, cell)
    for name in sorted(components):
        if name.startswith(SPARE_PREFIX) and name not in expected:
            failures.add("cells", f"{name} ({components[name][0]}) is no spare of the plan")
    for (instance, pin), nets in sorted(pin_nets.items()):
        if instance not in components:
            failures.add("cells", f"net {nets[0]} holds {instance}/{pin}, which is no component")
    tie_nets = {net for island in islands for _, _, net in tie_cells(plan, island, masters).values()}
    for net_name in sorted(design["nets"]):
        if net_name.startswith(SPARE_PREFIX) and net_name not in tie_nets:
            failures.add("tie", f"net {net_name} is no tie net of the plan")
    present = {}
    for name, (island, kind_name, cell) in expected.items():
        component = components.get(name)
        if component is None:
            failures.add("cells", f"{name} is missing")
        elif component[0] != cell:
            failures.add("cells", f"{name} is {component[0]}, the plan gives {cell}")
        elif cell not in masters:
            continue
        else:
            present[name] = (island, kind_name)

    # placement
    boxes = {}
    for name, (island, kind_name) in present.items():
        component = components[name]
        if component[1] not in ("PLACED", "FIXED"):
            failures.add("place", f"{name} is {component[1].lower()}")
            continue
        box = boxes[name] = cell_box(component, masters, units)
        area = island_box(islands[island], units)
        if not inside(box, area):
            failures.add("place", f"{name} at {text_box(box, units)} is outside island {island} {text_box(area, units)}")
        for keepout in keepouts:
            if overlaps(box, keepout):
                failures.add("place", f"{name} at {text_box(box, units)} overlaps keepout {text_box(keepout, units)}")

    # ties
    for island in islands:
        ties = tie_cells(plan, island, masters)
        low_nets = sorted(net for kind_name, _, net in ties.values() if kind_name == "tielo")
        high = f"{SPARE_PREFIX}{island}_high"
        members = {net: set() for _, _, net in ties.values()}
        for name, (kind_name, cell, tie_net) in ties.items():
            if name not in present:
                continue
            for pin in output_pins(masters[cell]):
                members[tie_net].add((name, pin))
                if tie_net not in pin_nets.get((name, pin), []):
                    failures.add("tie", f"{name}/{pin} does not drive {tie_net}")
        for name, (kind_name, cell) in island_cells(plan, island).items():
            if name not in present:
                continue
            master = masters[cell]
            high_pins = plan["kinds"][kind_name]["high"]
            for pin, (direction, _) in master["pins"].items():
                nets = pin_nets.get((name, pin), [])
                if direction == "INPUT":
                    wanted = [high] if pin in high_pins else low_nets
                    text = high if pin in high_pins else f"a low net of island {island}"
                    if not nets:
                        failures.add("tie", f"{name}/{pin} is open, the plan ties it to {text}")
                    elif not set(nets) & set(wanted):
                        failures.add("tie", f"{name}/{pin} is not on {text}")
                    for net_name in nets:
                        if net_name in members and net_name in wanted:
                            members[net_name].add((name, pin))
                elif direction == "OUTPUT":
                    for net_name in nets:
                        failures.add("tie", f"{name}/{pin} drives {net_class(design['nets'][net_name], design, masters)} "
                                            f"{net_name}, it must be unconnected")
                else:
                    failures.add("lef", f"{cell} pin {pin} has no input or output direction")
        for net_name, wanted in members.items():
            net = design["nets"].get(net_name)
            if net is None:
                failures.add("tie", f"net {net_name} is missing")
                continue
            for instance, pin in net["connections"]:
                if instance in expected and instance not in present:
                    continue
                if (instance, pin) not in wanted:
                    failures.add("tie", f"net {net_name} holds {instance}/{pin}, which the plan does not tie to it")
            side = "high" if net_name == high else "low"
            inputs = len(wanted) - 1
            if inputs > plan["tie_pins"][side]:
                failures.add("tie", f"net {net_name} holds {inputs} spare inputs, more than {plan['tie_pins'][side]}")
            if not net["routed"]:
                failures.add("tie", f"net {net_name} has no wiring")
            if net["use"] in ("CLOCK", "SCAN", "RESET"):
                failures.add("tree", f"net {net_name} has USE {net['use']}")

    # clock tree and scan chains
    for (instance, pin), nets in sorted(pin_nets.items()):
        if instance not in present:
            continue
        island = present[instance][0]
        direction = masters[components[instance][0]]["pins"].get(pin, (None, None))[0]
        if direction is None:
            failures.add("tie", f"{instance}/{pin} is on {nets[0]}, but {components[instance][0]} has no pin {pin}")
            continue
        if direction == "OUTPUT" and present[instance][1] not in ("tielo", "tiehi"):
            continue
        island_nets = {net for _, _, net in tie_cells(plan, island, masters).values()}
        for net_name in nets:
            if net_name not in island_nets:
                kind = net_class(design["nets"][net_name], design, masters)
                failures.add("tree", f"{instance}/{pin} is on {kind} {net_name}")

    # figures
    total_spares = total_ties = 0
    total_area = 0.0
    for island in islands:
        spares = ties = 0
        area = 0.0
        for name, (kind_name, _) in island_cells(plan, island, masters).items():
            if name not in present:
                continue
            width, height = masters[components[name][0]]["size"]
            area += width * height
            if kind_name in ("tielo", "tiehi"):
                ties += 1
            else:
                spares += 1
        figures.append(f"island {island}: {spares} spares, {ties} tie cells, {area:.2f} um2")
        total_spares, total_ties, total_area = total_spares + spares, total_ties + ties, total_area + area
    figures.append(f"all {len(islands)} islands: {total_spares} spares, {total_ties} tie cells, {total_area:.2f} um2")

    # reach
    names, centres = logic_cells(design, masters, failures, plan["unitless"])
    figures.append(f"logic cells: {len(names)}")
    for kind_name, kind in plan["kinds"].items():
        spares = [name for name, (_, placed_kind) in present.items() if placed_kind == kind_name and name in boxes]
        if not spares:
            failures.add("reach", f"no placed {kind_name} spare")
            continue
        targets = np.array([((boxes[name][0] + boxes[name][2]) / 2, (boxes[name][1] + boxes[name][3]) / 2) for name in spares])
        if not names:
            continue
        best, which = nearest(centres, targets)
        worst = int(best.argmax())
        limit = plan["reach"] * units
        far = int((best > limit + 0.5).sum())
        figures.append(f"reach {kind_name}: worst {best[worst] / units:.2f} um, {names[worst]} to {spares[which[worst]]}"
                       f" ({far} cells beyond {plan['reach']:.1f} um)")
        if far:
            failures.add("reach", f"{far} logic cells are farther than {plan['reach']:.1f} um from any {kind_name} spare, "
                                  f"worst {best[worst] / units:.2f} um at {names[worst]}")


# plan against a floorplan

def core_rows(design, failures):
    rows = defaultdict(list)
    for x, y, count_x, count_y, step_x, step_y in design["row_lines"]:
        for index in range(count_y):
            rows[y + index * step_y].append((x, x + max(count_x * step_x, step_x)))
    heights = sorted({upper - lower for lower, upper in zip(sorted(rows), sorted(rows)[1:])})
    if not rows or not heights:
        failures.add("core", "the DEF has fewer than two rows")
        return {}, 0
    return rows, heights[0]


def rows_cover(box, rows, height):
    bottom = box[1]
    while bottom < box[3]:
        row_y = max((y for y in rows if y <= bottom < y + height), default=None)
        if row_y is None:
            return False
        covered = box[0]
        for lower, upper in sorted(rows[row_y]):
            if lower <= covered < upper:
                covered = upper
        if covered < box[2]:
            return False
        bottom = row_y + height
    return True


def check_plan_only(plan, level, design, masters, failures, figures):
    units = design["units"]
    islands = plan["islands"][level]
    components = design["components"]
    rows, height = core_rows(design, failures)
    halo_x, halo_y = (round(value * units) for value in MACRO_HALOS[level])
    keepouts = [to_dbu(box, units) for box in plan["keepouts"].get(level, [])]

    spares = [name for name in components if name.startswith(SPARE_PREFIX)]
    if spares:
        failures.add("cells", f"the DEF already holds {len(spares)} spare cells (first {spares[0]})")

    macros = []
    occupied = []
    for name, component in components.items():
        master = masters.get(component[0])
        if master is None or component[1] not in ("PLACED", "FIXED"):
            continue
        box = cell_box(component, masters, units)
        if master["class"].startswith("BLOCK"):
            macros.append((name, box, component[0].startswith("fake")))
        else:
            occupied.append(box)
    occupied = np.array(occupied, dtype=float).reshape(-1, 4)

    cell_area = {}
    for name, (kind_name, cell) in island_cells(plan, "area", masters).items():
        if cell in masters:
            cell_area[name] = masters[cell]["size"][0] * masters[cell]["size"][1]
    island_need = sum(cell_area.values())

    for island, geometry in islands.items():
        box = island_box(geometry, units)
        if rows and not rows_cover(box, rows, height):
            failures.add("core", f"island {island} {text_box(box, units)} is not wholly on the core rows")
        # the link strip's rows lie in the slices' halo, so a hardened block keeps only its outline
        for name, macro, memory in macros:
            halo = (macro[0] - halo_x, macro[1] - halo_y, macro[2] + halo_x, macro[3] + halo_y) if memory else macro
            if overlaps(box, halo):
                failures.add("macro", f"island {island} {text_box(box, units)} overlaps {name} with its halo {text_box(halo, units)}")
        for keepout in keepouts:
            if overlaps(box, keepout):
                failures.add("keepout", f"island {island} {text_box(box, units)} overlaps keepout {text_box(keepout, units)}")
        width = np.clip(np.minimum(occupied[:, 2], box[2]) - np.maximum(occupied[:, 0], box[0]), 0, None)
        depth = np.clip(np.minimum(occupied[:, 3], box[3]) - np.maximum(occupied[:, 1], box[1]), 0, None)
        taken = float((width * depth).sum()) / units ** 2
        free = (box[2] - box[0]) * (box[3] - box[1]) / units ** 2 - taken
        figures.append(f"island {island}: {text_box(box, units)}, {free:.1f} um2 free of cells for {island_need:.1f} um2 of spares")
        if free < island_need:
            failures.add("area", f"island {island} has {free:.1f} um2 free of cells, its spares need {island_need:.1f} um2")

    names, centres = logic_cells(design, masters, failures, plan["unitless"])
    figures.append(f"logic cells: {len(names)}")
    if names and islands:
        order = list(islands)
        targets = np.array([to_dbu(islands[island][:2], units) for island in order], dtype=float)
        offsets = np.array([(islands[island][2] + islands[island][3]) * units for island in order])
        best, which = nearest(centres, targets, offsets)
        worst = int(best.argmax())
        island = order[which[worst]]
        limit = plan["reach"] * units
        far = int((best > limit + 0.5).sum())
        half_sizes = islands[island][2] + islands[island][3]
        figures.append(f"reach bound: worst {best[worst] / units:.2f} um, {names[worst]} to island {island} "
                       f"({best[worst] / units - half_sizes:.2f} um to its centre plus {half_sizes:.2f} um of half sizes; "
                       f"{far} cells beyond {plan['reach']:.1f} um)")
        if far:
            failures.add("reach", f"{far} logic cells are farther than {plan['reach']:.1f} um minus the half sizes from "
                                  f"every island centre, worst {best[worst] / units:.2f} um at {names[worst]}")


def kit_lef_paths():
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    return [platform / "lef" / name for name in KIT_LEFS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True, choices=sorted(MACRO_HALOS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF besides the kit's, such as a block abstract")
    parser.add_argument("--plan-only", action="store_true")
    args = parser.parse_args()

    failures = Failures()
    figures = []
    try:
        plan = read_plan(args.plan, failures)
        if not plan["islands"].get(args.level):
            raise Stop(f"no island of {args.level} in {args.plan}")
        masters = read_lefs(kit_lef_paths() + [Path(path) for path in args.lef])
        check_plan_cells(plan, masters, failures)
        design = read_def(args.def_path, masters, not args.plan_only, failures)
        check_masters(design, failures)
        figures.append(f"{args.level}: {len(plan['islands'][args.level])} islands, {len(design['components'])} cells "
                       f"besides {design['counts']['CORE SPACER']} fillers")
        if args.plan_only:
            check_plan_only(plan, args.level, design, masters, failures, figures)
        else:
            check_full(plan, args.level, design, masters, failures, figures)
    except Stop as stop:
        failures.add("run", str(stop))
    except Exception as error:
        failures.add("run", f"the check stopped: {type(error).__name__}: {error}")

    for line in figures + failures.lines:
        print(line)
    if failures.lines:
        print(f"spares: FAIL ({len(failures.lines)} failures)")
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
