#!/usr/bin/env python3
"""Holds a placed slice or engine, and the flow's settings, to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defcheck import CheckError, read_def, read_lef_pins, read_lef_sizes  # noqa: E402

UTILIZATION_TARGET = 53.0
UTILIZATION_BAND = 3.0
EDGE_LAYER = "M5"
BAND_TRACKS, BAND_PERIOD_TRACKS, M6_PITCH = 24, 72, 0.064
CHANNEL_LIMIT = 10.0
SITE_WIDTH = 0.054
SCAN_CHAINS = {"mre_slice": 4, "mre_top": 4}
SCAN_MASTER = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF(?!ASR)")
ASYNC_FLOP = re.compile(r"^DFFASR")
TAP_MASTER = re.compile(r"^TAPCELL")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")
SOUTH_PORTS = ("eg_valid", "eg_ready", "eg_poison", "eg_seq", "eg_desc", "ack_valid", "ack_ready", "ack_retry", "ack_seq")
PORT_WIDTHS = {"eg_valid": 1, "eg_ready": 1, "eg_poison": 1, "eg_seq": 8, "eg_desc": 57,
               "ack_valid": 1, "ack_ready": 1, "ack_retry": 1, "ack_seq": 8}
SLICE_NORTH = ("ds_", "dec_", "rg_")
TOP_NORTH = ("in_", "fr_", "reg_", "clk", "rst_n", "scan_", "test_mode")


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def item(self, name, ok, text):
        self.lines.append(f"{'pass' if ok else 'FAIL'}  {name}: {text}")
        if not ok:
            self.failures.append(name)


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            found[match[1]] = match[2]
    return found


def bit_of(pin_name):
    match = re.match(r"(\w+)\[(\d+)\]$", pin_name)
    return (match[1], int(match[2])) if match else (pin_name, 0)


def engine_port(base, bit):
    return bit // PORT_WIDTHS[base]


def kit_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [platform / "fakeregfile_128x64.lef", platform / "fakeram_256x128.lef"]
    missing = [str(path) for path in lefs if not path.is_file()]
    if missing or not lefs:
        raise CheckError(f"kit LEF files missing: {missing or platform}")
    return lefs


def check_common(design, sizes, classes, level, report):
    unplaced = [c.name for c in design.components.values() if c.status == "UNPLACED"]
    report.item("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f" ({unplaced[0]})" if unplaced else ""))
    unknown = sorted({c.master for c in design.components.values() if c.master not in sizes})
    report.item("masters", not unknown, f"masters without a LEF size: {unknown[:5]}")

    if not design.rows:
        raise CheckError("no rows in the DEF")
    core_x0 = min(x for x, _, _ in design.rows)
    core_y0 = min(y for _, y, _ in design.rows)
    core_x1 = max(x + length for x, _, length in design.rows)
    core_y1 = max(y for _, y, _ in design.rows) + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    cell_area = sum(sizes[c.master][0] * sizes[c.master][1] for c in design.components.values()
                    if c.master in sizes and classes[c.master].startswith("CORE"))
    macro_area = sum(sizes[c.master][0] * sizes[c.master][1] for c in design.components.values()
                     if c.master in sizes and classes[c.master].startswith("BLOCK"))
    if core_area <= 0:
        raise CheckError("no rows in the DEF")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if level == "mre_slice":
        ok = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND
        report.item("utilization", ok, f"{utilization:.1f}% of the core (target {UTILIZATION_TARGET}% +- {UTILIZATION_BAND})")
    else:
        report.item("utilization", utilization <= 100.0, f"{utilization:.1f}% of the core")

    signal_pins = [p for p in design.pins.values() if p.net not in ("VDD", "VSS")]
    wrong_layer = [p.name for p in signal_pins if set(p.layers) != {EDGE_LAYER}]
    report.item("pin_layer", not wrong_layer, f"{len(wrong_layer)} signal pins off {EDGE_LAYER}" + (f" ({wrong_layer[0]})" if wrong_layer else ""))
    unplaced_pins = [p.name for p in signal_pins if p.x is None]
    report.item("pins_placed", not unplaced_pins, f"{len(unplaced_pins)} pins without a place")
    return signal_pins


def check_edges(design, signal_pins, north_prefixes, report):
    x0, y0, x1, y1 = design.die
    south_wrong, north_wrong = [], []
    for pin in signal_pins:
        base, _ = bit_of(pin.name)
        if base in SOUTH_PORTS:
            if abs(pin.y - y0) > 0.5:
                south_wrong.append(pin.name)
        elif base.startswith(north_prefixes) or base in north_prefixes:
            if abs(pin.y - y1) > 0.5:
                north_wrong.append(pin.name)
    report.item("south_pins", not south_wrong, f"{len(south_wrong)} port-link pins off the south edge" + (f" ({south_wrong[0]})" if south_wrong else ""))
    report.item("north_pins", not north_wrong, f"{len(north_wrong)} top-link pins off the north edge" + (f" ({north_wrong[0]})" if north_wrong else ""))

    spans = {}
    for pin in signal_pins:
        base, bit = bit_of(pin.name)
        if base in SOUTH_PORTS:
            port = engine_port(base, bit)
            low, high = spans.get(port, (pin.x, pin.x))
            spans[port] = (min(low, pin.x), max(high, pin.x))
    ordered = [spans[port] for port in sorted(spans)]
    overlaps = [port for port, (this, following) in enumerate(zip(ordered, ordered[1:])) if this[1] >= following[0]]
    report.item("port_order", bool(spans) and not overlaps,
                f"{len(spans)} ports west to east" + (f", port {overlaps[0]} overlaps the next" if overlaps else ""))

    clock = design.pins.get("clk")
    middle = (x0 + x1) / 2
    ok = clock is not None and clock.y is not None and abs(clock.y - y1) <= 0.5 and abs(clock.x - middle) <= 2.0
    report.item("clock_pin", ok, "clk at the middle of the north edge" if ok else f"clk at {None if clock is None else (clock.x, clock.y)}")


def check_bands(design, report, offset):
    x0, y0, x1, y1 = design.die
    height = BAND_TRACKS * M6_PITCH
    period = BAND_PERIOD_TRACKS * M6_PITCH
    bands = sorted(rect for kind, rect in design.blockages if kind == "M6")
    full_width = [rect for rect in bands if rect[0] <= x0 + 1e-3 and rect[2] >= x1 - 1e-3]
    report.item("bands_width", bands and len(full_width) == len(bands), f"{len(full_width)} of {len(bands)} M6 bands span the die")
    if not bands:
        report.item("bands", False, "no M6 band blockages")
        return []
    expected = []
    y = offset - math.ceil((offset - y0) / period - 1e-6) * period
    while y < y1 - 1e-6:
        if y + height > y0 + 1e-6:
            expected.append((round(max(y, y0), 3), round(min(y + height, y1), 3)))
        y += period
    found = [(round(rect[1], 3), round(rect[3], 3)) for rect in bands]
    report.item("bands", found == expected, f"{len(found)} bands of {height:.3f} um every {period:.3f} um from y = {found[0][0]:.3f}"
                + ("" if found == expected else f", expected {len(expected)} from y = {expected[0][0] if expected else offset:.3f}"))
    crossing = []
    for net, layer, (a, b, c, d) in design.special_shapes + design.net_shapes:
        if layer != "M6":
            continue
        for low, high in expected:
            if b < high - 1e-6 and d > low + 1e-6:
                crossing.append((net, round(b, 3), low))
                break
    report.item("bands_clear", not crossing, f"{len(crossing)} M6 shapes in a band" + (f" ({crossing[0]})" if crossing else ""))
    return expected


def check_chains(design, level, report):
    flops = {c.name.replace("\\", ""): c for c in design.components.values() if SCAN_MASTER.match(c.master) or PLAIN_FLOP.match(c.master)}
    plain = [name for name, c in flops.items() if PLAIN_FLOP.match(c.master)]
    report.item("scan_flops", not plain, f"{len(plain)} flops without scan" + (f" ({plain[0]})" if plain else ""))
    # the reset synchronizers' asynchronous flops are the only ones meant to stay off the chains
    asynchronous = {c.name.replace("\\", "") for c in design.components.values() if ASYNC_FLOP.match(c.master)}
    stray = sorted(name for name in asynchronous if "reset_sync" not in name)
    report.item("async_flops", not stray, f"{len(asynchronous)} asynchronous-reset flops, {len(stray)} outside a reset synchronizer"
                + (f" ({stray[0]})" if stray else ""))
    pin_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_of[(instance.replace("\\", ""), pin)] = net
    loads = {}
    for net, connections in design.nets.items():
        loads[net] = [(instance.replace("\\", ""), pin) for instance, pin in connections]
    masters = {c.name.replace("\\", ""): c.master for c in design.components.values()}
    chains = SCAN_CHAINS[level]
    base = 16 if level == "mre_top" else 0
    seen, lengths, broken = set(), [], []
    for chain in range(base, base + chains):
        name = f"scan_in[{chain}]"
        net = pin_of.get(("PIN", name))
        length = 0
        while True:
            if net is None:
                broken.append(f"chain {chain} breaks after {length} flops")
                break
            next_flops = scan_loads(net, loads, pin_of, masters, flops)
            ends = [pin for pin in port_loads(net, loads, pin_of, masters) if pin == f"scan_out[{chain}]"]
            if ends and not next_flops:
                break
            if len(next_flops) != 1:
                broken.append(f"chain {chain} forks or breaks after {length} flops")
                break
            flop = next_flops[0]
            if flop in seen:
                broken.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            length += 1
            net = pin_of.get((flop, "QN")) or pin_of.get((flop, "Q"))
        lengths.append(length)
    report.item("chains", not broken, f"{chains} chains of {lengths} flops" + (f"; {broken[0]}" if broken else ""))
    own = {name for name in flops if not name.startswith("u_slice")}
    missed = sorted(own - seen - asynchronous)
    report.item("chains_cover", not missed, f"{len(seen)} flops on chains, {len(missed)} left off" + (f" ({missed[0]})" if missed else ""))
    if lengths and min(lengths) > 0:
        report.item("chains_balance", max(lengths) - min(lengths) <= max(2, 0.1 * max(lengths)), f"lengths {min(lengths)} to {max(lengths)}")


def scan_loads(net, loads, pin_of, masters, flops):
    """Scan inputs that a net reaches directly or through the buffers and inverters that placement added."""
    found, frontier, seen = [], [net], set()
    for _ in range(8):
        following = []
        for current in frontier:
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if pin == "SI" and instance in flops:
                    found.append(instance)
                elif pin == "A" and BUFFER_MASTER.match(masters.get(instance, "")):
                    following.append(pin_of.get((instance, "Y")))
        frontier = following
    return found


def port_loads(net, loads, pin_of, masters):
    found, frontier, seen = [], [net], set()
    for _ in range(8):
        following = []
        for current in frontier:
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    found.append(pin)
                elif pin == "A" and BUFFER_MASTER.match(masters.get(instance, "")):
                    following.append(pin_of.get((instance, "Y")))
        frontier = following
    return found


def check_slice(design, setup, report):
    x0, y0, x1, y1 = design.die
    width_dbu = round((x1 - x0) * 1000)
    report.item("width_grid", width_dbu % 24 == 0 and (width_dbu // 24) % 2 == 1, f"width {x1 - x0:.3f} um is an odd multiple of 0.024 um")
    aspect = (x1 - x0) / (y1 - y0)
    report.item("aspect", 1.2 <= aspect <= 1.4, f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.2f}:1")
    macros = {c.name.replace("\\", ""): c for c in design.components.values() if c.master == "fakeregfile_128x64"}
    report.item("macro_count", len(macros) == 8, f"{len(macros)} replay buffers")
    wrong, channels = [], []
    by_port = {}
    for name, c in macros.items():
        match = re.search(r"gen_port\[(\d+)\]", name)
        if not match:
            wrong.append(name)
            continue
        by_port[int(match[1])] = c
        want = "FN" if int(match[1]) % 2 else "N"
        if c.orient != want or c.status != "FIXED":
            wrong.append(f"{name} {c.status} {c.orient}")
    report.item("macro_orientation", not wrong, "even ports R0, odd ports MY, all fixed" if not wrong else f"{wrong[0]}")
    ys = {round(c.y, 3) for c in macros.values()}
    middle = (y0 + y1) / 2
    in_middle = len(ys) == 1 and all(abs(c.y + 33.6 / 2 - middle) <= 0.1 * (y1 - y0) for c in macros.values())
    report.item("macro_row", in_middle, f"replay buffers in one row across the middle (y = {sorted(ys)})")
    for pair in range(4):
        even, odd = by_port.get(2 * pair), by_port.get(2 * pair + 1)
        if even and odd:
            channels.append(round(even.x - (odd.x + 8.36), 3))
    ok = len(channels) == 4 and all(10.0 <= channel <= 16.0 for channel in channels)
    report.item("pair_channels", ok, f"pin-edge channels {channels} um")
    halo_x = float(setup.get("macro_halo_x", "nan"))
    inside = []
    for c in design.components.values():
        if c.name in macros or c.x is None or TAP_MASTER.match(c.master):
            continue
        for m in macros.values():
            if m.x - halo_x < c.x < m.x + 8.36 + halo_x and m.y < c.y < m.y + 33.6:
                inside.append(c.name)
                break
    report.item("keep_out", not inside, f"{len(inside)} cells inside a replay buffer or its {halo_x} um halo" + (f" ({inside[0]})" if inside else ""))
    north = [p for p in design.pins.values() if p.net not in ("VDD", "VSS") and bit_of(p.name)[0].startswith(SLICE_NORTH)]
    west = [p.name for p in north if p.x is not None and p.x < (x0 + x1) / 2]
    report.item("top_links_east", north and not west, f"{len(north)} top-link pins, {len(west)} in the west half")


def slice_pin(pin_name, slices, width, pins):
    """Slice instance, its own pin name and that pin's x in the engine, for one engine port link."""
    base, bit = bit_of(pin_name)
    engine = engine_port(base, bit)
    instance = slices.get(f"u_slice{engine // 8}")
    local = f"{base}[{bit - (engine // 8) * 8 * PORT_WIDTHS[base]}]"
    if instance is None or local not in pins:
        return None
    lx = pins[local][0]
    return instance, local, instance.x + (width - lx if instance.orient == "FN" else lx)


