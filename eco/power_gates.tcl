# memory clock gates on a routed database: each clock pin of each memory gets a clock gate, enabled by that
# port's own enable, between the memory's clock buffer and the pin
source flow/common/clocks.tcl

# gate cell, hold slack to keep and setup slack that hold buffers may not go below, in ps, and how far
# legalization may move a new cell, in um. The gate
# delays the memory's clock, which takes hold slack from its inputs: the SLVT gate of size 5 left the
# least loss with the ENA setup slack intact.
set gate_master ICGx5_ASAP7_75t_SL
set hold_margin 3
set setup_margin 15
set placement_reach 10

read_db $::env(FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
}
report_stage 6_0_start

# cells of the start database stay where they are
remove_fillers
global_route -start_incremental
set start_cells [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# test enable nets by place, from the clock gates already there
set test_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} { lappend test_nets $net [centre $inst] }
}
if {$test_nets eq {}} { error "no clock gate with a test enable" }

proc nearest_net {point candidates} {
    lassign $point x y
    set best {}
    set distance inf
    foreach {net other} $candidates {
        set d [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    return $best
}

# the memories' clock pins with their enables and the gate names that the RTL gives, from the level's
# own script
if {![info exists gated_pins]} { error "no memory clock pins to gate" }

# clock arrivals at each memory clock pin at both corners, and the hold slack of each memory input,
# before the gates
proc sta_pin {iterm} {
    return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}
set early_clock [dict create]
set late_clock [dict create]
set input_hold [dict create]
foreach inst [$block getInsts] {
    set macro [[$inst getMaster] getName]
    if {![dict exists $gated_pins $macro]} continue
    foreach pin {rclk wclk clk} {
        if {[$inst findITerm $pin] eq "NULL"} continue
        dict set early_clock [list $inst $pin] [get_property [sta_pin [$inst findITerm $pin]] arrival_min_rise]
        dict set late_clock [list $inst $pin] [get_property [sta_pin [$inst findITerm $pin]] arrival_max_rise]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {rclk wclk clk}} continue
        set slack [get_property [sta_pin $iterm] slack_min]
        if {$slack ne "INF"} { dict set input_hold $iterm $slack }
    }
}

set master [$db findMaster $gate_master]
if {$master eq "NULL"} { error "no cell $gate_master" }
set new_cells {}
set touched [dict create]
set memories {}
foreach inst [$block getInsts] {
    if {[dict exists $gated_pins [[$inst getMaster] getName]]} { lappend memories $inst }
}
foreach inst $memories {
    set macro [[$inst getMaster] getName]
    set memory [$inst getName]
    if {![regexp {^(.*)\.u_macro$} $memory -> wrapper]} { error "$memory is not a wrapper's macro" }
    foreach {pin enable gate tap} [dict get $gated_pins $macro] {
        set clock_pin [$inst findITerm $pin]
        set clock_net [$clock_pin getNet]
        set enable_net [[$inst findITerm $enable] getNet]
        if {$clock_net eq "NULL" || $enable_net eq "NULL"} { error "$memory/$pin or $enable is not connected" }

        # a gate that taps the tree takes its clock ahead of the memory's clock buffer, beside it
        if {$tap eq "tree"} {
            foreach other [$clock_net getITerms] {
                if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
                    set clock_net [[[$other getInst] findITerm A] getNet]
                }
            }
        }
        set name "$wrapper.$gate.u_icg"
        if {[$block findInst $name] ne "NULL"} { error "cell $name exists already" }
        set icg [odb::dbInst_create $block $master $name]
        set gated_net [odb::dbNet_create $block "$wrapper.$gate.gated_clk"]
        $gated_net setSigType CLOCK
        [$icg findITerm CLK] connect $clock_net
        [$icg findITerm ENA] connect $enable_net
        [$icg findITerm SE] connect [nearest_net [centre $inst] $test_nets]
        if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
        $clock_pin connect $gated_net
        [$icg findITerm GCLK] connect $gated_net

        # first place at the memory's clock pin
        set box [$clock_pin getBBox]
        $icg setLocation [expr {[$box xMin] - [$master getWidth]}] [$box yMin]
        $icg setPlacementStatus PLACED
        lappend new_cells $icg
        foreach iterm [$icg getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
        }
    }
}
global_connect
puts "gates: [llength $new_cells] memory clock gates, [dict size $touched] nets to route again"

