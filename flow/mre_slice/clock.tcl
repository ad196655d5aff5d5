source flow/common/clocks.tcl

# tree and repair settings, times in ps and distances in um
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_slew 50
set clock_max_skew 30
set clock_buffer_offset 1.5
set setup_margin 20
set hold_margin 15

read_db $::env(FROM)
read_constraints $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# input buffers
# Every input that switches gets a buffer of its own beside its pin where placement left logic on the port's net,
# and the repairs may not take it out. scan_en and test_mode are held by case analysis in both modes.
set port_buffer BUFx2_ASAP7_75t_R
set constant_inputs {clk scan_en test_mode}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $constant_inputs} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name input_buffer -net_name input_net]
    set_dont_touch $buffer
}
detailed_placement

# clock wires are estimated on M5, where the tree is routed; the platform's figure is for M2
set_wire_rc -clock -layer M5

# replay buffer clocks
# The tree builder would give the replay buffers a tree of their own, clocked well ahead of the flip-flops
# around them. Their clock pins are taken off the clock net here and hung on the register tree below.
set clock_net [$block findNet clk]
set replay_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $replay_macro} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $clock_net} { error "[$inst getName]/$pin is not on clk" }
        $iterm disconnect
        lappend replay_clock_pins $iterm
    }
}

# tree
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_buffer $clock_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none
report_cts -out_file $out/4_1_cts.rpt

# leaf nets of the tree ahead of the clock gates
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

# a clock buffer for each replay buffer
# Each replay buffer gets a clock buffer of its own beside its pins, fed from the net that feeds the nearest leaf
# buffer, so that it is clocked with the flip-flops around it. On a leaf net its 50 fF of clock pins would slow
# the edges of every flip-flop there.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach inst [lsort -unique [lmap iterm $replay_clock_pins { $iterm getInst }]] {
    set pins [lmap pin {rclk wclk} { $inst findITerm $pin }]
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
    $buffer setLocation [expr {$x + round($side * $clock_buffer_offset * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    puts "clock: [$inst getName] on [$net getName] from [$feed getName], next to [[$best getInst] getName]"
}
global_connect
detailed_placement

# constraints again, now that the port budgets can count from the mean arrival of the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# repair
repair_design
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
