source tools/laypnr_hooks.tcl

# repair on extracted wires after detailed routing; each round routes what it changed and extracts again
proc repair_routed {setup_margin hold_margin {top_layer M6}} {
    global platform
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
}
