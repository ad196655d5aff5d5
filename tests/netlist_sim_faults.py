#!/usr/bin/env python3
"""Plants one fault at a time in a copy of a netlist and expects the scan shift or reset check to fail on it."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift import Design, read_netlists, trace_chains  # noqa: E402

SLICE_MODELS = ["rtl/macros/fakeregfile_128x64.sv"]
TOP_MODELS = ["rtl/macros/fakeregfile_128x64.sv", "rtl/macros/fakeram_256x128.sv"]


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def statement(text, instance):
    start = text.find(f" {written(instance)} (")
    if start < 0:
        raise SystemExit(f"instance {instance} not found")
    return start, text.index(";", start) + 1


def rewire(text, instance, pin, net):
    start, end = statement(text, instance)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"{instance} has no pin {pin}")
    return text[:start] + body + text[end:]


def retype(text, instance, old, new):
    start, _ = statement(text, instance)
    line = text.rfind("\n", 0, start) + 1
    if text[line:start].strip() != old:
        raise SystemExit(f"{instance} is not a {old}")
    return text[:line] + text[line:start].replace(old, new) + text[start:]


def chain_flops(path, top, extra=()):
    chains, _, _, _ = trace_chains(Design(read_netlists([path, *extra]), top))
    return {chain["chain"]: chain["flops"] for chain in chains}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="routed slice netlist")
    parser.add_argument("--top", required=True, help="engine netlist")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    slice_text = Path(args.slice).read_text()
    top_text = Path(args.top).read_text()
    chains = chain_flops(args.slice, "mre_slice")

    # the flop picked for each fault lies well inside its chain, and is of the kit's RVT type where it is retyped
    middle = chains[1][len(chains[1]) // 2]
    rising = next(name for name in chains[2][700:] if f"SDFHx1_ASAP7_75t_R {written(name)} (" in slice_text)
    broken = chains[0][400]
    ds_ready_driver = re.search(r"\n\s*INVx\w+ (\S+) \(\.A\(\w+\),\s*\.Y\(ds_ready\)\);", slice_text)[1]
    slice_scan_in = re.search(r"mre_slice u_slice1 \(.*?\.scan_in\(\{[^}]*?(\w+)\}\)", top_text, re.S)[1]

    faults = {
        "clean_shift": ("scan_shift", "slice", lambda text: text, None),
        "clean_reset": ("reset_xcheck", "slice", lambda text: text, None),
        "missing_netlist": ("scan_shift", "slice", None, "not found"),
        "truncated_netlist": ("scan_shift", "slice", lambda text: text[:len(text) // 2], "text ends early|cannot read"),
        "chain_broken": ("scan_shift", "slice", lambda text: rewire(text, broken, "SI", "open_scan_input"),
                         "chain 0 ends after 400 flops"),
        "scan_enable_lost": ("scan_shift", "slice", lambda text: rewire(text, middle, "SE", "open_scan_enable"),
                             r"chain 1: \d+ wrong and [1-9]\d* unknown"),
        "falling_edge_flop": ("scan_shift", "slice",
                              lambda text: retype(text, rising, "SDFHx1_ASAP7_75t_R", "SDFLx1_ASAP7_75t_R"),
                              r"chain 2: [1-9]\d* wrong"),
        "no_response": ("scan_shift", "slice", lambda text: text, "no response written"),
        "simulator_error": ("scan_shift", "slice", lambda text: text, "simulation exited with"),
        "slice_input_open": ("scan_shift", "top", lambda text: re.sub(
            rf"(mre_slice u_slice1 \(.*?\.scan_in\(\{{[^}}]*?)\b{slice_scan_in}\}}", r"\1open_slice_input}", text,
            count=1, flags=re.S), "chain 4 ends after 0 flops"),
        "ready_unknown": ("reset_xcheck", "slice", lambda text: rewire(text, ds_ready_driver, "A", "open_ready"),
                          r"ds_ready=x at clk edge \d+"),
        "no_trace": ("reset_xcheck", "slice", lambda text: text, "no trace written"),
    }

    # a spare flip-flop whose scan enable is no longer tied is a flop off the chains
    spare = re.search(r"\n\s*SDFHx1_ASAP7_75t_R (u_spare_\w+) \(", slice_text)
    if spare:
        faults["spare_untied"] = ("scan_shift", "slice", lambda text: rewire(text, spare[1], "SE", "scan_en"),
                                  "1 scan flip-flops are on no chain")
    else:
        print("spare_untied: the slice has no spare flip-flop, so this fault is not run")
    # a lock-up latch open while its clock is high would pass the bit on at the rising edge, so the trace must
    # not take it as a lock-up latch
    lockup = re.search(r"\n\s*DLLx1_ASAP7_75t_R (\S+) \(", top_text)
    if lockup:
        faults["lockup_high"] = ("scan_shift", "top", lambda text: retype(text, lockup[1], "DLLx1_ASAP7_75t_R",
                                                                           "DHLx1_ASAP7_75t_R"),
                                 r"chain \d+ ends after \d+ flops")
    else:
        print("lockup_high: the engine has no lock-up latch, so this fault is not run")
    simulators = {"no_response": "true {top} {files}", "no_trace": "true {top} {files}",
                  "simulator_error": "false {top} {files}"}

    passed = failed = 0
    for name, (script, level, plant, expected) in faults.items():
        case = folder / name
        case.mkdir(exist_ok=True)
        if level == "slice":
            netlists = [case / "mre_slice.v"]
            top, models, testbench = "mre_slice", SLICE_MODELS, "tb/netlist/mre_slice_netlist_tb.sv"
            source = slice_text
        else:
            netlists = [case / "mre_top.v", Path(args.slice)]
            top, models, testbench = "mre_top", TOP_MODELS, "tb/netlist/mre_top_netlist_tb.sv"
            source = top_text
        netlists[0].unlink(missing_ok=True)
        if plant is not None:
            netlists[0].write_text(plant(source))
        command = [sys.executable, str(ROOT / "scripts" / f"{script}.py"), "--top", top, "--kit", args.kit,
                   "--testbench", str(ROOT / testbench), "--simulator", simulators.get(name, args.simulator),
                   "--out", str(case / "run")]
        for netlist in netlists:
            command += ["--netlist", str(netlist)]
        for model in models:
            command += ["--macro", str(ROOT / model)]
        start = time.monotonic()
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=1200)
        output = result.stdout + result.stderr
        verdicts = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL", "  chain", "  ds_"))]
        verdict = next((line for line in verdicts if line.startswith(("PASS", "FAIL"))), "(no verdict)")
        if verdict.endswith(":") or verdict.endswith("faults:"):
            verdict += " " + output.splitlines()[output.splitlines().index(verdict) + 1].strip()
        if expected is None:
            ok = result.returncode == 0
        else:
            ok = result.returncode == 1 and re.search(expected, output) is not None
        (case / "output.txt").write_text(output)
        passed += ok
        failed += not ok
        wanted = "pass" if expected is None else f"fail with '{expected}'"
        print(f"{'ok  ' if ok else 'MISS'} {name:18s} {time.monotonic() - start:5.1f} s  expected {wanted}")
        print(f"     {verdict[:150]}")
        if not ok:
            print("\n".join(f"     | {line}" for line in output.strip().splitlines()[-12:]))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
