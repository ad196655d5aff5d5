source flow/common/clocks.tcl

# repair settings, times in ps, as in the release 1.0 routing stage
set setup_margin 20
set hold_margin 15
set placement_reach 20

# new loads on a clock leaf or a scan-enable net of release 1.0, at most
set leaf_cap 12
set enable_cap 4

read_db $::env(FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]

# the release 1.0 cells, held where they are; the global router follows what changes from here
remove_fillers
global_route -start_incremental
set start_cells [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
}

# registers by name, without the suffix that synthesis gives them
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set at [string first {$} $name]
    if {$at > 0} {
        dict set registers [string map {\\ {}} [string range $name 0 [expr {$at - 1}]]] $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name" }
    return [dict get $::registers $name]
}

proc output_net {name} {
    set net [[[register $name] findITerm QN] getNet]
    if {$net eq "NULL"} { error "$name has no output net" }
    return $net
}

proc next_state {name} {
    set iterm [[register $name] findITerm D]
    if {[$iterm getNet] eq "NULL"} { error "$name has no next-state net" }
    return $iterm
}

# link state of a port, in the order of the patch's link_next bits
set link_state {}
foreach name {wr_ptr send_ptr fetch_ptr high_ptr ack_ptr ack_next ack_after} {
    for {set bit 0} {$bit < 8} {incr bit} { lappend link_state "$name\[$bit\]" }
}
lappend link_state issue_held ack_ready ack_held eg_valid fetch_pending retry_pending head_sent head_parked \
    rewind {prefetch_count[0]} {prefetch_count[1]}
if {[llength $link_state] != 67} { error "link state has [llength $link_state] bits" }

# each port bit of the patch is a net of the database, or the next state of a register that the patch
# takes over
proc port_binding {port index} {
    set port_of [expr {$index / 8}]
    set bit [expr {$index % 8}]
    set prefix "gen_port\[$port_of\].u_port"
    switch -- $port {
        rst_n { return [list net $::patch_reset] }
        request_n { return [list net [output_net u_regs.request]] }
        write_n { return [list net [output_net u_regs.write]] }
        addr_n { return [list net [output_net "u_regs.addr\[$index\]"]] }
        wdata_n { return [list net [output_net "u_regs.wdata\[$index\]"]] }
        rdata_next { return [list net [[next_state "u_regs.rg_rdata\[$index\]"] getNet]] }
        rdata_next_eco { return [list next [next_state "u_regs.rg_rdata\[$index\]"]] }
        issue_valid {
            set replay [$::block findInst "gen_port\\\[$index\\\].u_port.u_replay.u_macro"]
            if {$replay eq "NULL"} { error "no replay buffer for port $index" }
            return [list net [[$replay findITerm wen_in] getNet]]
        }
        wr_ptr_n { return [list net [output_net "$prefix.wr_ptr\[$bit\]"]] }
        ack_ptr_n { return [list net [output_net "$prefix.ack_ptr\[$bit\]"]] }
        ack_advance_n { return [list net [output_net "$prefix.ack_advance\[$bit\]"]] }
        advance_next { return [list net [[next_state "$prefix.ack_advance\[$bit\]"] getNet]] }
        advance_next_eco { return [list next [next_state "$prefix.ack_advance\[$bit\]"]] }
        link_next - link_next_eco {
            set port_of [expr {$index / 67}]
            set name "gen_port\[$port_of\].u_port.[lindex $::link_state [expr {$index % 67}]]"
            if {$port eq "link_next"} { return [list net [[next_state $name] getNet]] }
            return [list next [next_state $name]]
        }
    }
    error "patch port $port has no binding"
}

# patch cells; its flip-flops become scan flip-flops, as every flip-flop of the slice
source $::env(PATCH)
set new_cells {}
set new_flops {}
# names as the database keeps them, with escaped brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

foreach {name master_name} $patch_cells {
    set name [db_name $name]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        set master_name SDFHx${size}_ASAP7_75t_$vt
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "cell $name exists already" }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    if {[string match SDFH* $master_name]} { lappend new_flops $inst }
}

# the patch takes the reset through a buffer of its own at the pin, so that its loads leave the release
# 1.0 reset tree as it was
set reset_pin [$block findBTerm rst_n]
set reset_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] eco_reset_buffer]
set patch_reset [odb::dbNet_create $block eco_reset]
[$reset_buffer findITerm A] connect [$reset_pin getNet]
[$reset_buffer findITerm Y] connect $patch_reset
lappend new_cells $reset_buffer

# bindings are read before any next-state pin moves
set bindings [dict create]
foreach {name pin kind reference} $patch_pins {
    if {$kind eq "port" && [lindex $reference 0] ne "clk"} {
        dict set bindings $reference [port_binding {*}$reference]
    }
}

