include = "signoff/mre_slice.limits.toml"
design = "designs/mre_slice.json"

[files]
synth = "build/mre_slice/synth/mre_slice.v"
def = "build/mre_slice/final/6_final.def"
gds = "build/mre_slice/final/mre_slice.gds"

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

[[allow]]
what = "unread_input"
names = ["rg_wdata[11]", "rg_wdata[12]", "rg_wdata[13]", "rg_wdata[14]", "rg_wdata[15]", "rg_wdata[16]", "rg_wdata[17]", "rg_wdata[18]", "rg_wdata[19]", "rg_wdata[20]", "rg_wdata[21]", "rg_wdata[22]", "rg_wdata[23]", "rg_wdata[24]", "rg_wdata[25]", "rg_wdata[26]", "rg_wdata[27]", "rg_wdata[28]", "rg_wdata[29]", "rg_wdata[30]", "rg_wdata[31]"]
reason = "the slice registers take write data only for ERR_INJECT, bits 10 to 0, and their counters clear on any write"
