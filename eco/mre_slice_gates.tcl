set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# The replay buffers' write clocks, each from the tree net ahead of the memory's clock buffer, since the
# write enable has time to spare. Their read clocks stay free: the read inputs come from the ack_ pins,
# whose timing window at the engine has no room for a gate's delay.
set gated_pins {
    fakeregfile_128x64 {wclk wen_in u_write_gate tree}
}
source eco/power_gates.tcl
report_clock_figures 6_final clk {slow fast}