# connections; a cell that drives a register's next state is placed beside that register
set taken_over 0
set anchors [dict create]
set patch_nets [list $patch_reset]
foreach {name pin kind reference} $patch_pins {
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    if {$kind eq "net"} {
        set net [$block findNet $reference]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $reference]
            lappend patch_nets $net
        }
        $iterm connect $net
        continue
    }
    if {[lindex $reference 0] eq "clk"} continue
    lassign [dict get $bindings $reference] role target
    if {$role eq "net"} {
        $iterm connect $target
    } else {
        # the register's next state now comes from the patch
        set net [odb::dbNet_create $block "eco_next_[incr taken_over]"]
        lappend patch_nets $net
        $target disconnect
        $target connect $net
        $iterm connect $net
        dict set anchors [$iterm getInst] [$target getInst]
    }
}
puts "patch: [llength $new_cells] cells, [llength $new_flops] flip-flops, $taken_over registers taken over"

# first places: the mean of the pins that each new cell meets, on nets of modest fanout, repeated
# until every new cell has one
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::first_places $inst]} { return [dict get $::first_places $inst] }
    if {[$inst getPlacementStatus] eq "NONE"} { return {} }
    return [centre $inst]
}

set first_places [dict create]
dict for {inst register} $anchors {
    dict set first_places $inst [centre $register]
}
set pin_box [$reset_pin getBBox]
dict set first_places $reset_buffer [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
for {set pass 0} {$pass < 8} {incr pass} {
    set waiting 0
    foreach inst $new_cells {
        if {[dict exists $first_places $inst]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set others [$net getITerms]
            if {[llength $others] > 40} continue
            foreach other $others {
                if {[$other getInst] eq $inst} continue
                set point [pin_point $other]
                if {$point eq {}} continue
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        if {$xs eq {}} {
            incr waiting
            continue
        }
        dict set first_places $inst [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
    if {$waiting == 0} break
}
foreach inst $new_cells {
    if {![dict exists $first_places $inst]} { error "[$inst getName] meets no placed cell" }
    $inst setLocation {*}[dict get $first_places $inst]
    $inst setPlacementStatus PLACED
}

# legal places for the new cells only
detailed_placement -max_displacement [list $placement_reach $placement_reach]

# clock: each new flip-flop joins the leaf of the nearest release 1.0 flip-flop on the ungated clock, so
# that its clock arrives with theirs and the skew at port registers holds
# the nearest candidate that has taken fewer than cap new cells
proc nearest {inst candidates {cap 1000000}} {
    global taken
    lassign [centre $inst] x y
    set best {}
    set distance inf
    foreach {candidate point} $candidates {
        if {[dict exists $taken $candidate] && [dict get $taken $candidate] >= $cap} continue
        set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $candidate
        }
    }
    if {$best eq {}} { error "no candidate left for [$inst getName]" }
    dict incr taken $best
    return $best
}

set leaf_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$clock getName]]} continue
    lappend leaf_flops $clock [centre $inst]
}
if {$leaf_flops eq {}} { error "no flip-flop on a clock leaf" }
set taken [dict create]
foreach flop $new_flops {
    [$flop findITerm CLK] connect [nearest $flop $leaf_flops $leaf_cap]
}

# scan: each new flip-flop enters the chain just ahead of the nearest release 1.0 flip-flop, and takes
# the scan enable of the nearest such flip-flop whose net has room
set old_flops {}
set enables {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    lappend old_flops $inst [centre $inst]
    lappend enables [[$inst findITerm SE] getNet] [centre $inst]
}
set stitched 0
set scan_nets {}
set taken [dict create]
foreach flop $new_flops {
    [$flop findITerm SE] connect [nearest $flop $enables $enable_cap]
}
set taken [dict create]
foreach flop $new_flops {
    set next [nearest $flop $old_flops]
    set scan_in [$next findITerm SI]
    set chain_net [$scan_in getNet]
    [$flop findITerm SI] connect $chain_net
    $scan_in disconnect
    $scan_in connect [[$flop findITerm QN] getNet]
    lappend scan_nets $chain_net
    incr stitched
}
global_connect
puts "patch: $stitched flip-flops stitched into the chains"

# nets whose pins changed: the patch's own, those it reads or takes over, the chains and the clock leaves
set touched [dict create]
foreach net [concat $patch_nets $scan_nets] { dict set touched [$net getName] 1 }
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
    }
}
puts "patch: [dict size $touched] nets to route again"
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $out/6_0_patch.v

# repair of the new logic; the release 1.0 cells keep their sizes and places
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
report_stage 6_0_patch
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement [list $placement_reach $placement_reach]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 0 }
}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "patch: $resized release 1.0 cells resized by the repair"
check_placement
estimate_parasitics -placement
report_stage 6_1_repair

# routes of the changed nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/6_2_route.drc -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage 6_2_route

# last misses on the routed wires: other thresholds of the same cells, whose pins are drawn alike, so
# that no wire changes
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage 6_3_threshold

# fill, checks and the final database, as in release 1.0
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_R]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} { $inst setPlacementStatus [dict get $start_cells $name] }
}
filler_placement $fill_cells
global_connect
check_placement
check_layout
check_antennas -report_file $out/antenna.rpt
save_stage 6_final
write_verilog -remove_cells $physical_cells $out/mre_slice.v
report_stage 6_final
report_clock_figures 6_final clk {slow fast}
