# spare islands on a routed database: each island's spares and tie cells go into free sites of its box,
# nearest its centre first, and nothing of the start database is placed, moved, resized or removed
source eco/spare_plan.tcl

read_db $::env(FROM)
set block [ord::get_db_block]
set db [ord::get_db]
read_spare_plan eco/spare_plan.txt $::env(DESIGN)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
    report_stage 6_0_start
}

# cells of the start database stay where they are
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
    $inst setPlacementStatus LOCKED
}

# occupied stretches of each row after the fillers are gone, in database units
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box dy] <= $row_height} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        continue
    }
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} { dict lappend taken $y0 [list [$box xMin] [$box xMax]] }
    }
}
# A new cell's pins on M1 are reached through M2 from above, so a place under another net's M1 or its
# vias to M2 is taken, and one under its M2 wires is taken too unless the box has no other.
set wired [dict create]
set wired_m2 [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        set key [expr {[$shape yMin] / $row_height * $row_height}]
        foreach y [lsort -unique [list $key [expr {[$shape yMax] / $row_height * $row_height}]]] {
            if {$layer eq "M1"} {
                dict lappend wired $y [list [$shape xMin] [$shape xMax]]
            } else {
                dict lappend wired_m2 $y [list [$shape xMin] [$shape xMax]]
            }
        }
    }
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} { dict lappend taken $y0 [list [$box xMin] [$box xMax]] }
    }
}
foreach box $spare_keepouts {
    lassign [lmap value $box {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$y0 < $ky1 && $y1 > $ky0} { dict lappend taken $y0 [list $kx0 $kx1] }
    }
}

# free stretches of a row inside [from, to), on the row's sites
proc free_stretches {row from to strict} {
    global taken wired wired_m2
    lassign $row x0 y0 x1 y1 orient site
    set from [expr {max($from, $x0)}]
    set from [expr {$x0 + (($from - $x0 + $site - 1) / $site) * $site}]
    set to [expr {min($to, $x1)}]
    set to [expr {$x0 + (($to - $x0) / $site) * $site}]
    set busy {}
    set sources [list $taken $wired]
    if {$strict} { lappend sources $wired_m2 }
    foreach source $sources {
        if {[dict exists $source $y0]} { lappend busy {*}[dict get $source $y0] }
    }
    set busy [lsort -integer -index 0 $busy]
    set stretches {}
    set at $from
    foreach span $busy {
        lassign $span start end
        if {$end <= $at} continue
        if {$start >= $to} break
        if {$start > $at} { lappend stretches [list $at [expr {$x0 + (($start - $x0) / $site) * $site}]] }
        set at [expr {max($at, $x0 + (($end - $x0 + $site - 1) / $site) * $site)}]
    }
    if {$at < $to} { lappend stretches [list $at $to] }
    return $stretches
}

# length of other nets' M2 wiring over a stretch of a row
proc m2_over {y from to} {
    global wired_m2
    set length 0
    if {![dict exists $wired_m2 $y]} { return 0 }
    foreach span [dict get $wired_m2 $y] {
        lassign $span start end
        set length [expr {$length + max(0, min($end, $to) - max($start, $from))}]
    }
    return $length
}

# the free place inside the box nearest its centre for a cell of this width; where every place lies under
# M2 wiring, the one under the least of it, site by site
proc nearest_place {width height box strict target} {
    global rows
    lassign $box bx0 by0 bx1 by1
    set cx [expr {($bx0 + $bx1) / 2.0}]
    set cy [expr {($by0 + $by1) / 2.0}]
    if {$target ne {}} { lassign $target cx cy }
    set best {}
    set best_cost inf
    foreach row $rows {
        lassign $row x0 y0 x1 y1 orient site
        if {$y0 < $by0 || $y0 + $height > $by1} continue
        foreach stretch [free_stretches $row $bx0 $bx1 $strict] {
            lassign $stretch start end
            if {$end - $start < $width} continue
            if {$strict} {
                set x [expr {round($cx - $width / 2.0)}]
                set x [expr {$x0 + (($x - $x0) / $site) * $site}]
                set places [list [expr {min(max($x, $start), $end - $width)}]]
            } else {
                set places {}
                for {set x $start} {$x + $width <= $end} {incr x $site} { lappend places $x }
            }
            foreach x $places {
                set cost [expr {abs($x + $width / 2.0 - $cx) + abs($y0 + $height / 2.0 - $cy)}]
                if {!$strict} { set cost [expr {$cost + 1000.0 * [m2_over $y0 $x [expr {$x + $width}]]}] }
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $x $y0 $orient]
                }
            }
        }
    }
    return $best
}

