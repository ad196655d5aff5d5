source flow/common/clocks.tcl

# routing and repair settings, times in ps
set setup_margin 20
set hold_margin 15
set layer_adjustment 0.25
set pin_keepout 0.1

read_db $::env(FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# pin edges of the replay buffers
# A via from M5 straight onto a replay buffer pin overhangs the ends of the buffer's M4 supply bars, and the
# router leaves hundreds of shorts and spacing faults there. M5 is kept clear along each pin column, so that
# every pin is left on M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round($pin_keepout * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $replay_macro} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
    odb::dbObstruction_create $block $m5 [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}

# global route
set_global_routing_layer_adjustment M2-M6 $layer_adjustment
global_route -congestion_report_file $out/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 5_0_global

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
save_stage 5_1_global
report_stage 5_1_global
report_clock_figures 5_1_global clk {slow fast}

# detailed route, nothing above M6
detailed_route -output_drc $out/5_2_route.drc -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# repair on extracted wires, where the router offers it
if {[info procs repair_routed] ne ""} {
    repair_routed $setup_margin $hold_margin
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
save_stage 5_2_route
report_stage 5_2_route
report_clock_figures 5_2_route clk {slow fast}
