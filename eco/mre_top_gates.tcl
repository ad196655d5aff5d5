foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/mre_slice_$corner.lib
}
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# both clocks of the count banks and the group table's clock
set gated_pins {
    fakeregfile_128x64 {rclk ren_in g_read_gate.u_read_gate leaf wclk wen_in u_write_gate leaf}
    fakeram_256x128 {clk ce_in u_gate leaf}
}
source eco/power_gates.tcl
source flow/mre_top/slice_clocks.tcl
report_clock_figures 6_final clk {slow fast}
report_slice_clocks 6_final clk {slow fast}
