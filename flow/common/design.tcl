# after the platform: wires, cells the repairs may not use, and a place to write
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
set out $::env(OUT)
file mkdir $out

proc save_stage {name} {
    global out
    write_db $out/$name.odb
    write_def $out/$name.def
}

proc report_stage {name} {
    global out
    set worst [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set taps 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $size}]
        } else {
            incr cells
            set area [expr {$area + $size}]
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set utilization [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]
    set figures [open $out/$name.figures w]
    puts $figures [format "wns_ns %.4f" [expr {min(0.0, $worst) / 1000.0}]]
    puts $figures [format "worst_slack_ns %.4f" [expr {$worst / 1000.0}]]
    puts $figures [format "tns_ns %.3f" [expr {$total / 1000.0}]]
    puts $figures [format "hold_ns %.4f" [expr {$hold / 1000.0}]]
    puts $figures "cells $cells"
    puts $figures "taps $taps"
    puts $figures [format "cell_area_um2 %.1f" $area]
    puts $figures [format "tap_area_um2 %.1f" $tap_area]
    puts $figures [format "macro_area_um2 %.1f" $macro_area]
    puts $figures [format "core_area_um2 %.1f" $core_area]
    puts $figures [format "utilization_pct %.1f" $utilization]
    puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
    close $figures
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$name.hold.rpt
    report_tns > $out/$name.tns.rpt
}

# constraints that match nothing stop the flow
proc read_constraints {file} {
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    if {[regexp {not found} $messages]} { error "$file names objects that the design lacks" }
    if {[info procs after_constraints] ne ""} { after_constraints }
}

# so do unconstrained ports and endpoints
proc check_constraints {} {
    with_output_to_variable messages { check_setup -verbose }
    puts -nonewline $messages
    if {[regexp {Warning} $messages]} { error "the constraints leave paths or ports untimed" }
}

# macros inside the core, on the grid and apart; every supply pin on its net
proc check_layout {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} { error "[$inst getName] is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "[$inst getName] lies outside the core"
        }
        foreach other $boxes {
            lassign $other name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "[$inst getName] overlaps $name"
            }
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}
