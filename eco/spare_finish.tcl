# the final database from the spliced DEF, with the spares kept from later repairs, and its figures on
# sign-off's parasitics
source flow/common/clocks.tcl
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if {[string match u_spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net [$block getNets] {
    if {[string match u_spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "finish: $kept spare and tie cells kept"
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
write_db $out/6_final.odb
set physical_cells TAPCELL_ASAP7_75t_R
foreach vt {R L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_cells $out/$::env(DESIGN).v
report_stage 6_final
report_clock_figures 6_final clk {slow fast}
