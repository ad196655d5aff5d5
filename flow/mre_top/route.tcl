source flow/common/clocks.tcl
source flow/mre_top/slice_clocks.tcl

# routing and repair settings, times in ps
set setup_margin 20
set hold_margin 15
set layer_adjustment 0.25

foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/mre_slice_$corner.lib
}
read_db $::env(FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# global route
set_global_routing_layer_adjustment M2-M7 $layer_adjustment
global_route -congestion_report_file $out/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 5_0_global

# repair on global routes
global_route -start_incremental
# Functional timing holds scan_en by case analysis, and the repair leaves such a net unbuffered. The case
# is lifted while the design rules are repaired, so that the enable keeps its tree as the wires grow.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
save_stage 5_1_global
report_stage 5_1_global
report_clock_figures 5_1_global clk {slow fast}
report_slice_clocks 5_1_global clk {slow fast}

# detailed route, nothing above M7
detailed_route -output_drc $out/5_2_route.drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# repair on extracted wires, where the router offers it
if {[info procs repair_routed] ne ""} {
    repair_routed $setup_margin $hold_margin M7
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
save_stage 5_2_route
report_stage 5_2_route
report_clock_figures 5_2_route clk {slow fast}
report_slice_clocks 5_2_route clk {slow fast}
