# x of every pin track on a vertical layer inside [left, right], away from the supply straps given as {start end} pairs
proc free_tracks {left right straps} {
    global pin_pitch pin_offset
    set clearance 0.1
    set tracks {}
    set first [expr {int(ceil(($left - $pin_offset) / $pin_pitch))}]
    for {set i $first} {$pin_offset + $i * $pin_pitch <= $right} {incr i} {
        set x [expr {$pin_offset + $i * $pin_pitch}]
        set clear 1
        foreach strap $straps {
            lassign $strap start end
            if {$x > $start - $clearance && $x < $end + $clearance} {
                set clear 0
                break
            }
        }
        if {$clear} { lappend tracks $x }
    }
    return $tracks
}

# spread the pins evenly over the free tracks of a stretch of the south or north edge
proc place_edge_pins {names edge left right straps} {
    global pin_layer pin_depth die_height
    set tracks [free_tracks $left $right $straps]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "$count pins do not fit between $left and $right on the $edge edge"
    }
    set y [expr {$edge eq "south" ? $pin_depth / 2 : $die_height - $pin_depth / 2}]
    set step [expr {double([llength $tracks]) / $count}]
    set i 0
    foreach name $names {
        set x [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_depth]
        incr i
    }
}

# bit names of a bus port, lowest first, or the name of a single-bit port
proc port_bits {name {low ""} {high ""}} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
    set bits {}
    if {$low eq ""} {
        set low 0
        while {[$block findBTerm "$name\[$low\]"] eq "NULL" && $low < 4096} { incr low }
        set high $low
        while {[$block findBTerm "$name\[[expr {$high + 1}]\]"] ne "NULL"} { incr high }
    }
    for {set i $low} {$i <= $high} {incr i} {
        if {[$block findBTerm "$name\[$i\]"] eq "NULL"} { error "no port $name\[$i\]" }
        lappend bits "$name\[$i\]"
    }
    return $bits
}
