#!/usr/bin/env python3
"""Four-state run of a netlist from power-up through its resets: no control output may be unknown once reset."""

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, read_netlists, simulate, simulation_files  # noqa: E402

# control outputs and the edge after the reset pin falls from which they read low (Bise-MRE interface, Resets).
# The slice figures are the engine's less the three edges between the engine's pin and the slice's rst_n.
LEVELS = {
    "mre_top": {
        "core": {"in_ready": 3, "fr_valid": 3, "eg_valid": 4, "ack_ready": 4},
        "register": {"reg_ack": 3},
        "egress_zero": 5,
        "qualified": {"fr_handle": ("fr_valid", 12)},
        "zero_when_idle": {},
        "rising": {"ack_ready": 6, "in_ready": 133},
    },
    "mre_slice": {
        "core": {"ds_ready": 1, "dec_valid": 1, "rg_done": 1, "eg_valid": 1, "ack_ready": 1},
        "register": {},
        "egress_zero": 2,
        "qualified": {},
        "zero_when_idle": {"rg_rdata": ("rg_done", 2)},
        "rising": {"ack_ready": None, "ds_ready": None},
    },
}
EGRESS = {"eg_desc": 57, "eg_seq": 8, "eg_poison": 1}


def read_trace(path):
    if not Path(path).is_file():
        raise CheckError(f"no trace written ({path})")
    samples = {"C": [], "R": []}
    events = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "E":
                core = int(words[words.index("C") + 1])
                register = int(words[words.index("R") + 1]) if "R" in words else None
                events.append((words[1], core, register))
            elif words[0] in samples:
                values = dict(word.split("=", 1) for word in words[2:])
                samples[words[0]].append((int(words[1]), values))
            else:
                raise ValueError(words[0])
        except (ValueError, KeyError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read '{line[:60]}'")
    if len(events) != 2:
        raise CheckError(f"{path}: {len(events)} reset events, expected the fall and the rise")
    return samples, events


def field(value, index, width):
    return value[len(value) - (index + 1) * width:len(value) - index * width]


def check(level, samples, events):
    rules = LEVELS[level]
    failures = []
    figures = []
    (_, fall_core, fall_register), (_, rise_core, rise_register) = events

    def unknown(name, edge, value, clock):
        failures.append(f"{name}={value[:40]} at {clock} edge {edge} after the reset fell")

    core = samples["C"]
    names = set(rules["core"]) | set(rules["qualified"]) | set(rules["zero_when_idle"]) | set(EGRESS)
    for domain, required in (("C", names), ("R", set(rules["register"]))):
        if any(not required <= set(values) for _, values in samples[domain]):
            raise CheckError(f"trace lacks one of {', '.join(sorted(required))}")
    needed = rise_core + max([edge for edge in rules["rising"].values() if edge] + [8])
    if not core or core[-1][0] < needed:
        raise CheckError(f"trace ends before clk edge {needed - rise_core} after the release")
    before = [values for edge, values in core if edge <= fall_core]
    if not before:
        raise CheckError("trace has no sample before the reset")
    bits = "".join(before[0][name] for name in rules["core"])
    figures.append(f"power-up: {sum(character not in '01' for character in bits)} of {len(bits)} control bits unknown "
                   f"at the first sample")

    for name, first in rules["core"].items():
        checked = 0
        for edge, values in core:
            if edge < fall_core + first:
                continue
            value = values[name]
            checked += 1
            if any(character not in "01" for character in value):
                unknown(name, edge - fall_core, value, "clk")
            elif edge <= rise_core and "1" in value:
                failures.append(f"{name}={value} in reset, clk edge {edge - fall_core} after rst_n fell")
        figures.append(f"{name}: {checked} cycles from clk edge {first} after rst_n fell")

    for name, (valid, width) in rules["qualified"].items():
        for edge, values in core:
            for index, flag in enumerate(reversed(values[valid])):
                part = field(values[name], index, width)
                if flag == "1" and any(character not in "01" for character in part):
                    failures.append(f"{name} link {index} unknown while {valid} is high, clk edge {edge - fall_core}")

    for name, (enable, first) in rules["zero_when_idle"].items():
        for edge, values in core:
            if edge >= fall_core + first and values[enable] == "0" and set(values[name]) != {"0"}:
                failures.append(f"{name}={values[name][:40]} while {enable} is low, clk edge {edge - fall_core}")
                break
        figures.append(f"{name}: 0 while {enable} is low, from clk edge {first} after rst_n fell")

    started = set()
    for edge, values in core:
        if edge < fall_core + rules["egress_zero"]:
            continue
        for port, flag in enumerate(reversed(values["eg_valid"])):
            if flag == "1":
                started.add(port)
            if port in started:
                continue
            for name, width in EGRESS.items():
                part = field(values[name], port, width)
                if set(part) != {"0"}:
                    failures.append(f"{name} of port {port} reads {part} before its first descriptor, "
                                    f"clk edge {edge - fall_core}")
    figures.append(f"egress data: 0 from clk edge {rules['egress_zero']} after rst_n fell")

    for name, first in rules["register"].items():
        checked = 0
        for edge, values in samples["R"]:
            if edge < fall_register + first:
                continue
            value = values[name]
            checked += 1
            if any(character not in "01" for character in value):
                unknown(name, edge - fall_register, value, "reg_clk")
            elif edge <= rise_register and value == "1":
                failures.append(f"{name} high in reset, reg_clk edge {edge - fall_register}")
        figures.append(f"{name}: {checked} cycles from reg_clk edge {first} after reg_rst_n fell")

    for name, documented in rules["rising"].items():
        risen = next((edge - rise_core for edge, values in core
                      if edge > rise_core and set(values[name]) == {"1"}), None)
        text = f"{name} high from clk edge {risen} after rst_n rose"
        if documented is not None:
            text += f" (documented {documented})"
        figures.append(text)
    return failures, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the level's first")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="command line, with {top}, {files} and {plusargs}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reset-cycles", type=int, default=48, help="clk cycles with the resets low")
    parser.add_argument("--run-cycles", type=int, default=160, help="clk cycles after the release")
    parser.add_argument("--timeout", type=int, default=600, help="seconds the simulation may take")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in the netlists")
        listing = simulation_files(modules, args.netlist, args.kit, args.macro, args.testbench, folder)
        trace = folder / "trace.txt"
        trace.unlink(missing_ok=True)
        plusargs = [f"+trace={trace.resolve()}", f"+reset_cycles={args.reset_cycles}", f"+run_cycles={args.run_cycles}"]
        start = time.monotonic()
        seconds = simulate(args.simulator, f"{args.top}_netlist_tb", listing, plusargs, folder / "simulation.log",
                           args.timeout)
        samples, events = read_trace(trace)
        failures, figures = check(args.top, samples, events)
        print(f"{args.top}: resets low for {args.reset_cycles} clk cycles, {args.run_cycles} cycles after, "
              f"simulated in {seconds:.0f} s ({time.monotonic() - start:.0f} s with the checks)")
        for line in figures:
            print(f"  {line}")
        if failures:
            shown = failures[:12] + ([f"... {len(failures) - 12} more"] if len(failures) > 12 else [])
            raise CheckError("\n  ".join([f"{len(failures)} faults:"] + shown))
    except CheckError as error:
        print(f"FAIL {args.top}: {error}")
        return 1
    print(f"PASS {args.top}: no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