# legal places for the gates only
detailed_placement -max_displacement [list $placement_reach $placement_reach]
foreach inst $new_cells {
    set box [$inst getBBox]
    puts "gates: [$inst getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}
report_stage 6_1_gates

# A memory clock pin left free loses the load of the pin that its gate took over, and so would be clocked
# early. Its buffer becomes the buffer, no wider, whose arrivals at the pin come closest to those before
# the gates, with the slow corner no earlier and the fast corner no later where one does: the level
# above uses both the setup and the hold slack of the inputs that the pin clocks.
set buffer_swaps 0
dict for {key before} $early_clock {
    lassign $key inst pin
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {[string match *.gated_clk [$net getName]]} continue
    set driver {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} continue
    set clock_pin [sta_pin $iterm]
    set late_before [dict get $late_clock $key]
    set width [[$driver getMaster] getWidth]
    set best {}
    set best_score inf
    foreach candidate [$db getLibs] {
        foreach master [$candidate getMasters] {
            set name [$master getName]
            if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $name] || [$master getWidth] > $width} continue
            $driver swapMaster $master
            set late [expr {[get_property $clock_pin arrival_max_rise] - $late_before}]
            set early [expr {[get_property $clock_pin arrival_min_rise] - $before}]
            set score [expr {abs($late) + abs($early) + 100.0 * (max(0.0, -0.5 - $late) + max(0.0, $early - 0.5))}]
            if {$score < $best_score} {
                set best_score $score
                set best $master
            }
        }
    }
    $driver swapMaster $best
    if {[$best getName] ne [dict get $start_masters [$driver getName]]} {
        incr buffer_swaps
        if {[$best getWidth] != $width} {
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] in {SIGNAL CLOCK}} {
                    dict set touched [[$other getNet] getName] 1
                }
            }
        }
    }
    puts [format "gates: %s/%s clock %.1f ps late and %.1f ps early against its arrivals before the gates, buffer %s" \
        [$inst getName] $pin [expr {[get_property $clock_pin arrival_max_rise] - $late_before}] \
        [expr {[get_property $clock_pin arrival_min_rise] - $before}] [$best getName]]
}
puts "gates: $buffer_swaps memory clock buffers resized"

# hold at the memories' inputs. The gate delays the memory's clock, so each memory input whose hold slack
# fell gets buffers in front of its own pin, on no other path, until the slack that it had before its
# gate is back, up to hold_keep. The slice's port paths to registers keep their delays, because the level
# above uses their slack, and a buffer stays only where the pin's setup slack can pay for it.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_keep 20
set buffered 0
set undone 0
dict for {iterm before} $input_hold {
    set pin [sta_pin $iterm]
    set target [expr {min($before, $hold_keep)}]
    for {set count 0} {$count < 4} {incr count} {
        if {[get_property $pin slack_min] >= $target - 0.5} break
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location \
            -buffer_name eco_hold -net_name eco_hold]
        set inst [$block findInst [get_full_name $buffer]]
        if {[get_property $pin slack_max] < $setup_margin} {
            # the pin's setup slack can't pay for this buffer: it goes again
            set new_net [$iterm getNet]
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL"} { $other disconnect }
            }
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $new_net
            incr undone
            break
        }
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        incr buffered
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} { dict set touched [$other_net getName] 1 }
        }
    }
    if {[get_property $pin slack_min] < $target - 0.5} {
        puts [format "gates: %s/%s keeps %.1f ps of hold, %.1f before its gate" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [get_property $pin slack_min] $before]
    }
}
puts "gates: $undone hold buffers taken out again for setup"
detailed_placement -max_displacement [list $placement_reach $placement_reach]
puts "gates: $buffered hold buffers at memory pins, [llength $new_cells] new cells, [dict size $touched] nets to route again"
check_placement
report_stage 6_1_hold

# routes of the changed nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/6_2_route.drc -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage 6_2_route

# fill, checks and the final database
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
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "gates: $resized cells of the start database resized"
save_stage 6_final
write_verilog -remove_cells $physical_cells $out/$::env(DESIGN).v
report_stage 6_final
