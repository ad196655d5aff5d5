#!/bin/sh
# eqcheck job: top, folder, liberty files, threads
top=$1
folder=$2
threads=$4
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
echo "golden_x: free"
echo "coarse_cells: true"
echo "clock: ['clk']"
echo "constants: {scan_en: 0}"
echo "budget_wall_s: 1800"
echo "threads: $threads"
echo "report_json: report.json"
