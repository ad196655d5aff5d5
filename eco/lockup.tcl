# Lock-up latch where a scan chain goes from reg_clk flip-flops to clk flip-flops, on a routed database.
# In shift both pins carry one clock, and the reg_clk tree ends some 200 to 300 ps before the core registers'
# clock, so the clk flip-flop after the last reg_clk one would take that flip-flop's new bit in the same edge
# (a hold miss). A latch open while the launching clock is low (DLLx1) holds the bit until the launching clock
# falls, half a shift period later. Nothing of the start database is placed, moved, resized or removed: the
# latch goes into the free site nearest the capturing flip-flop that no M1 or M2 wiring covers.
source flow/mre_top/chains.tcl

read_db $::env(FROM)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
    report_stage 6_0_start
}
set chain $::env(LOCKUP_CHAIN)
set latch_master [$db findMaster $::env(LOCKUP_CELL)]
if {$latch_master eq "NULL"} { error "no cell $::env(LOCKUP_CELL)" }

# the chain from its scan input, through the buffers on the way, flip-flop by flip-flop
proc next_scan_input {net} {
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$name eq "SI"} { return $iterm }
            if {$name eq "A" && [regexp {^(BUF|HB)} $master]} {
                lappend frontier [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return NULL
}
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set flops {}
while {1} {
    set si [next_scan_input $net]
    if {$si eq "NULL"} break
    set inst [$si getInst]
    if {[lsearch -exact $flops $inst] >= 0} { error "scan chain $chain loops at [$inst getName]" }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
}
if {[llength $flops] < 2} { error "scan chain $chain: [llength $flops] flip-flops found" }

# its changes of clock
set hops {}
set to_register 0
for {set k 1} {$k < [llength $flops]} {incr k} {
    set from [clock_port [lindex $flops [expr {$k - 1}]]]
    set to [clock_port [lindex $flops $k]]
    if {$from eq "reg_clk" && $to eq "clk"} { lappend hops $k }
    if {$from eq "clk" && $to eq "reg_clk"} { incr to_register }
}
puts "lockup: scan chain $chain has [llength $flops] flip-flops, [llength $hops] changes from reg_clk to clk and\
    $to_register from clk to reg_clk"
if {[llength $hops] != 1} { error "scan chain $chain: [llength $hops] changes from reg_clk to clk, where one is expected" }

# cells of the start database stay where they are
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
}

# rows, cells and M1 and M2 wiring within a window around a point, as occupied stretches of each row
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc occupied {wx0 wy0 wx1 wy1} {
    global block rows row_height
    set taken [dict create]
    set add {apply {{taken_name rows x0 y0 x1 y1} {
        upvar $taken_name taken
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1
            if {$ry0 < $y1 && $ry1 > $y0} { dict lappend taken $ry0 [list $x0 $x1] }
        }
    }}}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
        {*}$add taken $rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        {*}$add taken $rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape xMax] < $wx0 || [$shape xMin] > $wx1 || [$shape yMax] < $wy0 || [$shape yMin] > $wy1} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {M1 M2}} continue
            {*}$add taken $rows [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
    return $taken
}

# the free place nearest a point for a cell of this master, within a window of the given half size
proc nearest_free {master cx cy half} {
    global rows
    set width [$master getWidth]
    set height [$master getHeight]
    set wx0 [expr {$cx - $half}]
    set wx1 [expr {$cx + $half}]
    set wy0 [expr {$cy - $half}]
    set wy1 [expr {$cy + $half}]
    set taken [occupied $wx0 $wy0 $wx1 $wy1]
    set best {}
    set best_cost inf
    foreach row $rows {
        lassign $row x0 y0 x1 y1 orient site
        if {$y0 < $wy0 || $y0 + $height > $wy1} continue
        set busy [expr {[dict exists $taken $y0] ? [lsort -integer -index 0 [dict get $taken $y0]] : {}}]
        set from [expr {$x0 + ((max($wx0, $x0) - $x0 + $site - 1) / $site) * $site}]
        set to [expr {$x0 + ((min($wx1, $x1) - $x0) / $site) * $site}]
        for {set x $from} {$x + $width <= $to} {incr x $site} {
            set free 1
            foreach span $busy {
                lassign $span start end
                if {$start < $x + $width && $end > $x} { set free 0; break }
            }
            if {!$free} continue
            set cost [expr {abs($x + $width / 2.0 - $cx) + abs($y0 + $height / 2.0 - $cy)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y0 $orient]
            }
        }
    }
    return $best
}

# the latch, clocked with the launching flip-flop, between its output and the capturing flip-flop's scan input
set k [lindex $hops 0]
set launch [lindex $flops [expr {$k - 1}]]
set capture [lindex $flops $k]
set si [$capture findITerm SI]
set data_net [$si getNet]
set clock_net [[$launch findITerm CLK] getNet]
set name $::env(LOCKUP_NAME)
set latch [odb::dbInst_create $block $latch_master $name]
set out_net [odb::dbNet_create $block ${name}_q]
[$latch findITerm D] connect $data_net
[$latch findITerm CLK] connect $clock_net
[$latch findITerm Q] connect $out_net
$si disconnect
$si connect $out_net
puts "lockup: $name between [$launch getName] (clock net [$clock_net getName]) and [$capture getName]"

set box [$capture getBBox]
set cx [expr {([$box xMin] + [$box xMax]) / 2}]
set cy [expr {([$box yMin] + [$box yMax]) / 2}]
set place {}
foreach half {5 10 20 40} {
    set place [nearest_free $latch_master $cx $cy [expr {round($half * $dbu)}]]
    if {$place ne {}} break
}
if {$place eq {}} { error "no free place within 40 um of [$capture getName]" }
lassign $place x y orient
$latch setOrient $orient
$latch setLocation $x $y
$latch setPlacementStatus PLACED
$latch setDoNotTouch 1
puts [format "lockup: %s at %.3f %.3f um, %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]

# the nets whose pins changed lose their wiring, and are routed again in a session of their own
set changed_nets [list $data_net $clock_net $out_net]
foreach changed $changed_nets {
    set wire [$changed getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set list [open $out/lockup_nets.txt w]
foreach changed $changed_nets { puts $list [$changed getName] }
close $list

# fill, supplies and checks
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $start_cells $inst_name]} { $inst setPlacementStatus [lindex [dict get $start_cells $inst_name] 0] }
}
check_placement
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
# a database read from a DEF keeps no connection rules, so the latch and the new fill get them here
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
set changed 0
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $start_cells $inst_name]} continue
    lassign [dict get $start_cells $inst_name] status master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr changed
    }
}
if {$changed} { error "$changed cells of the start database changed" }
save_stage 6_1_lockup
