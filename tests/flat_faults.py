#!/usr/bin/env python3
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

MAKE = shlex.split(os.environ.get("FLAT_MAKE", "make"))
ESTIMATE = os.environ.get("FLAT_ESTIMATE", "0")
SLICE_SPEF = Path(os.environ.get("FLAT_SLICE_SPEF", "build/mre_slice/final/mre_slice.spef"))
FAULTS = Path(os.environ.get("FLAT_FAULTS", "build/flat/faults"))
PINS_HEADER = "wires,instance,pin,direction,mean_early_ps,mean_late_ps,period_ps,arrival_late_ps,arrival_early_ps,required_late_ps,required_early_ps"


def run(command):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    return result.returncode, result.stdout


def timing_session(folder, *settings):
    shutil.rmtree(folder, ignore_errors=True)
    target = f"{folder}/func_slow/figures.csv"
    return run(MAKE + ["--no-print-directory", target, f"FLAT_OUT={folder}", f"FLAT_ESTIMATE={ESTIMATE}", *settings])


def without_one_loaded_net(source, target):
    text = source.read_text()
    for match in re.finditer(r"\*D_NET (\S+) [^\n]*\n\*CONN\n(.*?)\*END\n", text, re.S):
        if re.search(r"^\*I \S+ I\b", match[2], re.M) and re.search(r"^\*I \S+ O\b", match[2], re.M):
            target.write_text(text[:match.start()] + text[match.end():])
            name = re.search(rf"^{re.escape(match[1])} (\S+)$", text, re.M)
            return name[1] if name else match[1]
    raise RuntimeError(f"{source} has no net with a driver and a load")


def budget_record(folder, budgets="constraints/mre_slice_budgets.tcl", pins=None):
    pins = pins or folder / "pins.csv"
    return run([sys.executable, "scripts/budget_record.py", "--budgets", str(budgets),
                "--slice-sdc", "constraints/mre_slice_func.sdc", "--setup", str(pins), "--hold", str(pins),
                "--csv", str(folder / "record.csv"), "--out", str(folder / "record.txt")])


def main():
    FAULTS.mkdir(parents=True, exist_ok=True)
    cases = []

    # timing without a slice's parasitics
    status, output = timing_session(FAULTS / "no_spef", f"FLAT_SLICE_SPEF={FAULTS}/absent.spef")
    cases.append(("slice SPEF missing", status != 0 and "absent.spef" in output, output))

    # one loaded net left out of the slice's parasitics, so four in the engine
    damaged = FAULTS / "one_net_less.spef"
    net = without_one_loaded_net(SLICE_SPEF, damaged)
    status, output = timing_session(FAULTS / "unannotated", f"FLAT_SLICE_SPEF={damaged}")
    cases.append((f"slice SPEF without net {net}", status != 0 and "4 loaded nets have no parasitics" in output, output))

    # budget record on pin timing it cannot read
    record = FAULTS / "record"
    record.mkdir(exist_ok=True)
    (record / "pins.csv").write_text(PINS_HEADER + "\nestimated,u_slice0,ds_valid,input,215.0,235.0,888.8,late,,,\n")
    status, output = budget_record(record)
    cases.append(("pin timing with a word for a number", status != 0 and "not a number" in output, output))

    (record / "short.csv").write_text(PINS_HEADER + "\nestimated,u_slice0,ds_valid,input,215.0\n")
    status, output = budget_record(record, pins=record / "short.csv")
    cases.append(("pin timing with a short line", status != 0 and "fields" in output, output))

    status, output = budget_record(record, pins=record / "absent.csv")
    cases.append(("pin timing missing", status != 0 and "missing file" in output, output))

    budgets = record / "budgets.tcl"
    budgets.write_text(Path("constraints/mre_slice_budgets.tcl").read_text() + "set slice_budget(north_input) [expr 500]\n")
    (record / "good.csv").write_text(PINS_HEADER + "\nestimated,u_slice0,ds_valid,input,215.0,235.0,888.8,650.0,300.0,,\n")
    status, output = budget_record(record, budgets=budgets, pins=record / "good.csv")
    cases.append(("budgets with a line it cannot parse", status != 0 and "unparsed line" in output, output))

    (record / "stray.csv").write_text(PINS_HEADER + "\nestimated,u_slice0,spare_pin,input,215.0,235.0,888.8,650.0,300.0,,\n")
    status, output = budget_record(record, pins=record / "stray.csv")
    cases.append(("pin in no port group", status != 0 and "no port group" in output, output))

    # the same record reads a good line, so the faults above are what stopped it
    status, output = budget_record(record, pins=record / "good.csv")
    cases.append(("good pin timing is read", status == 0 and " 0 over budget" in output, output))

    failed = 0
    for name, stopped, output in cases:
        print(f"{'pass' if stopped else 'FAIL'}  {name}")
        lines = [line for line in output.splitlines() if line.strip()]
        for line in lines[-3:]:
            print(f"      {line}")
        failed += not stopped
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
