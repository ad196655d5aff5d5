#!/usr/bin/env python3
"""Power of a level by group, threshold and unit, from a sign-off power run.

Reads the run's instance table, its clock and register groups, the workload's
activity and the final netlist, and prints CSV rows: section, name, internal,
switching, leakage and total power in mW.
"""

import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = ("rdata_out", "rd_out")
MEMORIES = ("fakeregfile_", "fakeram_")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for fields in reader:
            if len(fields) != 6:
                fail(f"{path}: unparsed line {fields}")
            name, cell = fields[0], fields[1]
            rows[name] = (cell, [float(value) * 1e3 for value in fields[2:]])
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_groups(path):
    groups = collections.defaultdict(set)
    with open(path) as log:
        for line in log:
            match = re.match(r"GROUP (\w+) (\S+)$", line.strip())
            if match:
                groups[match.group(1)].add(match.group(2))
    if not groups["sequential"] or not groups["clock"]:
        fail(f"{path}: no register or clock groups")
    return groups


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as script:
        for line in script:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    """Instances with their cell and pin-to-net map, and each net's driver."""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in statement.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        name = name.strip().lstrip("\\")
        pins = {}
        for pin, net in connection.findall(ports):
            net = net.strip().lstrip("\\")
            if net:
                pins[pin] = net
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(MACRO_OUTPUTS) or (cell == "mre_slice" and is_slice_output(pin)):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not instances:
        fail(f"{path}: no instances")
    return instances, drivers, loads


SLICE_OUTPUTS = ("eg_valid", "eg_desc", "eg_seq", "eg_poison", "ack_ready", "ds_ready", "dec_valid", "dec_handle",
                 "rg_done", "rg_rdata", "scan_out", "order_room")


def is_slice_output(pin):
    return pin.startswith(SLICE_OUTPUTS)


def plain(name):
    return re.sub(r"\$.*$", "", name)


def slice_unit(name, cell):
    """Unit of a slice register, gate or memory by its name."""
    match = re.match(r"gen_port\[(\d+)\]\.u_port\.(.*)", name)
    if match:
        port, rest = match.groups()
        if rest.startswith("u_replay"):
            return f"port {port} replay buffer"
        if rest.startswith("gen_prefetch"):
            return f"port {port} prefetch buffer"
        return f"port {port} link state"
    if name.startswith("u_retire."):
        return "coalescer"
    if name.startswith("u_regs."):
        return "slice registers"
    if name.startswith("u_slice_in."):
        return "slice input"
    return None


def top_unit(name, cell):
    if cell == "mre_slice":
        return "slices"
    if name.startswith("link_buffer_") or name.startswith("scan_out_buffer_"):
        return "link strip"
    if name.startswith("u_retire.g_entry["):
        return "order FIFO"
    for prefix, unit in (("u_retire.", "top retirement"), ("u_ingress.", "ingress"), ("u_group_table.", "group table"),
                         ("u_issue.", "issue"), ("u_bank", "count banks"), ("u_reg_port.", "register port"),
                         ("u_reset_sync.", "reset synchronizers"), ("u_reg_reset_sync.", "reset synchronizers"),
                         ("slice_rst_n", "reset synchronizers")):
        if name.startswith(prefix):
            return unit
    return None


