# The model writer leaves the full adders' CON to SN arcs out of its setup tables (tools/README.rst), so
# each input's worst setup is timed here with those arcs and without them, and a table of what the
# model lacks goes beside it, in ps for each data edge.
set adders [get_cells -quiet -hierarchical * -filter "ref_name =~ FAx*"]
set inputs [all_inputs -no_clocks]
set with_arcs [dict create]
foreach port $inputs {
    dict set with_arcs [get_full_name $port] [list [get_property $port slack_max_rise] [get_property $port slack_max_fall]]
}
set_disable_timing -from CON -to SN $adders
set lacks [open $out/mre_slice_$corner.adders w]
set count 0
foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} before [dict get $with_arcs $name] after [list [get_property $port slack_max_rise] \
            [get_property $port slack_max_fall]] {
        if {$before eq "INF" || $after eq "INF"} continue
        set gap [expr {$after - $before}]
        if {$gap > 0.005} {
            puts $lacks [format "%s %s %.3f" $name $edge $gap]
            incr count
        }
    }
}
close $lacks
puts "views: [llength $adders] full adders, $count input edges whose setup tables lack their CON to SN arcs"
unset_disable_timing -from CON -to SN $adders
