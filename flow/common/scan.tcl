# replace every plain flip-flop by the scan flip-flop of the same size and threshold, on the same nets,
# with its scan enable on the given net. The scan input stays open until the chains are stitched.
proc swap_scan_flops {enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet $enable_net]
    if {$enable eq "NULL"} { error "no net $enable_net" }
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} continue
        set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
        if {$scan_master eq "NULL"} { error "no scan flip-flop for $name" }
        set inst_name [$inst getName]
        set connections {}
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "$inst_name/$pin is not connected" }
            lappend connections $pin $net
        }
        set placed [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $inst_name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        if {$placed ne "NONE"} {
            $scan setOrient $orientation
            $scan setLocation {*}$location
            $scan setPlacementStatus $placed
        }
        incr swapped
    }
    return $swapped
}

# the scan flip-flops in the order of a chain through a set of them: down the west half and back up the east half,
# in bands of rows crossed alternately, so that the chain starts and ends near the north edge.
proc chain_order {flops band} {
    set points {}
    foreach inst $flops {
        lappend points [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
    set points [lsort -integer -index 1 $points]
    set middle [expr {[llength $points] / 2}]
    set order {}
    foreach half [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]] down {1 0} {
        set bands [dict create]
        foreach point $half {
            dict lappend bands [expr {[lindex $point 2] / $band}] $point
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$down} { set keys [lreverse $keys] }
        set east 1
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {!$east} { set row [lreverse $row] }
            foreach point $row { lappend order [lindex $point 0] }
            set east [expr {!$east}]
        }
    }
    return $order
}

# take out a cell that drove a constant to a scan output, and the tie cells that only it read.
proc remove_dangling {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
        }
    }
}

# stitch the scan flip-flops into chains of equal length, one for each vertical stripe of the die, from scan_in[k]
# to scan_out[k]. A buffer drives each scan output from the last flip-flop, in place of the constant of the RTL.
proc stitch_scan_chains {chains buffer} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst [[$inst getBBox] xMin]]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set buffer_master [$db findMaster $buffer]
    set lengths {}
    for {set k 0} {$k < $chains} {incr k} {
        set first [expr {$k * $count / $chains}]
        set last [expr {($k + 1) * $count / $chains - 1}]
        set stripe [lmap flop [lrange $flops $first $last] { lindex $flop 0 }]
        set order [chain_order $stripe [expr {round(2.16 * $dbu)}]]

        set scan_in [$block findBTerm "scan_in\[$k\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$k\]"]
            $scan_in connect $net
        }
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
        }

        set scan_out [$block findBTerm "scan_out\[$k\]"]
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { remove_dangling [$iterm getInst] }
        }
        set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $out_net
        set last_inst [lindex $order end]
        $driver setLocation [[$last_inst getBBox] xMin] [[$last_inst getBBox] yMin]
        $driver setPlacementStatus PLACED
        lappend lengths [llength $order]
    }
    return $lengths
}
