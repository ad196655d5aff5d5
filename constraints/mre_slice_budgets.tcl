# external delay at each slice pin in ps, from the mean clock arrival at the registers
set slice_budget(south_input) 445
set slice_budget(south_output) 490
set slice_budget(north_input) 500
set slice_budget(north_output) 580
set slice_budget(hold) 5

# port groups
set slice_ports(south_input) {eg_ready ack_valid ack_seq ack_retry}
set slice_ports(south_output) {eg_valid eg_desc eg_seq eg_poison ack_ready}
set slice_ports(north_input) {ds_valid ds_desc ds_members rg_valid rg_write rg_addr rg_wdata rst_n scan_in}
set slice_ports(north_output) {ds_ready dec_valid rg_done rg_rdata scan_out}
set slice_ports(test) {scan_en test_mode}
