source flow/common/clocks.tcl
source flow/mre_top/slice_clocks.tcl

# tree and repair settings, times in ps and distances in um
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_slew 50
set clock_max_skew 30
set memory_buffer_offset 1.5
set setup_margin 20
set hold_margin 15

# the slices' timing views of each corner, then the placed engine
foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/mre_slice_$corner.lib
}
read_db $::env(FROM)
read_constraints $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# input buffers
# Every input that switches gets a buffer beside its pin for the engine's own logic. Slice pins stay on the
# port's net, since each slice buffers its own inputs. scan_en and test_mode are held by case analysis.
set port_buffer BUFx2_ASAP7_75t_R
set constant_inputs {clk reg_clk scan_en test_mode}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $constant_inputs} continue
    set net [$bterm getNet]
    set logic {}
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} { lappend logic $iterm }
    }
    if {[llength $logic] == 0} continue
    if {[llength $logic] == 1 && [string match BUF* [[[[lindex $logic 0] getInst] getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set pins [lmap iterm $logic { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set buffer [insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $port_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name input_buffer -net_name input_net]
    set_dont_touch $buffer
}
detailed_placement

# clock wires are estimated on M5, where the tree is routed; the platform's figure is for M2
set_wire_rc -clock -layer M5

# memory clocks
# The tree builder would give the group table and the count banks a macro tree of their own, clocked well
# ahead of the flip-flops around them. Their clock pins are taken off the clock net here and hung on the
# register tree below. The slices stay on the net: their views give the tree their internal latency.
set clock_net [$block findNet clk]
set memory_clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macros} continue
    foreach pin [dict get {fakeram_256x128 {clk} fakeregfile_128x64 {rclk wclk}} $master] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $clock_net} { error "[$inst getName]/$pin is not on clk" }
        $iterm disconnect
        lappend memory_clock_pins $iterm
    }
}

# tree
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_buffer $clock_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none
report_cts -out_file $out/4_1_cts.rpt

# leaf nets of the register tree
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]]} {
            dict set leaves [$net getName] $net
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
}

# a clock buffer for each memory, fed from the net that feeds the nearest leaf buffer
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach inst [lsort -unique [lmap iterm $memory_clock_pins { $iterm getInst }]] {
    set pins {}
    foreach iterm $memory_clock_pins {
        if {[$iterm getInst] eq $inst} { lappend pins $iterm }
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 1e12
    dict for {name net} $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $driver
            }
        }
    }
    set feed [[[$best getInst] findITerm A] getNet]
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    $buffer setLocation [expr {$x + round($side * $memory_buffer_offset * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    puts "clock: [$inst getName] on [$net getName] from [$feed getName], next to [[$best getInst] getName]"
}
global_connect
detailed_placement

# constraints again, now that the port budgets can count from the mean arrival of the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
save_stage 4_0_tree
report_slice_clocks 4_0_tree clk {slow fast}

# port links
# Each engine port link has its own buffer in the link strip, kept with both its nets from the repairs, so
# the links' hold is met by the buffer and the slice's clock alone.
set link_inputs [get_ports {eg_ready* ack_valid* ack_seq* ack_retry*}]
set link_outputs [get_ports {eg_valid* eg_desc* eg_seq* eg_poison* ack_ready*}]
foreach port [concat $link_inputs $link_outputs] {
    set name [get_full_name $port]
    set buffer [$block findInst link_buffer_[string map {[ _ ] {}} $name]]
    set net [$block findNet $name]
    if {$buffer eq "NULL" || $net eq "NULL" || [llength [$net getITerms]] != 1 || [[lindex [$net getITerms] 0] getInst] ne $buffer} {
        error "port $name does not run to its own link buffer"
    }
    if {![$buffer isDoNotTouch] || ![$net isDoNotTouch]} { error "the link of $name is not kept from the repairs" }
}

# slice clock offsets
# The tree gives each slice's clk pin the latency that its view asks for. The link inputs then have a window
# of about 30 ps between setup at SS and hold at FF, and a later slice clock moves it from hold to setup.
# Each slice's pin is moved later by the buffer, or none, that gives the best least slack of its links less
# a reserve. The reserves follow what sign-off read on the first layouts with the link strip: hold 8 ps
# worse and setup 10 to 12 ps better than this estimate on placed wires (runs/top_route_06.rst).
set setup_reserve 5.0
set hold_reserve 10.0
set offset_buffers {}
foreach size {2 3 4 6f 12} {
    foreach vt {SL L R} { lappend offset_buffers BUFx${size}_ASAP7_75t_$vt }
}
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} { lappend slices [$inst getName] }
}
foreach slice [lsort $slices] {
    set best_cell none
    set best_score [link_score $slice $link_inputs $link_outputs $setup_reserve $hold_reserve]
    puts "clock: $slice as built, [link_report $slice $link_inputs $link_outputs]"
    foreach cell $offset_buffers {
        set buffer [offset_slice_clock $slice $cell]
        estimate_parasitics -placement
        set score [link_score $slice $link_inputs $link_outputs $setup_reserve $hold_reserve]
        puts "clock: $slice behind $cell, [link_report $slice $link_inputs $link_outputs]"
        if {$score > $best_score + 1.0} {
            set best_score $score
            set best_cell $cell
        }
        remove_offset $slice $buffer
    }
    if {$best_cell ne "none"} { offset_slice_clock $slice $best_cell }
    estimate_parasitics -placement
    puts "clock: $slice offset by $best_cell, [link_report $slice $link_inputs $link_outputs]"
}
global_connect
detailed_placement
estimate_parasitics -placement
report_slice_clocks 4_0_offset clk {slow fast}

# repair
if {[info exists ::env(TREE_ONLY)]} return
# Functional timing holds scan_en by case analysis, and the repair leaves such a net unbuffered. The case
# is lifted while the design rules are repaired, so that the enable keeps its tree as the wires grow.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
check_layout
check_constraints

estimate_parasitics -placement
save_stage 4_1_cts
report_stage 4_1_cts
report_clock_figures 4_1_cts clk {slow fast}
report_slice_clocks 4_1_cts clk {slow fast}
