#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

PIN_COLUMNS = ["wires", "instance", "pin", "direction", "mean_early_ps", "mean_late_ps", "period_ps",
               "arrival_late_ps", "arrival_early_ps", "required_late_ps", "required_early_ps"]
GROUPS = ["south_input", "south_output", "north_input", "north_output"]


class Unreadable(Exception):
    pass


def read_budgets(path):
    budgets = {}
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set slice_budget\((\w+)\)\s+(-?[\d.]+)", text)
        if match:
            budgets[match[1]] = float(match[2])
            continue
        match = re.fullmatch(r"set slice_ports\((\w+)\)\s+\{([\w\s]*)\}", text)
        if match:
            ports[match[1]] = match[2].split()
            continue
        raise Unreadable(f"{path}:{number}: unparsed line '{text}'")
    for name in GROUPS + ["hold"]:
        if name not in budgets:
            raise Unreadable(f"{path}: no budget for {name}")
    for name in GROUPS:
        if name not in ports:
            raise Unreadable(f"{path}: no port list for {name}")
    group_of = {}
    for group, names in ports.items():
        for name in names:
            if name in group_of:
                raise Unreadable(f"{path}: port {name} is in both {group_of[name]} and {group}")
            group_of[name] = group
    return budgets, group_of


def read_uncertainty(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+\[get_clocks clk\]", line.strip())
        if match:
            found[match[1]] = float(match[2])
    for side in ("setup", "hold"):
        if side not in found:
            raise Unreadable(f"{path}: no {side} uncertainty on clk")
    return found


def number(text, where):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def read_pins(path):
    if not path.is_file():
        raise Unreadable(f"missing file {path}")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != PIN_COLUMNS:
            raise Unreadable(f"{path}: unexpected header {header}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != len(PIN_COLUMNS):
                raise Unreadable(f"{where}: {len(row)} fields, not {len(PIN_COLUMNS)}")
            record = dict(zip(PIN_COLUMNS, row))
            if record["direction"] not in ("input", "output") or not record["instance"] or not record["pin"]:
                raise Unreadable(f"{where}: unreadable pin '{','.join(row)}'")
            for column in PIN_COLUMNS[4:]:
                record[column] = number(record[column], where)
            if None in (record["mean_early_ps"], record["mean_late_ps"], record["period_ps"]):
                raise Unreadable(f"{where}: no clock reference")
            rows.append(record)
    if not rows:
        raise Unreadable(f"{path}: no pins")
    return rows


def corner_of(path):
    match = re.search(r"_(slow|fast)$", path.parent.name)
    return match[1] if match else path.parent.name


def figure(record, check, uncertainty):
    early = record["mean_early_ps"]
    late = record["mean_late_ps"]
    if check == "setup":
        if record["direction"] == "input":
            arrival = record["arrival_late_ps"]
            return None if arrival is None else arrival - late
        required = record["required_late_ps"]
        return None if required is None else early + record["period_ps"] - uncertainty["setup"] - required
    if record["direction"] == "input":
        arrival = record["arrival_early_ps"]
        return None if arrival is None else arrival - early
    required = record["required_early_ps"]
    return None if required is None else late + uncertainty["hold"] - required


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", type=Path, required=True)
    parser.add_argument("--slice-sdc", type=Path, required=True)
    parser.add_argument("--setup", type=Path, required=True, help="pins.csv of the slow corner")
    parser.add_argument("--hold", type=Path, nargs="+", required=True, help="pins.csv of each hold corner")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--source", default="", help="the run and commit that the figures come from")
    args = parser.parse_args()

    try:
        budgets, group_of = read_budgets(args.budgets)
        uncertainty = read_uncertainty(args.slice_sdc)
        runs = [("setup", corner_of(args.setup), read_pins(args.setup))]
        runs += [("hold", corner_of(path), read_pins(path)) for path in args.hold]
    except (Unreadable, OSError) as error:
        print(f"FAIL  budget record: the record could not be made: {error}")
        return 2

    wires = {record["wires"] for _, _, rows in runs for record in rows}
    if len(wires) != 1:
        print(f"FAIL  budget record: the runs mix wires {sorted(wires)}")
        return 2
    wires = wires.pop()

    # each pin against its group's budget
    results = []
    ungrouped = set()
    for check, corner, rows in runs:
        for record in rows:
            port = bus_name(record["pin"])
            group = group_of.get(port)
            if group is None:
                ungrouped.add(port)
                continue
            if group not in GROUPS:
                continue
            budget = budgets[group] if check == "setup" else budgets["hold"]
            value = figure(record, check, uncertainty)
            if value is None:
                margin = None
                status = "untimed"
            else:
                margin = budget - value if check == "setup" else value - budget
                status = "met" if margin >= 0 else "over"
            results.append(dict(instance=record["instance"], pin=record["pin"], port=port, group=group,
                                direction=record["direction"], check=check, corner=corner,
                                budget=budget, figure=value, margin=margin, status=status))
    if ungrouped:
        print(f"FAIL  budget record: pins in no port group of {args.budgets}: {' '.join(sorted(ungrouped))}")
        return 2

    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with args.csv.open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["wires", "instance", "pin", "port", "group", "direction", "check", "corner",
                         "budget_ps", "figure_ps", "margin_ps", "status"])
        for result in results:
            writer.writerow([wires, result["instance"], result["pin"], result["port"], result["group"],
                             result["direction"], result["check"], result["corner"], f"{result['budget']:.1f}",
                             "" if result["figure"] is None else f"{result['figure']:.1f}",
                             "" if result["margin"] is None else f"{result['margin']:.1f}", result["status"]])

    # worst bit of each port, by instance and check; hold takes the worse corner
    worst = {}
    bits = defaultdict(set)
    over = defaultdict(set)
    for result in results:
        key = (result["group"], result["port"], result["check"], result["instance"])
        bits[key].add(result["pin"])
        if result["status"] == "over":
            over[key].add(result["pin"])
        if result["margin"] is None:
            continue
        if key not in worst or result["margin"] < worst[key]["margin"]:
            worst[key] = result
    instances = sorted({result["instance"] for result in results})
    ports = sorted({key[:3] for key in bits}, key=lambda key: (GROUPS.index(key[0]), key[1], key[2] != "setup"))

    lines = []
    if args.source:
        lines += [f"Written by scripts/budget_record.py from {args.source}.", ""]
    if wires != "extracted":
        lines += ["Engine wires estimated from placement, with no engine clock tree: for development, never a result.", ""]
    hold_corners = " and ".join(corner for _, corner, _ in runs[1:])
    lines += [f"Slice port budgets against flat timing with {wires} wires, setup at the slow corner and hold at {hold_corners}.",
              "Figures and margins are in ps, for the worst bit of each port.",
              "",
              "An input's figure is the time after the mean clock arrival at the slice's registers by which its data is at",
              "the pin. An output's figure is the time that the outside needs after the pin before the next mean arrival, less",
              f"the slice's own uncertainty ({uncertainty['setup']:.0f} ps setup, {uncertainty['hold']:.0f} ps hold). "
              "As the timer treats the reference register of the slice's",
              "constraints, the late side of an input and the early side of an output count from the mean late arrival, and",
              "the other two from the mean early arrival. A setup figure must not exceed its budget, and a hold figure must",
              "not fall below it.",
              ""]
    header = f"{'port':<16} {'group':<13} {'check':<6} {'budget':>7}"
    for instance in instances:
        header += f"  {instance + ' figure/margin':>26}"
    lines += [header, "-" * len(header)]
    for group, port, check in ports:
        width = len(bits[(group, port, check, instances[0])]) if (group, port, check, instances[0]) in bits else 0
        name = port if width <= 1 else f"{port}[{width - 1}:0]"
        budget = budgets[group] if check == "setup" else budgets["hold"]
        line = f"{name:<16} {group:<13} {check:<6} {budget:>7.0f}"
        for instance in instances:
            result = worst.get((group, port, check, instance))
            if result is None:
                cell = "untimed"
            else:
                cell = f"{result['figure']:.1f} / {result['margin']:+.1f}"
                if over[(group, port, check, instance)]:
                    cell += f" ({len(over[(group, port, check, instance)])} over)"
            line += f"  {cell:>26}"
        lines.append(line)

    missed = [result for result in results if result["status"] == "over"]
    untimed = [result for result in results if result["status"] == "untimed"]
    lines += ["", f"Pins over budget, by check and corner: {len(missed)}"]
    for result in sorted(missed, key=lambda result: result["margin"]):
        lines.append(f"  {result['instance']}/{result['pin']:<20} {result['check']:<5} {result['corner']:<4} "
                     f"budget {result['budget']:.0f} figure {result['figure']:.1f} margin {result['margin']:+.1f}")
    lines += ["", f"Pins without a timed path: {len(untimed)}"]
    for result in untimed:
        lines.append(f"  {result['instance']}/{result['pin']} {result['check']} {result['corner']}")
    args.out.write_text("\n".join(lines) + "\n")

    print(f"budget record: {len(results)} pin checks, {len(missed)} over budget, {len(untimed)} untimed ({wires} wires), "
          f"{args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
