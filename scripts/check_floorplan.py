#!/usr/bin/env python3
"""Holds a placed slice or engine, and the flow's settings, to the floorplan and scan targets."""

import argparse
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


def check_bands(design, report, offset=None):
    x0, y0, x1, y1 = design.die
    height = BAND_TRACKS * M6_PITCH
    period = BAND_PERIOD_TRACKS * M6_PITCH
    bands = sorted(rect for kind, rect in design.blockages if kind == "M6")
    full_width = [rect for rect in bands if rect[0] <= x0 + 1e-3 and rect[2] >= x1 - 1e-3]
    report.item("bands_width", bands and len(full_width) == len(bands), f"{len(full_width)} of {len(bands)} M6 bands span the die")
    if not bands:
        report.item("bands", False, "no M6 band blockages")
        return []
    start = bands[0][1] if offset is None else offset
    expected = []
    y = start
    while y < y1 - 1e-6:
        expected.append((round(y, 3), round(min(y + height, y1), 3)))
        y += period
    found = [(round(rect[1], 3), round(rect[3], 3)) for rect in bands]
    report.item("bands", found == expected, f"{len(found)} bands of {height:.3f} um every {period:.3f} um from y = {start:.3f}"
                + ("" if found == expected else f", expected {len(expected)}"))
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


def check_top(design, sizes, slice_lef, report):
    x0, y0, x1, y1 = design.die
    slices = {c.name: c for c in design.components.values() if c.master == "mre_slice"}
    want = {"u_slice0": "N", "u_slice1": "N", "u_slice2": "FN", "u_slice3": "FN"}
    wrong = [f"{name} {c.orient}" for name, c in slices.items() if want.get(name) != c.orient or c.status != "FIXED"]
    report.item("slice_orientation", sorted(slices) == sorted(want) and not wrong,
                "u_slice0 and u_slice1 R0, u_slice2 and u_slice3 MY" if not wrong else f"{wrong[0]}")
    flush = [name for name, c in slices.items() if abs(c.y - y0) > 1e-3]
    report.item("slice_row", not flush, f"{len(slices)} slices flush with the south edge" + (f", not {flush[0]}" if flush else ""))
    width = sizes.get("mre_slice", (0, 0))[0]
    ordered = sorted(slices.values(), key=lambda c: c.x)
    channels = [round(right.x - (left.x + width), 3) for left, right in zip(ordered, ordered[1:])]
    report.item("channels", len(channels) == 3 and all(0 <= channel <= CHANNEL_LIMIT for channel in channels), f"channels {channels} um")
    pitches = [round(right.x - left.x, 3) for left, right in zip(ordered, ordered[1:])]
    on_grid = all(round(pitch * 1000) % 48 == 0 for pitch in pitches)
    report.item("slice_pitch", on_grid, f"pitch {pitches} um, a multiple of 0.048 um")
    pins = read_lef_pins(slice_lef, "mre_slice")
    off_track = []
    for pin in design.pins.values():
        base, bit = bit_of(pin.name)
        if base not in SOUTH_PORTS:
            continue
        engine = engine_port(base, bit)
        instance = slices.get(f"u_slice{engine // 8}")
        local = f"{base}[{bit - (engine // 8) * 8 * PORT_WIDTHS[base]}]"
        if instance is None or local not in pins:
            off_track.append(pin.name)
            continue
        lx = pins[local][0]
        x = instance.x + (width - lx if instance.orient == "FN" else lx)
        if abs(x - pin.x) > 1e-3:
            off_track.append(pin.name)
    report.item("pins_on_slice_tracks", not off_track, f"{len(off_track)} engine port pins off their slice pin's x"
                + (f" ({off_track[0]})" if off_track else ""))
    north = [p for p in design.pins.values() if p.net not in ("VDD", "VSS") and not bit_of(p.name)[0] in SOUTH_PORTS]
    misplaced = [p.name for p in north if abs(p.y - y1) > 0.5]
    report.item("north_pins", not misplaced, f"{len(north)} pins on the north edge" + (f", not {misplaced[0]}" if misplaced else ""))
    memories = {c.name.replace("\\", ""): c for c in design.components.values() if c.master.startswith("fake")}
    report.item("memories", len(memories) == 5 and all(c.status == "FIXED" and c.orient in ("N", "FN") for c in memories.values()),
                f"{len(memories)} memories fixed, R0 or MY")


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
            check_top(design, sizes, args.lef[0], report)
            check_bands(design, report)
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
