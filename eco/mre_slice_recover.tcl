source eco/power_recover.tcl
report_clock_figures 6_final clk {slow fast}
