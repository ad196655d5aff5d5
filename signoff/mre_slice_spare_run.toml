include = "signoff/mre_slice.limits.toml"
design = "designs/mre_slice_power.json"

# release 1.3: spare cells on the routed release 1.2 slice, with the RTL of release 1.2
[files]
synth = "build/power/mre_slice/synth/mre_slice.v"
def = "build/spare/mre_slice/final/6_final.def"
gds = "build/spare/mre_slice/final/mre_slice.gds"

[frozen]
start = "build/power/mre_slice/final/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_spare_*"]
reason = "the spare cells and tie cells of the eight islands, on tie nets of their own, are added in free sites; nothing of release 1.2 is placed, moved, resized or removed"

# release 1.3 over the whole workload run, as releases 1.0 to 1.2 were measured: the same databases and
# checks, with no power window

[[mode]]
name = "func"
sdc = ["constraints/mre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# port links
[[timing.port]]
name = ["eg_valid", "eg_ready", "eg_desc", "eg_seq", "eg_poison", "ack_valid", "ack_ready", "ack_seq", "ack_retry"]
modes = ["func"]
input_ns = [0.005, 0.445]
output_ns = [0.005, 0.490]

# top links, reset and scan, which keep a functional bound too
[[timing.port]]
name = ["ds_valid", "ds_ready", "ds_desc", "ds_members", "dec_valid", "rg_valid", "rg_write", "rg_addr", "rg_wdata", "rg_done", "rg_rdata", "rst_n", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.005, 0.500]
output_ns = [0.005, 0.580]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# the other 31 ports go on at one write a cycle while a port is out of service (run port_down)
[[goal]]
figure = "bench_writes_per_cycle_port_down"
min = 1.0

# power at line rate: release 1.2's in the same window (84.2727 mW), the spares' leakage (0.04 uW at TT),
# and at most the switching that the tie wires' coupling capacitance (49.9 fF) adds to the nets beside
# them, 27.5 uW were each of those nets a clock. Then what the spare round changes: 8 islands of 62
# spares and 7 tie cells.
[[goal]]
figure = "power_mw"
max = 84.301

[[goal]]
figure = "cells_added"
min = 552
max = 552

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the slice alone, with ports out of service until their DISCARD counters saturate
[[extra_bench]]
top = "mre_discard_tb"
files = ["tests/mre_discard_tb.sv"]
timescale = "1ns/1ps"

# the memory wrappers alone: each clock pin rises only in cycles that use its port, or with the test enable
[[extra_bench]]
top = "mre_memory_gate_tb"
files = ["tests/mre_memory_gate_tb.sv", "build/power/src/rtl/mre_sram_1rw_256x128.sv", "rtl/macros/fakeram_256x128.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

[[allow]]
what = "unread_input"
names = ["rg_wdata[11]", "rg_wdata[12]", "rg_wdata[13]", "rg_wdata[14]", "rg_wdata[15]", "rg_wdata[16]", "rg_wdata[17]", "rg_wdata[18]", "rg_wdata[19]", "rg_wdata[20]", "rg_wdata[21]", "rg_wdata[22]", "rg_wdata[23]", "rg_wdata[24]", "rg_wdata[25]", "rg_wdata[26]", "rg_wdata[27]", "rg_wdata[28]", "rg_wdata[29]", "rg_wdata[30]", "rg_wdata[31]"]
reason = "the slice registers take write data only for ERR_INJECT, bits 10 to 0, and PORT_DOWN, bits 7 to 0, and their counters clear on any write"
