# clock arrival at every flip-flop clock pin of a corner, macros aside, midway between early and late
proc clock_arrivals {clock corner} {
    set head "($clock ^) r "
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] in $::macros} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $arrivals
}

# clock pins of the flip-flops that capture from an input or launch to an output
proc port_register_pins {} {
    set pins {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
            dict set pins [get_full_name $clock_pin] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin is_clock]} { dict set pins [get_full_name $pin] 1 }
    }
    return [dict keys $pins]
}

# insertion and skew of a clock at each corner, in ps, into OUT/NAME.clock
proc report_clock_figures {name clock corners} {
    global out
    set ports [port_register_pins]
    set figures [open $out/$name.clock w]
    foreach corner $corners {
        set arrivals [clock_arrivals $clock $corner]
        set times [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set deviation 0.0
        set worst ""
        foreach pin $ports {
            if {![dict exists $arrivals $pin]} continue
            set gap [expr {abs([dict get $arrivals $pin] - $mean)}]
            if {$gap > $deviation} {
                set deviation $gap
                set worst $pin
            }
        }
        puts $figures [format "%s flops %d" $corner [llength $times]]
        puts $figures [format "%s insertion_min_ps %.1f" $corner [tcl::mathfunc::min {*}$times]]
        puts $figures [format "%s insertion_max_ps %.1f" $corner [tcl::mathfunc::max {*}$times]]
        puts $figures [format "%s insertion_mean_ps %.1f" $corner $mean]
        puts $figures [format "%s port_registers %d" $corner [llength $ports]]
        puts $figures [format "%s port_skew_ps %.1f %s" $corner $deviation $worst]
    }
    close $figures
}