def threshold(cell):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("ASAP7_75t" + suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", choices=["mre_slice", "mre_top"], required=True)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power that sign-off adds to each instance of a macro")
    parser.add_argument("--gated", action="append", default=[], metavar="CELL=PIN,PIN",
                        help="memory clock pins to estimate a gate for; default every clock pin")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    power = report["checks"]["power"]
    if power["status"] != "pass":
        fail(f"{args.run}: power check did not pass")
    figures = {name: value["value"] for name, value in power["figures"].items()}
    rows = read_instances(f"{args.run}/power/instances.tsv")
    groups = read_groups(f"{args.run}/power/clocks.log")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    instances, drivers, loads = read_netlist(args.netlist)
    fixed = {}
    for item in args.macro_mw:
        cell, value = item.split("=")
        fixed[cell] = float(value)
    hardened = {}
    for note in power.get("notes", []):
        match = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            hardened[match.group(1)] = float(match.group(2))
    unit_of = slice_unit if args.level == "mre_slice" else top_unit
    gated_pins = {}
    for item in args.gated:
        cell, names = item.split("=")
        gated_pins[cell] = names.split(",")

    out = csv.writer(sys.stdout)
    out.writerow(["section", "name", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])

    def emit(section, table):
        for name, values in table.items():
            out.writerow([section, name] + [f"{value:.4f}" for value in values])

    # groups; a memory's added power and a hardened block's own run count as internal power
    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_vt = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    group_of = {}
    for name, (cell, values) in rows.items():
        if cell.startswith(PHYSICAL):
            group = "physical cells"
        elif cell.startswith(MEMORIES):
            group = "memories (Liberty)"
        elif cell in hardened:
            group = "hardened blocks"
        elif name in groups["clock"]:
            group = "clock network"
        elif name in groups["sequential"]:
            group = "registers"
        elif name.startswith("link_buffer_") or name.startswith("scan_out_buffer_"):
            group = "link buffers"
        else:
            group = "combinational"
        group_of[name] = group
        for index in range(4):
            by_group[group][index] += values[index]
        vt = threshold(cell)
        if vt:
            for index in range(4):
                by_vt[vt][index] += values[index]
        if cell in fixed:
            by_group["memories (added per instance)"][0] += fixed[cell]
            by_group["memories (added per instance)"][3] += fixed[cell]
        if cell in hardened:
            by_group["hardened blocks"][0] += hardened[cell]
            by_group["hardened blocks"][3] += hardened[cell]
    total = sum(values[3] for values in by_group.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"groups add up to {total:.2f} mW, sign-off gives {figures['power_mw']:.2f} mW")
    emit("group", by_group)
    emit("threshold", by_vt)

    # units; a register, gate or memory by its name, any other cell by the registers that its output reaches
    unit = {}
    for name, (cell, values) in rows.items():
        found = unit_of(plain(name), cell)
        if found:
            unit[name] = found
    cache = {}

    def reached(name, depth=0):
        if name in cache:
            return cache[name]
        cache[name] = collections.Counter()
        if depth > 60 or name not in instances:
            return cache[name]
        counter = collections.Counter()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if drivers.get(net, (None,))[0] != name:
                continue
            for load, load_pin in loads.get(net, []):
                if load in unit and group_of.get(load) != "combinational":
                    counter[unit[load]] += 1
                elif group_of.get(load) in ("combinational", "link buffers"):
                    counter.update(reached(load, depth + 1))
        cache[name] = counter
        return counter

    # SEC-DED: the cells between a replay buffer's read data and the port's registers, and those whose
    # output reaches nothing but the replay buffer's write data
    secded = {}
    if args.level == "mre_slice":
        for name, (cell, pins) in instances.items():
            match = re.match(r"gen_port\[(\d+)\]\.u_port\.u_replay\.u_macro$", name)
            if not match:
                continue
            port = match.group(1)
            front = [net for pin, net in pins.items() if pin.startswith("rdata_out")]
            while front:
                net = front.pop()
                for load, load_pin in loads.get(net, []):
                    if load in secded or group_of.get(load) != "combinational":
                        continue
                    secded[load] = f"port {port} SEC-DED"
                    front.extend(net for pin, net in instances[load][1].items() if drivers.get(net, (None,))[0] == load)
            for load_name in rows:
                if group_of[load_name] == "combinational" and load_name not in secded:
                    counter = reached(load_name)
                    if counter and set(counter) == {f"port {port} replay buffer"}:
                        secded[load_name] = f"port {port} SEC-DED"

    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in rows.items():
        if group_of[name] == "physical cells":
            continue
        if group_of[name] == "clock network" and name not in unit:
            found = "clock tree"
        elif name in unit:
            found = unit[name]
        else:
            counter = reached(name)
            found = secded.get(name) or (counter.most_common(1)[0][0] if counter else "unattributed")
        for index in range(4):
            by_unit[found][index] += values[index]
        if cell in fixed:
            by_unit[found][0] += fixed[cell]
            by_unit[found][3] += fixed[cell]
        if cell in hardened:
            by_unit[found][0] += hardened[cell]
            by_unit[found][3] += hardened[cell]
    emit("unit", dict(sorted(by_unit.items())))

    # clock gating: registers and memories behind a gate, and each gate's enable on the workload
    def clock_source(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 40:
            return None
        name, pin = driver
        cell = instances[name][0]
        if cell.startswith("ICG"):
            return name
        if cell.startswith(("BUF", "INV", "CKINV", "CKBUF", "HB")):
            source = instances[name][1].get("A")
            return clock_source(source, depth + 1) if source else None
        return None

    count = collections.Counter()
    behind = collections.Counter()
    for name, (cell, pins) in instances.items():
        clock_pins = [pin for pin in ("CLK", "rclk", "wclk", "clk") if pin in pins]
        if not clock_pins or cell.startswith("ICG") or cell == "mre_slice":
            continue
        kind = "memory clock pins" if cell.startswith(MEMORIES) else "registers"
        for pin in clock_pins:
            gate = clock_source(pins[pin])
            if gate:
                count[f"{kind} behind a gate"] += 1
                behind[gate] += 1
            else:
                count[f"{kind} on the free tree"] += 1
    for name in sorted(count):
        out.writerow(["gating", name, count[name], "", "", ""])
    for gate in sorted(behind):
        enable = activity.get(f"{gate}.ENA") or activity.get(f"{gate}/ENA")
        if enable is None:
            fail(f"no activity for {gate}.ENA")
        out.writerow(["gate", gate, behind[gate], f"{enable[1]:.4f}", "", ""])

    # memories: enable duty against a clock that toggles every cycle, and what a clock gated by each
    # enable would leave of the memory's Liberty internal power, whose clock pins take nearly all of it
    saving = 0.0
    for name, (cell, pins) in instances.items():
        if not cell.startswith(MEMORIES):
            continue
        duty = {}
        for pin in ("ren_in", "wen_in", "ce_in", "we_in"):
            if pin in pins:
                value = activity.get(f"{name}.{pin}")
                if value is None:
                    fail(f"no activity for {name}.{pin}")
                duty[pin] = value[1]
                out.writerow(["memory enable", f"{name}.{pin}", "", f"{value[1]:.4f}", "", ""])
        clocks = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}
        present = [clock for clock in clocks if clock in pins]
        if not present:
            fail(f"{name}: no clock pin")
        chosen = gated_pins.get(cell, present)
        # each clock pin takes an equal share of the memory's internal power
        share = rows[name][1][0] / len(present)
        cut = sum(share * (1.0 - duty[clocks[clock]]) for clock in present if clock in chosen)
        saving += cut
        out.writerow(["estimate", f"{name} {'+'.join(chosen)} gated", f"{cut:.4f}", "", "", ""])
    out.writerow(["estimate", "memory clocks gated, sum", f"{saving:.4f}", "", "", ""])


if __name__ == "__main__":
    main()