def link_buffer_name(pin_name):
    return "link_buffer_" + pin_name.replace("[", "_").replace("]", "")


def check_top(design, sizes, setup, slice_lef, report):
    x0, y0, x1, y1 = design.die
    slices = {c.name: c for c in design.components.values() if c.master == "mre_slice"}
    want = {"u_slice0": "N", "u_slice1": "N", "u_slice2": "FN", "u_slice3": "FN"}
    wrong = [f"{name} {c.orient}" for name, c in slices.items() if want.get(name) != c.orient or c.status != "FIXED"]
    report.item("slice_orientation", sorted(slices) == sorted(want) and not wrong,
                "u_slice0 and u_slice1 R0, u_slice2 and u_slice3 MY" if not wrong else f"{wrong[0]}")
    if not slices:
        raise CheckError("no slices in the DEF")
    strip_height = int(setup["link_rows"]) * float(setup["row_height"])
    off_strip = [f"{name} at y = {c.y:.3f}" for name, c in sorted(slices.items()) if abs(c.y - (y0 + strip_height)) > 1e-3]
    report.item("slice_row", not off_strip, f"{len(slices)} slices on the link strip at y = {strip_height:.3f} um"
                + (f", not {off_strip[0]}" if off_strip else ""))
    width = sizes.get("mre_slice", (0, 0))[0]
    ordered = sorted(slices.values(), key=lambda c: c.x)
    channels = [round(right.x - (left.x + width), 3) for left, right in zip(ordered, ordered[1:])]
    report.item("channels", len(channels) == 3 and all(0 <= channel <= CHANNEL_LIMIT for channel in channels), f"channels {channels} um")
    pitches = [round(right.x - left.x, 3) for left, right in zip(ordered, ordered[1:])]
    on_grid = all(round(pitch * 1000) % 48 == 0 for pitch in pitches)
    report.item("slice_pitch", on_grid, f"pitch {pitches} um, a multiple of 0.048 um")
    pins = read_lef_pins(slice_lef, "mre_slice")
    links = {}
    off_track = []
    for pin in design.pins.values():
        if bit_of(pin.name)[0] not in SOUTH_PORTS:
            continue
        found = slice_pin(pin.name, slices, width, pins)
        if found is None or pin.x is None or abs(found[2] - pin.x) > 1e-3:
            off_track.append(pin.name)
        if found is not None:
            links[pin.name] = found
    report.item("pins_on_slice_tracks", not off_track, f"{len(off_track)} engine port pins off their slice pin's x"
                + (f" ({off_track[0]})" if off_track else ""))
    south = [p for p in design.pins.values() if bit_of(p.name)[0] in SOUTH_PORTS]
    off_edge = [p.name for p in south if p.y is None or abs(p.y - y0) > 0.5]
    report.item("south_pins", south and not off_edge, f"{len(south)} port-link pins on the south edge"
                + (f", not {off_edge[0]}" if off_edge else ""))
    north = [p for p in design.pins.values() if p.net not in ("VDD", "VSS") and not bit_of(p.name)[0] in SOUTH_PORTS]
    misplaced = [p.name for p in north if abs(p.y - y1) > 0.5]
    report.item("north_pins", not misplaced, f"{len(north)} pins on the north edge" + (f", not {misplaced[0]}" if misplaced else ""))
    memories = {c.name.replace("\\", ""): c for c in design.components.values() if c.master.startswith("fake")}
    report.item("memories", len(memories) == 5 and all(c.status == "FIXED" and c.orient in ("N", "FN") for c in memories.values()),
                f"{len(memories)} memories fixed, R0 or MY")
    check_link_strip(design, sizes, setup, ordered, width, south, links, report)


