#!/bin/sh
# eqcheck job: top, folder, liberty files, threads, clocks (default clk), clock gates (as_cells by default,
# or as_enables), none where the design has no scan_en, and how an x of the golden is read (free by default)
top=$1
folder=$2
threads=$4
clocks=${5:-clk}
gates=${6:-}
scan=${7:-scan_en}
golden_x=${8:-free}
echo "input_paths:"
echo "  - ['in/reference.v', 'in/reference.v.boxes']"
echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
echo "verilog_design1_top: '$top'"
echo "verilog_design2_top: '$top'"
printf "liberty_files: ["
sep=""
for lib in $3; do printf "%s'%s'" "$sep" "$lib"; sep=", "; done
echo "]"
echo "mode: replace"
echo "golden_x: $golden_x"
echo "coarse_cells: true"
printf "clock: ["
sep=""
for clock in $clocks; do printf "%s'%s'" "$sep" "$clock"; sep=", "; done
echo "]"
# with a second clock the pulse rule is off: the crossings are sign-off's to check
if [ "$clocks" != "${clocks#* }" ]; then
    echo "control_rule: off"
fi
if [ "$scan" != "none" ]; then
    echo "constants: {scan_en: 0}"
fi
if [ -n "$gates" ]; then
    echo "clock_gates: $gates"
fi
echo "budget_wall_s: 1800"
echo "threads: $threads"
echo "report_json: report.json"
