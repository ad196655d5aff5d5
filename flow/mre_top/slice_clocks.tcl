# clock arrival at every flip-flop clock pin of a corner, midway between early and late; the memories and
# the slices' clock pins are left out, since their latency lies inside them
proc clock_arrivals {clock corner} {
    set head "($clock ^) r "
    set skip [concat $::macros mre_slice]
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] in $skip} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $arrivals
}

# clock arrival at each slice's clk pin, in ps, into OUT/NAME.slices
proc report_slice_clocks {name clock corners} {
    global out
    set head "($clock ^) r "
    set figures [open $out/$name.slices w]
    foreach corner $corners {
        foreach pin [get_pins -quiet u_slice*/clk] {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "no arrival of $clock at [get_full_name $pin]"
            }
            puts $figures [format "%s %s %.1f %.1f" $corner [get_full_name $pin] $early $late]
        }
    }
    close $figures
}

# worst slack in ps of the paths between a slice and its port links, of one kind and corner
proc link_slack {slice ports direction delay corner} {
    set pins [get_pins $slice/* -filter "direction == $direction"]
    set ends [expr {$direction eq "input" ? [list -from $ports -to $pins] : [list -from $pins -to $ports]}]
    if {[catch {find_timing_paths -path_delay $delay {*}$ends -scene $corner -group_path_count 1} paths] || [llength $paths] == 0} {
        error "no $delay path between $slice and its port links ($direction pins, $corner)"
    }
    return [get_property [lindex $paths 0] slack]
}

proc link_figures {slice inputs outputs} {
    set figures {}
    foreach {name ports direction delay corner} [list \
            in_hold_fast $inputs input min fast out_hold_fast $outputs output min fast \
            in_hold_slow $inputs input min slow out_hold_slow $outputs output min slow \
            in_setup_slow $inputs input max slow out_setup_slow $outputs output max slow] {
        dict set figures $name [link_slack $slice $ports $direction $delay $corner]
    }
    return $figures
}

# the least slack of the port links, each kind less its reserve
proc link_score {slice inputs outputs setup_reserve hold_reserve} {
    set figures [link_figures $slice $inputs $outputs]
    set score 1e9
    dict for {name slack} $figures {
        set reserve [expr {[string match *setup* $name] ? $setup_reserve : $hold_reserve}]
        set score [expr {min($score, $slack - $reserve)}]
    }
    return $score
}

proc link_report {slice inputs outputs} {
    set text {}
    dict for {name slack} [link_figures $slice $inputs $outputs] {
        lappend text [format "%s %.1f" $name $slack]
    }
    return [join $text ", "]
}

# a buffer of the given cell between a slice's clk pin and the tree, beside the pin
proc offset_slice_clock {slice cell} {
    set block [ord::get_db_block]
    set inst [$block findInst $slice]
    set pin [$inst findITerm clk]
    set feed [$pin getNet]
    set name [string map {. _ [ _ ] _} $slice]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkoffset_$name]
    set net [odb::dbNet_create $block clkoffset_net_$name]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x [expr {$y + [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_offset {slice buffer} {
    set block [ord::get_db_block]
    set pin [[$block findInst $slice] findITerm clk]
    set net [$pin getNet]
    set feed [[$buffer findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $feed
}
