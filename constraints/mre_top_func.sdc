set_cmd_units -time ps -capacitance fF

# clk
set period 888.8
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# reg_clk
set register_period 5000
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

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
# the SRAMs have a typical view only, so they take a 10% derate
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# ingress and free-handle links
set link_budget 445
set inputs [get_ports {in_valid in_desc fr_ready}]
set_input_delay {*}$outside -max $link_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {in_ready fr_valid fr_handle}]
set_output_delay {*}$outside -max $link_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# port links
set port_budget 400
set inputs [get_ports {eg_ready ack_valid ack_seq ack_retry}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {eg_valid eg_desc eg_seq eg_poison ack_ready}]
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# register port
set register_budget [expr {0.4 * $register_period}]
set inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$register_outside -max $register_budget $inputs
set_input_delay {*}$register_outside -min 0 $inputs
set outputs [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register_outside -max $register_budget $outputs
set_output_delay {*}$register_outside -min 0 $outputs

# test pins, held constant or unused in functional operation
# The scan data pins carry nothing while scan_en is low, and their wires run about 100 um from the north edge
# to the slices, so their functional bound leaves that wire its time. Their budget is the shift mode's.
set test_budget 200
set inputs [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -max $test_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $test_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# resets
# The resets are asynchronous, so they count from the ideal clock edge, and the bounds below hold their wires
# alone. Against the mean arrival of the tree, the bound would take in the tree's latency as well.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock reg_clk -max 0 [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]
# rst_n is asynchronous at the pin and only clears the core reset synchronizer, so its wire is bounded instead of timed to clk
set_max_delay -ignore_clock_latency [expr {$period / 2}] -from [get_ports rst_n]
# the synchronizer takes the release whenever it comes, so rst_n has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous at the pin and only clears the register-port reset synchronizer, so its wire is bounded instead of timed to reg_clk
set_max_delay -ignore_clock_latency [expr {$period / 2}] -from [get_ports reg_rst_n]
# the synchronizer takes the release whenever it comes, so reg_rst_n has no hold requirement
set_false_path -hold -from [get_ports reg_rst_n]

# register-port crossing
# the core reads the staged reg_clk fields only after the request level has passed a two-flop synchronizer, so the fields need only arrive within one core period
set_max_delay -ignore_clock_latency $period -from [get_clocks reg_clk] -to [get_clocks clk]
# the clocks are unrelated, so a hold check across the crossing has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the read data and acknowledge level leave the core from registers and are synchronized or qualified on reg_clk, so they need only arrive within one core period
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks reg_clk]
# the clocks are unrelated, so a hold check across the crossing has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
