include = "signoff/mre_top.limits.toml"
design = "designs/mre_top_power.json"
patience = 3

# release 1.4: a lock-up latch in scan chain 16 of the routed release 1.3 engine, where the chain goes from
# reg_clk to clk, against the views of the release 1.3 slice
[vars]
slice_lef = "build/spare/mre_slice/views/mre_slice.lef"
slice_lib = "build/spare/mre_slice/views/mre_slice"

[files]
synth = "build/power/mre_top/synth/mre_top.v"
def = "build/lockup/mre_top/final/6_final.def"
gds = "build/lockup/mre_top/final/mre_top.gds"

[frozen]
start = "build/spare/mre_top/final/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_lockup_scan16"]
reason = "the lock-up latch goes into a free site beside the first core flip-flop after the reg_clk flip-flops of scan chain 16; its data, clock and output nets are routed again, and nothing of release 1.3 is placed, moved, resized or removed"

# power and static drop at line rate, over the traffic window of the workload run, with each slice's own
# run in the same window
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# the other 31 ports go on at one write a cycle while a port is out of service (run port_down)
[[goal]]
figure = "bench_writes_per_cycle_port_down"
min = 1.0

# power at line rate: release 1.3's goal, which the one latch on a gated register-port clock must keep
[[goal]]
figure = "power_mw"
max = 386.911

# what the round changes: one latch added, nothing else
[[goal]]
figure = "cells_added"
min = 1
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# scan data, which carries nothing in functional operation; the bound leaves the wire to each slice its time
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[mode]]
name = "func"
sdc = ["constraints/mre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "mre_slice"
lef = "$slice_lef"
gds = "build/spare/mre_slice/final/mre_slice.gds"
lib = { slow = "${slice_lib}_slow.lib", typical = "${slice_lib}_typical.lib", fast = "${slice_lib}_fast.lib" }
report = "build/signoff/mre_slice_spare-full/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# the memory wrappers alone: each clock pin rises only in cycles that use its port, or with the test enable
[[extra_bench]]
top = "mre_memory_gate_tb"
files = ["tests/mre_memory_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# the engine in test mode: the group table's RAM holds its last read on a cycle without access
[[extra_bench]]
top = "mre_test_mode_tb"
files = ["tests/mre_test_mode_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

[[allow]]
what = "latch"
names = ["u_lockup_scan16"]
reason = "lock-up latch of scan chain 16, open while the register-port clock is low, between the last reg_clk flip-flop and the first clk flip-flop after it; its output reaches only that flip-flop's scan input"

[[allow]]
what = "constant_output"
names = ["fr_handle[0]", "fr_handle[1]", "fr_handle[12]", "fr_handle[13]", "fr_handle[24]", "fr_handle[25]", "fr_handle[36]", "fr_handle[37]"]
reason = "free link b returns only handles of count bank b, so bits 1 and 0 of each link's handle are the constant b"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level", "u_reg_port.busy_level"]
reason = "four-phase request, acknowledge and busy levels, each through a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.staged_write", "u_reg_port.staged_addr", "u_reg_port.staged_data"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_data"]
reason = "staged on reg_clk with the request and held until the acknowledge; the core's clock gate opens for them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held by the core until the request falls; reg_clk's clock gate opens for it only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.release_stage"]
modes = ["func"]
reason = "rst_n clears the core reset synchronizer at once and is released through its two stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.release_stage"]
modes = ["func"]
reason = "reg_rst_n clears the register-port reset synchronizer at once and is released through its two stages"
