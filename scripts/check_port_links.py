#!/usr/bin/env python3
"""Engine port links: each runs straight to its slice pin by abutment, and the slice buffers it inside."""

import argparse
import re
import sys
from pathlib import Path

LINK_PREFIXES = ("eg_", "ack_")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
ORIENTATIONS = {"N", "FN"}


class Unreadable(Exception):
    pass


def read_def(path):
    """Slices, link pins and link nets of the engine's DEF, read as a stream."""
    slices, pins, nets = {}, {}, {}
    section = None
    pending = ""
    units = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            for name in ("COMPONENTS", "PINS", "NETS"):
                if stripped.startswith(name + " "):
                    section = name
                elif stripped == "END " + name:
                    section = None
            if section is None or stripped.startswith(("COMPONENTS", "PINS", "NETS")):
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            statement, pending = pending.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) mre_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", statement)
                if match:
                    slices[match[1]] = (int(match[2]), int(match[3]), match[4])
            elif section == "PINS":
                name = statement.split()[1]
                if not name.startswith(LINK_PREFIXES):
                    continue
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*"
                                  r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", statement)
                if not match or match[8] != "N":
                    raise Unreadable(f"pin {name}: unparsed or turned shape: {statement[:120]}")
                x, y = int(match[6]), int(match[7])
                pins[name] = (match[1], x + int(match[2]), y + int(match[3]), x + int(match[4]), y + int(match[5]))
            elif section == "NETS":
                name = statement.split()[1]
                if not name.startswith(LINK_PREFIXES):
                    continue
                nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    if units is None:
        raise Unreadable("no UNITS line")
    if not slices or not pins or not nets:
        raise Unreadable(f"found {len(slices)} slices, {len(pins)} link pins and {len(nets)} link nets")
    return units, slices, pins, nets


def read_lef_pins(path, units):
    """Pin shapes of the slice's abstract, in database units, with its width."""
    pins, width, current, layer = {}, None, None, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            width = round(float(words[1]) * units)
        elif words[0] == "PIN":
            current = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif current and words[0] == "LAYER":
            layer = words[1]
        elif current and words[0] == "RECT" and current.startswith(LINK_PREFIXES):
            box = [round(float(value) * units) for value in words[1:5]]
            pins.setdefault(current, []).append((layer, *box))
    if width is None or not pins:
        raise Unreadable(f"{path}: no SIZE or no link pins")
    return width, pins


def read_netlist(path, module):
    """Cells on each port net of one module of a structural netlist: (cell, instance, pin)."""
    text = Path(path).read_text()
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        raise Unreadable(f"{path}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    if re.search(r"^\s*assign\b", body, re.M):
        raise Unreadable(f"{path}: assign statements are not followed")
    ports = {}
    for direction, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?([^;]+);", body):
        for name in names.split(","):
            ports[name.strip()] = direction
    on_net = {}
    for cell, instance, connections in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((\s*\..*?)\);", body, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            on_net.setdefault(net.strip(), []).append((cell, instance, pin))
    if not on_net:
        raise Unreadable(f"{path}: no cells in {module}")
    return ports, on_net


def overlaps(first, second):
    return first[0] == second[0] and first[1] < second[3] and second[1] < first[3] \
        and first[2] < second[4] and second[2] < first[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the engine's routed DEF")
    parser.add_argument("--lef", required=True, help="the slice's abstract")
    parser.add_argument("--netlist", required=True, help="the slice's routed netlist")
    args = parser.parse_args()

    try:
        for path in (args.def_file, args.lef, args.netlist):
            if not Path(path).is_file():
                raise Unreadable(f"missing file {path}")
        units, slices, pins, nets = read_def(args.def_file)
        width, slice_pins = read_lef_pins(args.lef, units)
        ports, on_net = read_netlist(args.netlist, "mre_slice")
    except (Unreadable, ValueError, OSError) as error:
        print(f"FAIL  port_links: the check could not run: {error}")
        return 2

    faults = []
    for port in sorted(pins):
        connections = nets.get(port)
        if connections is None:
            faults.append(f"{port}: no net")
            continue
        others = [(instance, pin) for instance, pin in connections if instance != "PIN"]
        if len(others) != 1 or others[0][0] not in slices or len(connections) != 2:
            faults.append(f"{port}: net meets {others}, not one slice pin alone")
            continue
        instance, pin = others[0]
        x, y, orientation = slices[instance]
        if orientation not in ORIENTATIONS:
            faults.append(f"{port}: {instance} in orientation {orientation}")
            continue
        shapes = []
        for layer, left, bottom, right, top in slice_pins.get(pin, []):
            if orientation == "FN":
                left, right = width - right, width - left
            shapes.append((layer, x + left, y + bottom, x + right, y + top))
        if not any(overlaps(pins[port], shape) for shape in shapes):
            faults.append(f"{port}: pin {pins[port]} does not overlap {instance}/{pin} {shapes}")
            continue

        # inside the slice: an input drives one buffer, an output is driven by a buffer or an inverter
        cells = on_net.get(pin, [])
        direction = ports.get(re.sub(r"\[\d+\]$", "", pin))
        if direction == "input":
            if len(cells) != 1 or not cells[0][0].startswith("BUF") or cells[0][2] != "A":
                faults.append(f"{port}: {instance}/{pin} meets {cells} inside the slice, not one buffer")
        elif direction == "output":
            drivers = [cell for cell in cells if cell[2] in OUTPUT_PINS]
            if len(drivers) != 1 or not drivers[0][0].startswith(("BUF", "INV")):
                faults.append(f"{port}: {instance}/{pin} is driven by {drivers} inside the slice, not a buffer or inverter")
        else:
            faults.append(f"{port}: {pin} is no port of mre_slice in the netlist")

    for fault in faults[:20]:
        print(f"  {fault}")
    verdict = "pass" if not faults else "FAIL"
    print(f"{verdict}  port_links: {len(pins) - len(faults)} of {len(pins)} link ports run by abutment to a slice pin "
          f"that the slice buffers inside; {len(faults)} do not")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
