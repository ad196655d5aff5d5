kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram_256x128 = 6.0

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# core
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.030]

# register port
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# ingress and free-handle links
[[timing.port]]
name = ["in_valid", "in_ready", "in_desc", "fr_valid", "fr_ready", "fr_handle"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# port links
[[timing.port]]
name = ["eg_valid", "eg_ready", "eg_desc", "eg_seq", "eg_poison", "ack_valid", "ack_ready", "ack_seq", "ack_retry"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_writes_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 9

# outline at RTL freeze, 553.80 x 199.80 um
[[goal]]
figure = "die_area_um2"
max = 110650
