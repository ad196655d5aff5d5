source flow/common/clocks.tcl
source flow/mre_top/slice_clocks.tcl

# setup to aim for on sign-off's parasitics, in ps
set setup_margin 10

foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/mre_slice_$corner.lib
}
read_db $::env(FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

# the released engine against the ECO slice's views
report_stage 6_0_views

# Only other thresholds of the same cells: their pins are drawn alike, so every cell keeps its place and
# every wire stays. The link buffers are kept from the repairs, so each one whose path misses the margin is
# swapped here, to the SLVT buffer of the same size.
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
set block [ord::get_db_block]
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match link_buffer_* $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+_ASAP7_75t_)(R|L)$} $master -> stem]} continue
    set slack [get_property [get_pins $name/Y] slack_max]
    if {$slack >= $setup_margin} continue
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    $inst setDoNotTouch 1
    lappend swapped "$name $master [format %.1f $slack]"
}
puts "link buffers swapped to SLVT: [llength $swapped]"
foreach line $swapped { puts "  $line" }
report_stage 6_1_threshold

set physical_cells TAPCELL_ASAP7_75t_R
foreach vt {R L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
check_placement
save_stage 6_final
write_verilog -remove_cells $physical_cells $out/mre_top.v
report_stage 6_final
report_clock_figures 6_final clk {slow fast}
report_slice_clocks 6_final clk {slow fast}