def check_link_strip(design, sizes, setup, ordered, width, south, links, report):
    x0, y0, x1, y1 = design.die
    row_height = float(setup["row_height"])
    link_rows = int(setup["link_rows"])
    strip_top = y0 + link_rows * row_height
    slice_west, slice_east = ordered[0].x, ordered[-1].x + width
    halo_x = float(setup["macro_halo_x"])

    # rows 1 to link_rows - 2, each across the slice row
    under = [(x, y, length) for x, y, length in design.rows
             if y < strip_top - 1e-6 and x < slice_east - 1e-6 and x + length > slice_west + 1e-6]
    levels = sorted(round((y - y0) / row_height, 3) for _, y, _ in under)
    short = [f"y = {y:.3f}" for x, y, length in under if x > slice_west + 1e-6 or x + length < slice_east - 1e-6]
    want = [float(level) for level in range(1, link_rows - 1)]
    report.item("strip_rows", levels == want and not short,
                f"{len(under)} rows under the slice row at row heights {format_levels(levels)}, {len(want)} wanted at 1 to {link_rows - 2}"
                + (f", one short of the slice row at {short[0]}" if short else ""))

    # one buffer for each port link, kept in place
    master = setup["link_buffer"]
    expected = {link_buffer_name(pin.name): pin for pin in south}
    buffers = {c.name: c for c in design.components.values() if c.name.startswith("link_buffer_")}
    missing = sorted(set(expected) - set(buffers))
    extra = sorted(set(buffers) - set(expected))
    wrong = sorted(f"{name} {c.master} {c.status}" for name, c in buffers.items() if c.master != master or c.status != "FIXED")
    report.item("link_buffers", bool(expected) and not missing and not extra and not wrong,
                f"{len(buffers)} fixed {master} link buffers for {len(expected)} port links"
                + (f", {len(missing)} missing ({missing[0]})" if missing else "")
                + (f", {len(extra)} on no port link ({extra[0]})" if extra else "")
                + (f", {len(wrong)} of another cell or not fixed ({wrong[0]})" if wrong else ""))

    # each under its slice pin, in a strip row
    # The strip's placement shifts a buffer by up to two of its widths when the nearest rows are taken, and
    # rounds it to a site.
    buffer_width = sizes.get(master, (0, 0))[0]
    reach = 2 * buffer_width + SITE_WIDTH / 2
    astray, worst = [], 0.0
    centres = {}
    for name, pin in expected.items():
        buffer = buffers.get(name)
        if buffer is None or buffer.x is None or pin.name not in links:
            continue
        centre = buffer.x + sizes.get(buffer.master, (0, 0))[0] / 2
        centres[pin.name] = centre
        level = (buffer.y - y0) / row_height
        in_row = abs(level - round(level)) < 1e-3 and 1 <= round(level) <= link_rows - 2
        distance = abs(centre - links[pin.name][2])
        worst = max(worst, distance)
        if not in_row or distance > reach:
            astray.append(f"{name} at ({buffer.x:.3f}, {buffer.y:.3f}), {distance:.3f} um from its pin")
    report.item("link_buffer_place", bool(centres) and not astray,
                f"{len(centres)} buffers in strip rows within {reach:.3f} um of their slice pin's x, worst {worst:.3f} um"
                + (f", {len(astray)} astray ({astray[0]})" if astray else ""))

    # port order along x within each slice, mirrored in the east pair
    spans = {}
    for pin_name, centre in centres.items():
        instance = links[pin_name][0]
        base, bit = bit_of(pin_name)
        key = (instance.name, engine_port(base, bit))
        low, high = spans.get(key, (centre, centre))
        spans[key] = (min(low, centre), max(high, centre))
    disorder = []
    for instance in ordered:
        ports = sorted((port, span) for (name, port), span in spans.items() if name == instance.name)
        for (port, this), (following_port, following) in zip(ports, ports[1:]):
            if instance.orient == "FN" and this[0] <= following[1] or instance.orient != "FN" and this[1] >= following[0]:
                disorder.append(f"{instance.name} ports {port} and {following_port}")
    report.item("link_buffer_order", bool(spans) and not disorder,
                f"buffers of {len(spans)} ports in port order within their slices" + (f", not {disorder[0]}" if disorder else ""))

    # port, buffer and slice pin, and nothing else on either net
    pin_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_of[(instance, pin)] = net
    wrong_nets = []
    for name, pin in sorted(expected.items()):
        if pin.name not in links:
            wrong_nets.append(f"{pin.name} has no slice pin")
            continue
        near, far = ("A", "Y") if pin.direction == "INPUT" else ("Y", "A")
        joined = sorted(design.nets.get(pin.net, []))
        if joined != sorted([("PIN", pin.name), (name, near)]):
            wrong_nets.append(f"{pin.name} joins {joined}")
            continue
        link_net = pin_of.get((name, far))
        joined = sorted(design.nets.get(link_net, []))
        if link_net is None or joined != sorted([(name, far), (links[pin.name][0].name, links[pin.name][1])]):
            wrong_nets.append(f"{name}/{far} on {link_net} joins {joined}")
    report.item("link_nets", bool(expected) and not wrong_nets,
                f"{len(expected) - len(wrong_nets)} of {len(expected)} port links run port to buffer to slice pin alone"
                + (f", not {wrong_nets[0]}" if wrong_nets else ""))

    # The strip holds its taps and the link buffers only. The link nets are kept from the repairs, so hold
    # buffers never stand on them, and any other cell here would crowd the link buffers' rows.
    west, east = slice_west - halo_x, slice_east + halo_x
    taps, kept, stray = 0, 0, []
    for c in design.components.values():
        if c.x is None or c.master == "mre_slice":
            continue
        cell_width, cell_height = sizes.get(c.master, (0, 0))
        if c.y >= strip_top - 1e-6 or c.y + cell_height <= y0 + 1e-6 or c.x >= east - 1e-6 or c.x + cell_width <= west + 1e-6:
            continue
        if TAP_MASTER.match(c.master):
            taps += 1
        elif c.name in expected:
            kept += 1
        else:
            stray.append(f"{c.name} {c.master}")
    report.item("strip_cells", not stray, f"{taps} taps, {kept} link buffers and {len(stray)} other cells in the link strip"
                + (f" ({stray[0]})" if stray else ""))


