# threshold recovery on a routed database: each LVT or SLVT cell off the clock network goes to the slowest
# threshold of the same cell that leaves every path through it, and through the cells that drive it, at
# least the floor of setup slack on sign-off's parasitics. The floor is the margin, or the design's worst
# slack where that is higher, so the worst slack never falls; a path below the floor keeps its cells.
# Cells of the same size and other threshold have the same outline and pins, so no cell moves and no
# wire changes.
source flow/common/clocks.tcl

# setup slack that recovery keeps, in ps
set margin 10.0

read_db $::env(FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
set block [ord::get_db_block]
set db [ord::get_db]
report_stage 6_0_start
if {[info procs before_recovery] ne ""} {
    before_recovery
    report_stage 6_1_links
}
set start_worst [sta::worst_slack -max]
set floor [expr {max($margin, $start_worst)}]

# cells on a clock net, or driving one, keep their thresholds, so the tree's insertion and skew stay
proc on_clock_network {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc worst_setup {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# the cell's own outputs, and the outputs that drive its inputs
proc watched_pins {inst} {
    set cells [list [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend cells [[$other getInst] getName] }
        }
    }
    return [get_pins -quiet -of_objects [get_cells -quiet $cells] -filter "direction == output"]
}

# The level above times the paths of the ports against the timing view and uses their slack, and the
# paths to and from a hardened block's pins have their budgets there, so the cells of both keep their
# thresholds.
set port_cells [dict create]
set block_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ mre_slice"] -filter "direction == input"]
set block_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ mre_slice"] -filter "direction == output"]
set cells [concat [get_fanout -from [all_inputs -no_clocks] -flat -only_cells] [get_fanin -to [all_outputs] -flat -only_cells]]
if {$block_inputs ne ""} { lappend cells {*}[get_fanin -to $block_inputs -flat -only_cells] }
if {$block_outputs ne ""} { lappend cells {*}[get_fanout -from $block_outputs -flat -only_cells] }
foreach cell $cells {
    dict set port_cells [get_full_name $cell] 1
}
puts "recover: [dict size $port_cells] cells on the paths of the ports and of the blocks' pins"

# candidates, those with the most slack first
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+_ASAP7_75t_)(L|SL)$} $master -> stem vt]} continue
    if {[string match ICG* $master] || [string match *FILLER* $master] || [string match DECAP* $master]} continue
    if {[on_clock_network $inst]} continue
    if {[dict exists $port_cells [string map {\\ {}} [$inst getName]]]} continue
    set pins [watched_pins $inst]
    if {$pins eq {}} continue
    set slack [worst_setup $pins]
    if {$slack < $floor} continue
    lappend candidates [list $inst $slack $stem $vt]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts [format "recover: %d LVT and SLVT cells with %.2f ps of setup slack or more" [llength $candidates] $floor]

set swapped [dict create]
set count [dict create L 0 SL 0]
foreach candidate $candidates {
    lassign $candidate inst before stem vt
    set pins [watched_pins $inst]
    set keep [expr {min($floor, [worst_setup $pins])}]
    set original [$inst getMaster]
    set kept 0
    set tries [expr {$vt eq "SL" ? {R L} : {R}}]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach target $tries {
        set other [$db findMaster ${stem}$target]
        if {$other eq "NULL"} continue
        $inst swapMaster $other
        if {[worst_setup $pins] >= $keep} {
            set kept 1
            dict set swapped [$inst getName] [list [$original getName] [$other getName]]
            dict incr count $vt
            break
        }
        $inst swapMaster $original
    }
    $inst setDoNotTouch $touch
}
puts "recover: [dict size $swapped] cells to a slower threshold ([dict get $count L] from LVT, [dict get $count SL] from SLVT)"

# a path that no watched pin covers, slowed by the slews of swapped cells, takes its cells back
set rounds 0
while {[sta::worst_slack -max] < $start_worst - 0.05 && [incr rounds] <= 100} {
    with_output_to_variable text { report_checks -path_delay max -format full -digits 2 }
    if {$rounds == 1} { puts $text }
    set reverted 0
    foreach {-> name} [regexp -all -inline -line {^\s.*?\s[v^]\s(\S+)/\w+\s\(} $text] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $swapped [$inst getName]]} continue
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster [lindex [dict get $swapped [$inst getName]] 0]]
        $inst setDoNotTouch $touch
        dict unset swapped [$inst getName]
        incr reverted
    }
    if {$reverted == 0} break
}
puts "recover: [dict size $swapped] cells kept at a slower threshold after $rounds rounds of checks"

# the design's worst slack stays where it was
set end_worst [sta::worst_slack -max]
puts [format "recover: worst setup slack %.2f ps before, %.2f ps after" $start_worst $end_worst]
if {$end_worst < $start_worst - 0.05} { error "recovery lowered the worst setup slack" }

set listing [open $out/swapped.txt w]
dict for {name masters} $swapped { puts $listing "$name [join $masters { }]" }
close $listing
set physical_cells TAPCELL_ASAP7_75t_R
foreach vt {R L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
check_placement
save_stage 6_final
write_verilog -remove_cells $physical_cells $out/$::env(DESIGN).v
report_stage 6_final