# cells with M2 shapes of their own, which no other net's M2 wiring may cross
proc has_m2 {master} {
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { return 1 }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { return 1 }
            }
        }
    }
    return 0
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    return $master
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}

proc output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
    }
    error "[$master getName] has no output"
}

# place one cell in the free place of the box nearest the target
proc place_spare {inst box target} {
    global taken under_m2 homeless new_cells
    set master [$inst getMaster]
    set place [nearest_place [$master getWidth] [$master getHeight] $box 1 $target]
    if {$place eq {} && ![has_m2 $master]} {
        set place [nearest_place [$master getWidth] [$master getHeight] $box 0 $target]
        incr under_m2
    }
    if {$place eq {}} {
        lappend homeless [$inst getName]
        return
    }
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
    lappend new_cells $inst
}

# a tie cell and its net for a group of spare pins, beside the group's centre
proc tie_group {island level index master pins box} {
    global block tie_nets
    set name u_spare_${island}_tie[string map {low lo high hi} $level]
    set net_name u_spare_${island}_$level
    if {$index ne ""} {
        append name _$index
        append net_name _$index
    }
    set tie [odb::dbInst_create $block [spare_master $master] $name]
    set net [odb::dbNet_create $block $net_name]
    [$tie findITerm [output_pin [$tie getMaster]]] connect $net
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        $iterm connect $net
        set pin_box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    }
    place_spare $tie $box [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    lappend tie_nets $net
}

# islands: the widest cells first, each in the free place nearest the centre, then tie cells, each holding
# the inputs of neighbouring spares along the rows, at most the plan's count of pins
set new_cells {}
set tie_nets {}
set under_m2 0
set homeless {}
foreach island $spare_islands {
    lassign $island name cx cy half_width half_height
    set box [list [expr {round(($cx - $half_width) * $dbu)}] [expr {round(($cy - $half_height) * $dbu)}] \
        [expr {round(($cx + $half_width) * $dbu)}] [expr {round(($cy + $half_height) * $dbu)}]]
    set spares {}
    set high_pins [dict create]
    foreach kind $spare_kinds {
        lassign $kind kind_name master_name count high
        set master [spare_master $master_name]
        for {set index 1} {$index <= $count} {incr index} {
            set inst [odb::dbInst_create $block $master u_spare_${name}_${kind_name}_$index]
            lappend spares $inst
            dict set high_pins $inst $high
        }
    }
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $spares] {
        place_spare $inst $box {}
    }
    if {$homeless ne {}} continue

    set low {}
    set high {}
    foreach inst [lsort -command {apply {{a b} {
            set first [$a getBBox]
            set second [$b getBBox]
            if {[$first yMin] != [$second yMin]} { return [expr {[$first yMin] - [$second yMin]}] }
            return [expr {[$first xMin] - [$second xMin]}]
        }}} $spares] {
        set pins {}
        foreach pin [input_pins [$inst getMaster]] {
            if {$pin in [dict get $high_pins $inst]} {
                lappend high [$inst findITerm $pin]
            } else {
                lappend pins [$inst findITerm $pin]
            }
        }
        lappend low $pins
    }
    set limit [dict get $spare_tie_pins low]
    set pins [concat {*}$low]
    set count [expr {([llength $pins] + $limit - 1) / $limit}]
    set groups {}
    for {set group 0} {$group < $count} {incr group} {
        lappend groups [lrange $pins [expr {$group * [llength $pins] / $count}] [expr {($group + 1) * [llength $pins] / $count - 1}]]
    }
    set index 0
    foreach group $groups {
        tie_group $name low [incr index] $spare_tie_low $group $box
    }
    if {[llength $high] > [dict get $spare_tie_pins high]} { error "island $name has more high pins than one tie cell takes" }
    if {$high ne {}} { tie_group $name high "" $spare_tie_high $high $box }
    puts [format "spares: island %s at %.3f %.3f, %d spares, %d tie cells" $name $cx $cy [llength $spares] \
        [expr {[llength $groups] + ($high ne {})}]]
}
if {$homeless ne {}} { error "no free place in its island for [llength $homeless] cells: $homeless" }
foreach inst $new_cells { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }
puts "spares: [llength $new_cells] cells in [llength $spare_islands] islands, [llength $tie_nets] tie nets, $under_m2 under M2 wiring"

# fill, supplies and checks
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 0] }
}
check_placement
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[lindex [dict get $start_cells $name] 1] ne [[$inst getMaster] getName]} { incr changed }
}
if {$changed} { error "$changed cells of the start database changed" }
save_stage 6_1_spares
