foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# sign-off figures of this mode and corner, in ns; an endpoint listed for several path groups takes its worst
set reference [open $::env(REFERENCE) r]
set expected {}
while {[gets $reference line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        worst { dict set expected worst [lindex $fields 1] [lindex $fields 2] }
        slack {
            lassign $fields -> side role port slack name
            if {![dict exists $expected $side $name] || $slack < [dict get $expected $side $name]} {
                dict set expected $side $name $slack
            }
        }
    }
}
close $reference

set tolerance $::env(TOLERANCE_PS)
set report [open $::env(OUT) w]
set failed 0
foreach side {max min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set signed [expr {[dict get $expected worst $side] * 1e3}]
    set verdict [expr {abs($worst - $signed) <= $tolerance ? "match" : "MISMATCH"}]
    if {$verdict ne "match"} { set failed 1 }
    puts $report [format "worst %s slack %.2f ps, sign-off %.2f ps: %s" $side $worst $signed $verdict]

    # every endpoint that sign-off lists
    set apart 0
    set largest 0.0
    set farthest ""
    set count 0
    dict for {name slack} [dict get $expected $side] {
        set object [get_pins -quiet $name]
        if {$object eq ""} { set object [get_ports $name] }
        set here [get_property $object slack_$side]
        set difference [expr {abs($here - $slack * 1e3)}]
        if {$difference > $tolerance} { incr apart }
        if {$difference > $largest} {
            set largest $difference
            set farthest $name
        }
        incr count
    }
    if {$apart} { set failed 1 }
    puts $report [format "%s: %d endpoints, %d beyond %.1f ps, largest difference %.2f ps (%s)" \
        $side $count $apart $tolerance $largest $farthest]
}
close $report
exit $failed
