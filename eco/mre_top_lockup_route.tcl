read_lef $::env(SLICE_VIEWS)/mre_slice.lef
set signal_layers M2-M7
set top_layer M7
source eco/lockup_route.tcl
