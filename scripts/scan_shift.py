#!/usr/bin/env python3
"""Scan shift simulation of a routed or placed netlist, with each chain traced from the netlist itself."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
TIE_LOW = re.compile(r"^TIELOx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
# a lock-up latch, open while its clock is low, passes a chain's bit on within the shift cycle
LATCH = re.compile(r"^DLLx\w+_ASAP7_75t_\w+$")
THRESHOLD = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
KIT_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")


class CheckError(Exception):
    pass


# structural verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)


def tokens(text, path):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}: cannot read text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value))
    if position != len(text):
        raise CheckError(f"{path}: cannot read text at offset {position}")
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text, path)
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise CheckError(f"{self.path}: text ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{value}' (token {self.index})")
        self.index += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise CheckError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else (None, None)
                while True:
                    name = self.take()
                    module.widths[name] = width
                    if word != "wire":
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        word = self.take()
        if "'" in word:
            size, value = word.split("'")
            digits = value.lstrip("sS")[1:].replace("_", "")
            if digits.isdigit() and value.lstrip("sS")[0] in "bB":
                return [f"1'b{bit}" for bit in digits.zfill(int(size or len(digits)))]
            raise CheckError(f"{self.path}: constant {word} is not read")
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)


def read_netlists(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"netlist {path} not found")
        for name, module in Parser(path.read_text(), path).modules().items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    return modules


# flat view: cells with their pins, nets with their loads

class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.top = modules[top]
        self.cells = []
        self.loads = {}
        self.flatten(modules, self.top, "", {})
        self.drivers = {}
        for index, (cell, _, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                if not output_pin(cell, pin):
                    self.loads.setdefault(net, []).append((index, pin))
                else:
                    self.drivers[net] = index

    def flatten(self, modules, module, prefix, port_nets):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return port_nets.get(bit, prefix + bit)

        for left, right in module.aliases:
            self.cells.append(("assign", prefix + f"assign_{left}", {"A": net(right), "Y": net(left)}))
        for cell, name, connections in module.instances:
            if cell in modules:
                child = modules[cell]
                mapping = {}
                for pin, bits in connections.items():
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise CheckError(f"{prefix}{name}.{pin}: {len(bits)} bits for a {len(port_bits)}-bit port")
                    for port_bit, bit in zip(port_bits, bits):
                        mapping[port_bit] = net(bit)
                self.flatten(modules, child, prefix + name + "/", mapping)
                continue
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net(bit)
            self.cells.append((cell, prefix + name, pins))


def output_pin(cell, pin):
    if SCAN_FLOP.match(cell):
        return pin in ("QN", "Q")
    if TIE_LOW.match(cell):
        return pin == "L"
    if LATCH.match(cell):
        return pin == "Q"
    return pin == "Y" and (cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell))


# chains

def follow(design, net, outputs):
    """Scan inputs and scan outputs reached from a net through buffers, inverters and lock-up latches, with the
    inversions and the latches on the way."""
    reached = []
    stack = [(net, 0, ())]
    seen = set()
    while stack:
        current, inversions, latches = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            reached.append(("port", current, inversions, latches))
        for index, pin in design.loads.get(current, []):
            cell, name, pins = design.cells[index]
            if SCAN_FLOP.match(cell) and pin == "SI":
                reached.append(("flop", index, inversions, latches))
            elif (BUFFER.match(cell) or cell == "assign") and pin == "A":
                stack.append((pins["Y"], inversions, latches))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((pins["Y"], inversions + 1, latches))
            elif LATCH.match(cell) and pin == "D" and "Q" in pins:
                stack.append((pins["Q"], inversions, latches + (name,)))
    return reached


def trace_chains(design):
    scan_in = design.top.bits("scan_in")
    outputs = set(design.top.bits("scan_out"))
    count = len(scan_in)
    if "scan_in" not in design.top.directions or "scan_out" not in design.top.directions or len(outputs) != count \
            or any(f"scan_in[{chain}]" not in scan_in or f"scan_out[{chain}]" not in outputs for chain in range(count)):
        raise CheckError(f"{design.top.name} has no matching scan_in and scan_out buses")
    chains = []
    on_chain = set()
    for chain in range(count):
        net = f"scan_in[{chain}]"
        flops = []
        inverters = 0
        inverting_flops = 0
        latches = []
        while True:
            reached = follow(design, net, outputs)
            if len(reached) != 1:
                where = f"after {len(flops)} flops" + (f" ({design.cells[flops[-1]][1]})" if flops else "")
                what = "ends" if not reached else f"forks into {len(reached)} branches"
                raise CheckError(f"chain {chain} {what} {where}")
            kind, target, stages, passed = reached[0]
            inverters += stages
            latches.extend(passed)
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends at {target}")
                break
            if target in on_chain:
                raise CheckError(f"chain {chain} reaches {design.cells[target][1]} a second time")
            on_chain.add(target)
            flops.append(target)
            cell, name, pins = design.cells[target]
            inverting_flops += "QN" in pins
            net = pins.get("QN", pins.get("Q"))
            if net is None:
                raise CheckError(f"chain {chain} stops at {name}, whose output is open")
        segments = {}
        for index in flops:
            owner = design.cells[index][1].split("/", 1)[0] if "/" in design.cells[index][1] else design.top.name
            segments[owner] = segments.get(owner, 0) + 1
        chains.append({"chain": chain, "length": len(flops), "inverting": (inverters + inverting_flops) % 2 == 1,
                       "inverters": inverters, "latches": latches, "segments": segments,
                       "flops": [design.cells[index][1] for index in flops]})
    scan_flops = [index for index, cell in enumerate(design.cells) if SCAN_FLOP.match(cell[0])]
    off_chain = [index for index in scan_flops if index not in on_chain]
    spares = [index for index in off_chain if tied_off(design, index)]
    off_chain = [design.cells[index][1] for index in off_chain if index not in spares]
    return chains, len(scan_flops), off_chain, len(spares)


# a spare flip-flop: every input on a tie-low cell's net, and its output open
def tied_off(design, index):
    cell, _, pins = design.cells[index]
    for pin in ("CLK", "D", "SE", "SI"):
        driver = design.drivers.get(pins.get(pin))
        if driver is None or not TIE_LOW.match(design.cells[driver][0]):
            return False
    return not any(design.loads.get(net) for pin, net in pins.items() if output_pin(cell, pin))


# cell models: the kit's RVT models read in place, and a module for each other threshold that instantiates them

MODULE_HEADER = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def kit_ports(kit):
    ports = {}
    for name in KIT_FILES:
        path = Path(kit) / name
        if not path.is_file():
            raise CheckError(f"cell models {path} not found")
        for match in MODULE_HEADER.finditer(path.read_text()):
            directions = {}
            for declaration in DECLARATION.finditer(match[3]):
                for port in declaration[2].split(","):
                    directions[port.strip()] = declaration[1]
            ports[match[1]] = [(port.strip(), directions.get(port.strip(), "input"))
                               for port in (match[2] or "").split(",") if port.strip()]
    return ports


def threshold_models(cells, ports, path):
    lines = []
    for cell in sorted(cells):
        match = THRESHOLD.match(cell)
        if not match:
            continue
        base = match[1] + "R"
        if base not in ports:
            raise CheckError(f"no kit model {base} for {cell}")
        names = [port for port, _ in ports[base]]
        lines.append(f"module {cell} ({', '.join(names)});")
        for port, direction in ports[base]:
            lines.append(f"  {direction} {port};")
        lines.append(f"  {base} model ({', '.join(f'.{port}({port})' for port in names)});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def simulation_files(modules, netlists, kit, macros, testbench, folder):
    ports = kit_ports(kit)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    missing = sorted(cell for cell in used - set(modules) if not THRESHOLD.match(cell) and cell not in ports
                     and not any(Path(macro).stem == cell for macro in macros))
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:5])}")
    wrappers = folder / "threshold_cells.v"
    threshold_models(used, ports, wrappers)
    files = [Path(kit) / name for name in KIT_FILES] + [wrappers] + [Path(macro) for macro in macros]
    files += [Path(netlist) for netlist in netlists] + [Path(testbench)]
    listing = folder / "files.f"
    listing.write_text("".join(f"{path.resolve()}\n" for path in files))
    return listing


def simulate(command, top, listing, plusargs, log, timeout):
    words = []
    for word in shlex.split(command):
        if word == "{plusargs}":
            words.extend(plusargs)
        else:
            words.append(word.replace("{top}", top).replace("{files}", str(listing)))
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {timeout} s (log {log})")
    except OSError as error:
        raise CheckError(f"simulator did not start: {error}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-8:]
        raise CheckError(f"simulation exited with {result.returncode} (log {log})\n  " + "\n  ".join(tail))
    return seconds


# stimulus and response

def streams(chains, longest, seed):
    """One bit stream a chain: a lone one, then a pseudo-random run longer than the chain, then zeros to flush."""
    generator = random.Random(seed)
    data = []
    for chain in chains:
        marker = [0] * 8 + [1] + [0] * 8 + [1, 1, 0, 1]
        noise = [generator.getrandbits(1) for _ in range(chain["length"] + 64)]
        data.append(marker + noise)
    cycles = max(len(bits) for bits in data) + longest + 4
    return [bits + [0] * (cycles - len(bits)) for bits in data], cycles


def compare(chains, data, response):
    failures = []
    for chain, bits in zip(chains, data):
        position = -1 - chain["chain"]
        length = chain["length"]
        wrong = unknown = 0
        first = None
        for cycle in range(length, len(response)):
            seen = response[cycle][position]
            expected = bits[cycle - length] ^ chain["inverting"]
            if seen not in "01":
                unknown += 1
            elif int(seen) != expected:
                wrong += 1
            else:
                continue
            if first is None:
                first = f"cycle {cycle}: {seen} for {expected}"
        chain["compared"] = len(response) - length
        chain["wrong"] = wrong
        chain["unknown"] = unknown
        if wrong or unknown:
            failures.append(f"chain {chain['chain']}: {wrong} wrong and {unknown} unknown bits, first at {first}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module of the level, mre_slice or mre_top")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the level's first")
    parser.add_argument("--kit", help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--testbench", help="testbench of the level")
    parser.add_argument("--simulator", help="command line, with {top}, {files} and {plusargs}")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds the simulation may take")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        start = time.monotonic()
        modules = read_netlists(args.netlist)
        design = Design(modules, args.top)
        chains, flop_count, off_chain, spares = trace_chains(design)
        print(f"{args.top}: {len(design.cells)} cells, {flop_count} scan flip-flops, "
              f"{len(chains)} chains traced in {time.monotonic() - start:.1f} s")
        if spares:
            print(f"  {spares} spare flip-flops, every input tied low and the output open, stand outside the chains")
        for chain in chains:
            parts = ", ".join(f"{owner} {count}" for owner, count in chain["segments"].items())
            polarity = "inverting" if chain["inverting"] else "non-inverting"
            latches = f", lock-up latch {', '.join(chain['latches'])}" if chain["latches"] else ""
            print(f"  chain {chain['chain']:2d}: {chain['length']:5d} flops, {chain['inverters']} inverters, {polarity} "
                  f"({parts}){latches}")
        if off_chain:
            raise CheckError(f"{len(off_chain)} scan flip-flops are on no chain, first {off_chain[0]}")
        if args.trace_only:
            return 0
        if not (args.kit and args.testbench and args.simulator):
            raise CheckError("--kit, --testbench and --simulator are needed to simulate")

        data, cycles = streams(chains, max(chain["length"] for chain in chains), args.seed)
        stimulus = folder / "stimulus.txt"
        response_file = folder / "response.txt"
        stimulus.write_text("".join("".join(str(bits[cycle]) for bits in reversed(data)) + "\n"
                                    for cycle in range(cycles)))
        response_file.unlink(missing_ok=True)
        listing = simulation_files(modules, args.netlist, args.kit, args.macro, args.testbench, folder)
        plusargs = [f"+stimulus={stimulus.resolve()}", f"+response={response_file.resolve()}", f"+cycles={cycles}"]
        seconds = simulate(args.simulator, f"{args.top}_netlist_tb", listing, plusargs, folder / "simulation.log",
                           args.timeout)

        if not response_file.is_file():
            raise CheckError(f"no response written (log {folder / 'simulation.log'})")
        response = response_file.read_text().split()
        if len(response) != cycles or any(len(line) != len(chains) for line in response):
            raise CheckError(f"response has {len(response)} lines for {cycles} cycles, or lines of the wrong width")
        failures = compare(chains, data, response)
        print(f"{cycles} shift cycles simulated in {seconds:.0f} s")
        for chain in chains:
            verdict = "pass" if not (chain["wrong"] or chain["unknown"]) else "FAIL"
            print(f"  chain {chain['chain']:2d}: {verdict}, {chain['compared']} bits compared")
        if failures:
            raise CheckError("\n  ".join(["scan shift failed:"] + failures))
    except CheckError as error:
        print(f"FAIL {args.top}: {error}")
        return 1
    print(f"PASS {args.top}: {len(chains)} chains shift end to end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
