read_lef $::env(SLICE_VIEWS)/mre_slice.lef
foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/mre_slice_$corner.lib
}

# The slices' clock pins are sinks of the tree, not flip-flops. In a session read from a DEF the register
# query returns them too, so the figures leave them out, as release 1.2's do.
lappend macros mre_slice
source eco/spare_finish.tcl
source flow/mre_top/slice_clocks.tcl
report_slice_clocks 6_final clk {slow fast}
