source flow/common/scan.tcl
read_db $::env(FROM)
read_constraints $::env(SDC)

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
save_stage 3_1_global

# scan chains by location
set lengths [stitch_scan_chains 4 BUFx2_ASAP7_75t_R]
puts "scan: chains of $lengths flip-flops"
global_connect
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
save_stage 3_2_stitched

# repair and legalize
# Functional timing holds scan_en by case analysis, and the repair leaves such a net unbuffered. The case
# is lifted while the design rules are repaired, so that the enable of every scan flip-flop gets a tree.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
check_layout
check_constraints
estimate_parasitics -placement
save_stage 3_3_place
report_stage 3_3_place
write_verilog $out/mre_slice.v
write_def $out/mre_slice.def
