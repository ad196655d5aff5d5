#!/usr/bin/env python3
"""Plants one fault at a time in a copy of a placed slice DEF and expects the floorplan check to fail on it."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"


def turn_macro(text):
    return re.sub(r"(gen_port\\\[0\\\]\.u_port\.u_replay\.u_macro fakeregfile_128x64 \+ FIXED \( \d+ \d+ \)) N ;", r"\1 FN ;", text, count=1)


def pin_to_m4(text):
    return re.sub(r"(- eg_valid\[3\] \+ NET eg_valid\[3\][^;]*?\+ LAYER) M5", r"\1 M4", text, count=1, flags=re.S)


def pin_to_north(text):
    die_top = re.search(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text)[1]
    return re.sub(r"(- ack_seq\[0\] \+ NET ack_seq\[0\][^;]*?\+ (?:PLACED|FIXED) \( \d+ )\d+( \))", rf"\g<1>{die_top}\2", text, count=1, flags=re.S)


def drop_band(text):
    bands = re.findall(r"    - LAYER M6 RECT \( \d+ \d+ \) \( \d+ \d+ \) ;\n", text)
    return text.replace(bands[3], "", 1).replace(f"BLOCKAGES {text.count('    - LAYER')} ;", f"BLOCKAGES {text.count('    - LAYER') - 1} ;")


def break_chain(text):
    return re.sub(r"\( (\S+) SI \)", "", text, count=1)


def plain_flop(text):
    return re.sub(r"(\$_S?DFF\S* )SDFHx\d_ASAP7_75t_\w+", r"\1DFFHQNx1_ASAP7_75t_R", text, count=1)


def turn_slice(text):
    return re.sub(r"(- u_slice2 mre_slice \+ FIXED \( \d+ \d+ \)) FN ;", r"\1 N ;", text, count=1)


def pin_off_track(text):
    return re.sub(r"(- eg_desc\[100\] \+ NET eg_desc\[100\][^;]*?\+ (?:PLACED|FIXED) \( )(\d+)", lambda m: f"{m[1]}{int(m[2]) + 48}", text,
                  count=1, flags=re.S)


def widen_channel(text):
    return re.sub(r"(- u_slice3 mre_slice \+ FIXED \( )(\d+)", lambda m: f"{m[1]}{int(m[2]) + 9600}", text, count=1)


def slice_on_edge(text):
    return re.sub(r"(- u_slice1 mre_slice \+ FIXED \( \d+ )\d+", r"\g<1>0", text, count=1)


def move_buffer(text):
    return re.sub(r"(- link_buffer_eg_desc_100 \S+ \+ FIXED \( )(\d+)", lambda m: f"{m[1]}{int(m[2]) + 5000}", text, count=1)


def swap_buffers(text):
    places = {}
    for name in ("link_buffer_eg_valid_0", "link_buffer_eg_valid_1"):
        found = re.search(rf"- {name} \S+ \+ FIXED (\( \d+ \d+ \) \S+)", text)
        if not found:
            return text
        places[name] = found[1]
    for name, other in (("link_buffer_eg_valid_0", "link_buffer_eg_valid_1"), ("link_buffer_eg_valid_1", "link_buffer_eg_valid_0")):
        text = re.sub(rf"(- {name} \S+ \+ FIXED )\( \d+ \d+ \) \S+", lambda m: m[1] + places[other], text, count=1)
    return text


def drop_buffer(text):
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M)[1])
    text, dropped = re.subn(r"^ *- link_buffer_eg_ready_5 [^;]*;\n", "", text, count=1, flags=re.M)
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - dropped} ;", text, count=1, flags=re.M)
    return re.sub(r" \( link_buffer_eg_ready_5 [AY] \)", "", text)


def port_to_slice(text):
    found = re.search(r"- link_eg_valid_3 (\( u_slice\d \S+ \)) ", text)
    if not found:
        return text
    slice_pin = found[1]
    text = text.replace(f"- link_eg_valid_3 {slice_pin} ", "- link_eg_valid_3 ", 1)
    return text.replace("- eg_valid[3] ( PIN eg_valid[3] ) ( link_buffer_eg_valid_3 Y )", f"- eg_valid[3] ( PIN eg_valid[3] ) {slice_pin}", 1)


def cell_in_strip(text):
    return re.sub(r"(- _\d+_ INVx1_ASAP7_75t_R)(?: \+ PLACED \( \d+ \d+ \) N)? ;", r"\1 + PLACED ( 200016 1350 ) FS ;", text, count=1)


def row_under_slices(text):
    row = re.search(r"^ROW LINK_ROW_10 (\S+) (\d+) (\d+) N (.*)$", text, re.M)
    if not row:
        return text
    added = f"ROW LINK_ROW_11 {row[1]} {row[2]} {int(row[3]) + 270} FS {row[4]}"
    return text.replace(row[0], f"{row[0]}\n{added}", 1)


TOP_FAULTS = {
    "slice_orientation": turn_slice,
    "pins_on_slice_tracks": pin_off_track,
    "channels": widen_channel,
    "slice_row": slice_on_edge,
    "link_buffer_place": move_buffer,
    "link_buffer_order": swap_buffers,
    "link_buffers": drop_buffer,
    "link_nets": port_to_slice,
    "strip_cells": cell_in_strip,
    "strip_rows": row_under_slices,
}

FAULTS = {
    "macro_orientation": turn_macro,
    "pin_layer": pin_to_m4,
    "south_pins": pin_to_north,
    "bands": drop_band,
    "chains": break_chain,
    "scan_flops": plain_flop,
}


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--top":
        return main_top(Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4]))
    placed, work = Path(sys.argv[1]), Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)
    text = placed.read_text()
    failures = 0
    clean = subprocess.run([sys.executable, CHECK, "--level", "mre_slice", "--def", placed, "--flow", ROOT / "flow" / "mre_slice"],
                           capture_output=True, text=True)
    if clean.returncode != 0:
        print(f"FAIL clean: the check fails on the unchanged layout\n{clean.stdout}{clean.stderr}")
        failures += 1
    for item, plant in FAULTS.items():
        changed = plant(text)
        if changed == text:
            print(f"FAIL {item}: the fault could not be planted")
            failures += 1
            continue
        path = work / f"{item}.def"
        path.write_text(changed)
        result = subprocess.run([sys.executable, CHECK, "--level", "mre_slice", "--def", path, "--flow", ROOT / "flow" / "mre_slice"],
                                capture_output=True, text=True)
        caught = result.returncode == 1 and re.search(rf"^FAIL  {item}:", result.stdout, re.M)
        print(f"{'pass' if caught else 'FAIL'} {item}: exit {result.returncode}")
        failures += not caught
    missing = subprocess.run([sys.executable, CHECK, "--level", "mre_slice", "--def", work / "missing.def", "--flow", ROOT / "flow" / "mre_slice"],
                             capture_output=True, text=True)
    print(f"{'pass' if missing.returncode == 2 else 'FAIL'} missing_file: exit {missing.returncode}")
    failures += missing.returncode != 2
    print(f"{len(FAULTS) + 2 - failures} passed, {failures} failed")
    return 1 if failures else 0


def main_top(placed, slice_lef, work):
    work.mkdir(parents=True, exist_ok=True)
    text = placed.read_text()
    command = [sys.executable, CHECK, "--level", "mre_top", "--flow", ROOT / "flow" / "mre_top", "--lef", slice_lef, "--def"]
    failures = 0
    clean = subprocess.run(command + [placed], capture_output=True, text=True)
    if clean.returncode != 0:
        print(f"FAIL clean: the check fails on the unchanged layout\n{clean.stdout}{clean.stderr}")
        failures += 1
    for item, plant in TOP_FAULTS.items():
        changed = plant(text)
        if changed == text:
            print(f"FAIL {item}: the fault could not be planted")
            failures += 1
            continue
        path = work / f"top_{item}.def"
        path.write_text(changed)
        result = subprocess.run(command + [path], capture_output=True, text=True)
        caught = result.returncode == 1 and re.search(rf"^FAIL  {item}:", result.stdout, re.M)
        print(f"{'pass' if caught else 'FAIL'} {item}: exit {result.returncode}")
        failures += not caught
    print(f"{len(TOP_FAULTS) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
