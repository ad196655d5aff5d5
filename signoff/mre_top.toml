include = "signoff/mre_top.limits.toml"
design = "design.json"
patience = 3

# the routed slice's views; an early run of the placed engine takes the placement abstract instead
[vars]
slice_lef = "build/mre_slice/views/mre_slice.lef"
slice_lib = "build/mre_slice/views/mre_slice"

[files]
synth = "build/mre_top/synth/mre_top.v"
def = "build/mre_top/final/6_final.def"
gds = "build/mre_top/final/mre_top.gds"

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
gds = "build/mre_slice/final/mre_slice.gds"
lib = { slow = "${slice_lib}_slow.lib", typical = "${slice_lib}_typical.lib", fast = "${slice_lib}_fast.lib" }
report = "build/signoff/mre_slice-full/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["fr_handle[0]", "fr_handle[1]", "fr_handle[12]", "fr_handle[13]", "fr_handle[24]", "fr_handle[25]", "fr_handle[36]", "fr_handle[37]"]
reason = "free link b returns only handles of count bank b, so bits 1 and 0 of each link's handle are the constant b"
