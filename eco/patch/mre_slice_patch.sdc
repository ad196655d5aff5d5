set_cmd_units -time ps -capacitance fF

# clk
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

# the next-state inputs are the ends of the 1.0 cones and the outputs go straight to their flops, so the
# patch in between is kept to one gate where it can be
set_input_delay 100 -clock clk [get_ports {rst_n request_n write_n addr_n* wdata_n* issue_valid* wr_ptr_n* ack_ptr_n* ack_advance_n*}]
set_input_delay 700 -clock clk [get_ports {link_next* advance_next* rdata_next*}]
set_output_delay 60 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
