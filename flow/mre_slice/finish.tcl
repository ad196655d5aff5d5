source flow/common/clocks.tcl
# fill of each threshold, so that every gap takes the implant of the cells beside it
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_R]

read_db $::env(FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC)

# fill every gap in the rows; the taps stay where they are
filler_placement $fill_cells
global_connect
check_placement
check_layout

# antennas, which the kit's LEF gives no rules for
check_antennas -report_file $out/antenna.rpt

# final database and netlist; the router's own parasitics serve this stage's report only, and the final
# parasitics are extracted from the DEF as sign-off extracts them (make's rule for mre_slice.spef)
save_stage 6_final
write_verilog -remove_cells $physical_cells $out/mre_slice.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/mre_slice.router.spef
read_spef $out/mre_slice.router.spef
report_stage 6_final
report_clock_figures 6_final clk {slow fast}
