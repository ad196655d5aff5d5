include = "signoff/mre_top.limits.toml"
design = "designs/mre_top_power.json"
patience = 3

# release 1.3: spare cells on the routed release 1.2 engine, against the views of the release 1.3 slice
[vars]
slice_lef = "build/spare/mre_slice/views/mre_slice.lef"
slice_lib = "build/spare/mre_slice/views/mre_slice"

[files]
synth = "build/power/mre_top/synth/mre_top.v"
def = "build/spare/mre_top/final/6_final.def"
gds = "build/spare/mre_top/final/mre_top.gds"

[frozen]
start = "build/power/mre_top/final/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_spare_*"]
reason = "the spare cells and tie cells of the 28 islands, on tie nets of their own, are added in free sites; nothing of release 1.2 is placed, moved, resized or removed"

# release 1.3 over the whole workload run, as releases 1.0 to 1.2 were measured: the same databases and
# checks, with no power window. Sign-off takes a slice's power from its own run only when that run is
# whole, so each slice is given the power of its run over the whole workload (63.343 mW, make
# power-run-1.3).
[power]
macro_mw.mre_slice = 63.343

# the other 31 ports go on at one write a cycle while a port is out of service (run port_down)
[[goal]]
figure = "bench_writes_per_cycle_port_down"
min = 1.0

# power at line rate with four release 1.3 slices: release 1.2's in the same window (386.7811 mW), the
# spares' leakage (4 x 0.04 and 0.14 uW at TT), and at most the switching that the tie wires' coupling
# (4 x 49.9 and 34.7 fF) adds to the nets beside them, 4 x 27.5 and 19.1 uW were each of those nets a
# clock. Then what the spare round changes: 28 islands of 62 spares and 7 tie cells.
[[goal]]
figure = "power_mw"
max = 386.911

[[goal]]
figure = "cells_added"
min = 1932
max = 1932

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
