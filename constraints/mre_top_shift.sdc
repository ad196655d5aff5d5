set_cmd_units -time ps -capacitance fF

# clk and reg_clk, both at the shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# scan_en and test_mode are tied high through shift, which selects the scan inputs and opens every clock gate
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# port budgets, 40% of the shift period on every pin
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
set budget [expr {0.4 * $period}]
set register_ports [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$register_outside -max $budget $register_ports
set_input_delay {*}$register_outside -min 0 $register_ports
set_output_delay {*}$register_outside -max $budget [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata}]
set core_ports [get_ports {in_valid in_desc fr_ready eg_ready ack_valid ack_seq ack_retry scan_en test_mode scan_in}]
set_input_delay {*}$outside -max $budget $core_ports
set_input_delay {*}$outside -min 0 $core_ports
set core_ports [get_ports {in_ready fr_valid fr_handle eg_valid eg_desc eg_seq eg_poison ack_ready scan_out}]
set_output_delay {*}$outside -max $budget $core_ports
set_output_delay {*}$outside -min 0 $core_ports

# resets
# The resets are asynchronous, so they count from the ideal clock edge, and the bounds below hold the pin budget
# and their wires alone. Against the mean arrival of the tree, the bound would take in the tree's latency as well.
set_input_delay -clock clk -max $budget [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock reg_clk -max $budget [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]
# rst_n is asynchronous at the pin and only clears the core reset synchronizer, so its wire is bounded, as in functional mode, behind the pin budget
set_max_delay -ignore_clock_latency [expr {$budget + 444.4}] -from [get_ports rst_n]
# the synchronizer takes the release whenever it comes, so rst_n has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous at the pin and only clears the register-port reset synchronizer, so its wire is bounded, as in functional mode, behind the pin budget
set_max_delay -ignore_clock_latency [expr {$budget + 444.4}] -from [get_ports reg_rst_n]
# the synchronizer takes the release whenever it comes, so reg_rst_n has no hold requirement
set_false_path -hold -from [get_ports reg_rst_n]

# clk and reg_clk in shift
# Both pins carry the one shift clock (Bise-MRE specification, Clocking and reset), so every path between clk and
# reg_clk registers is timed as a path of that clock, with no exception, the two changes of clock in scan chain 16
# included. The clocks are not declared asynchronous here, and no maximum delay replaces their setup check.
#
# One exception remains, for the D pins that the functional register-port crossing reaches from reg_clk registers:
# the captures of the staged fields and the first stage of the request synchronizer. In shift, scan_en holds the
# SE pin of every scan flip-flop at 1, so a flip-flop takes SI and never D, and the hold check of these D pins
# (the reg_clk tree ends about 200 ps before the core registers' clock) guards no value that is taken. The list
# is built from the netlist, and the constraints stop unless every pin on it is the D pin of a flip-flop whose SE
# pin is at logic 1 under this mode's case analysis; a scan input (SI) is never on it.
proc shift_crossing_d_pins {} {
    set reached {}
    foreach pin [sta::get_fanout -flat -endpoints_only -from [all_registers -edge_triggered -clock reg_clk -output_pins]] {
        dict set reached [get_full_name $pin] 1
    }
    set ends {}
    foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered -clock clk] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "D" || ![dict exists $reached [get_full_name $pin]]} continue
        set cell [get_cells -of_objects $pin]
        set select [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
        if {$select eq "" || [sta::pin_sim_logic_value $select] ne "1"} {
            error "shift: [get_full_name $pin] is reached from reg_clk, and its flip-flop's SE pin is not held at 1"
        }
        lappend ends $pin
    }
    if {![llength $ends]} { error "shift: no D pin of a clk register is reached from reg_clk" }
    return $ends
}
set_false_path -hold -from [get_clocks reg_clk] -to [shift_crossing_d_pins]
