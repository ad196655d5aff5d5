set_cmd_units -time ps -capacitance fF

# clk
set period 888.8
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en and test_mode are tied low in functional operation, so the clock gates follow their enables
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the replay buffers have a typical view only, so they take a 10% derate
set replay_buffers [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $replay_buffers
set_timing_derate -late -cell_delay 1.10 $replay_buffers

# port budgets
source constraints/mre_slice_budgets.tcl
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
foreach side {south north} {
    set inputs [get_ports $slice_ports(${side}_input)]
    set_input_delay {*}$outside -max $slice_budget(${side}_input) $inputs
    set_input_delay {*}$outside -min $slice_budget(hold) $inputs
    set outputs [get_ports $slice_ports(${side}_output)]
    set_output_delay {*}$outside -max $slice_budget(${side}_output) $outputs
    set_output_delay {*}$outside -min $slice_budget(hold) $outputs
}

# test pins, held constant above
set_input_delay {*}$outside -max $slice_budget(north_input) [get_ports $slice_ports(test)]
set_input_delay {*}$outside -min $slice_budget(hold) [get_ports $slice_ports(test)]