def format_levels(levels):
    if levels and levels == [float(level) for level in range(int(levels[0]), int(levels[0]) + len(levels))]:
        return f"{levels[0]:g} to {levels[-1]:g}"
    return ", ".join(f"{level:g}" for level in levels) or "none"


def check_settings(level, flow_dir, report):
    text = "".join(path.read_text() for path in sorted(Path(flow_dir).glob("*.tcl")))
    top = "M6" if level == "mre_slice" else "M7"
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", text)
    ok = bool(match) and match[1] == "M2" and match[2] == top
    report.item("routing_layers", ok, f"signal layers {match[1]}-{match[2]}" if match else "no set_routing_layers -signal in the flow")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["mre_slice", "mre_top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", required=True, help="the level's flow folder")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (a slice abstract at the top)")
    args = parser.parse_args()
    report = Report()
    try:
        sizes, classes = read_lef_sizes(kit_lefs() + args.lef)
        design = read_def(args.def_path)
        setup_path = Path(args.flow) / "setup.tcl"
        if not setup_path.is_file():
            raise CheckError(f"missing {setup_path}")
        setup = settings(setup_path)
        signal_pins = check_common(design, sizes, classes, args.level, report)
        if args.level == "mre_slice":
            check_edges(design, signal_pins, SLICE_NORTH + ("rst_n", "scan_", "test_mode", "clk"), report)
            check_slice(design, setup, report)
            check_bands(design, report, float(setup.get("band_offset", "nan")))
        else:
            if not args.lef:
                raise CheckError("the top's check needs the slice abstract (--lef)")
            check_top(design, sizes, setup, args.lef[0], report)
            strip_height = int(setup["link_rows"]) * float(setup["row_height"])
            check_bands(design, report, design.die[1] + strip_height + float(setup["band_offset"]))
        check_chains(design, args.level, report)
        check_settings(args.level, args.flow, report)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {args.level}: the check could not run: {error}")
        return 2
    print("\n".join(report.lines))
    print(f"{len(report.lines) - len(report.failures)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
