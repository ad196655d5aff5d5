#!/usr/bin/env python3
"""Faults that the port link check must catch, planted in copies of its inputs."""

import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_port_links.py"


def run(def_file, lef, netlist):
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(def_file), "--lef", str(lef), "--netlist", str(netlist)],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()[-1:]


def main():
    if len(sys.argv) != 5:
        print("usage: check_port_links_faults.py DEF LEF NETLIST FOLDER")
        return 2
    def_file, lef, netlist, folder = (Path(argument) for argument in sys.argv[1:])
    folder.mkdir(parents=True, exist_ok=True)
    def_text = def_file.read_text()
    netlist_text = netlist.read_text()

    # a link pin moved off its slice pin's track
    moved = folder / "moved_pin.def"
    text, count = re.subn(r"(- eg_desc\[3\] \+ NET eg_desc\[3\].*?\+ FIXED \( )(\d+)", lambda m: m[1] + str(int(m[2]) + 480),
                          def_text, count=1, flags=re.S)
    moved.write_text(text)

    # a link net that also meets a cell of the engine
    shared = folder / "shared_net.def"
    text2, count2 = re.subn(r"(- eg_ready\[5\] \( PIN eg_ready\[5\] \) \( \S+ eg_ready\[5\] \))", r"\1 ( input_buffer1 A )", def_text, count=1)
    shared.write_text(text2)

    # an input of the slice that meets logic beside its buffer
    loaded = folder / "loaded_input.v"
    text3, count3 = re.subn(r"(\.A\(ack_valid\[2\]\))", r"\1,\n    .B(ack_valid[2])", netlist_text, count=1)
    loaded.write_text(text3)

    # a truncated DEF
    short = folder / "short.def"
    short.write_text(def_text[: def_text.index("NETS ")])

    if min(count, count2, count3) == 0:
        print("FAIL  the faults could not be planted")
        return 2

    cases = [
        ("clean inputs", (def_file, lef, netlist), 0),
        ("moved pin", (moved, lef, netlist), 1),
        ("shared net", (shared, lef, netlist), 1),
        ("loaded input", (def_file, lef, loaded), 1),
        ("truncated DEF", (short, lef, netlist), 2),
        ("missing LEF", (def_file, folder / "none.lef", netlist), 2),
    ]
    failed = 0
    for name, inputs, expected in cases:
        status, last = run(*inputs)
        ok = status == expected
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}  {name}: exit {status}, expected {expected}: {' '.join(last)}")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
