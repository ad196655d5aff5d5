foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/mre_slice_$corner.lib
}

# The link buffers are kept from the repairs, so each one whose path misses the margin goes to the SLVT
# buffer of the same size, as in release 1.1's round, and one that no longer needs SLVT goes back by the
# recovery below.
proc before_recovery {} {
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match link_buffer_* $name]} continue
        if {![regexp {^(BUFx[0-9a-z]+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
        if {[get_property [get_pins $name/Y] slack_max] >= $::margin} continue
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
        $inst setDoNotTouch 1
        incr swapped
    }
    puts "recover: $swapped link buffers to SLVT"
}

source eco/power_recover.tcl
source flow/mre_top/slice_clocks.tcl
report_clock_figures 6_final clk {slow fast}
report_slice_clocks 6_final clk {slow fast}
