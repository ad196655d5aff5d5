set out $::env(OUT)
file mkdir $out

# engine wires estimated from the placed engine, for development only
if {[info exists ::env(ESTIMATE_FROM)]} {
    if {![file isfile $::env(ESTIMATE_FROM)]} { error "ESTIMATE_FROM: no file $::env(ESTIMATE_FROM)" }
    source flow/common/platform.tcl
    read_db $::env(ESTIMATE_FROM)
    source $platform/setRC.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
    estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
    exit
}

set mode $::env(MODE)
set corner $::env(CORNERS)
set wires $::env(WIRES)
foreach name {SLICE_NETLIST SLICE_SPEF TOP_NETLIST TOP_SPEF} {
    if {![file isfile $::env($name)]} { error "$name: no file $::env($name)" }
}

# cells and macros of this corner, with the sequential libraries whose clock gates pass the clock when scan_en
# holds them open (scripts/liberty.mk), as sign-off reads them: with the kit's own, the gated registers have no
# clock in shift and go untimed
set platform $::env(PLATFORM_DIR)
set macros $::env(MACROS)
set gate_liberty $::env(GATE_LIBERTY)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
define_corners $corner
set process [dict get {slow SS fast FF typical TT} $corner]
foreach vt {RVT LVT SLVT} {
    foreach library [list $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $gate_liberty/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
        if {![file isfile $library]} { error "no library $library" }
        read_liberty -corner $corner $library
    }
}
foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}

# both levels, the slice kept as a module
# Linking gives each copy a module of its own (mre_slice_u_slice1), so the copies are found by that prefix.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier mre_top
set slices {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [regexp {^mre_slice(_|$)} [get_property $cell ref_name]]} {
        lappend slices [get_full_name $cell]
    }
}
if {![llength $slices]} { error "$::env(TOP_NETLIST) places no mre_slice" }

# parasitics of each level
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}
read_spef $::env(TOP_SPEF)

# constraints of the engine, with the clock trees built
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc constraints/mre_top_$mode.sdc }
puts -nonewline $messages
if {[regexp {not found} $messages]} { error "constraints/mre_top_$mode.sdc names objects that the design lacks" }
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# loaded nets without parasitics
# The placement estimate leaves out nets held constant by tie cells, so those are forgiven in that mode alone.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]} { error "unreadable annotation report" }
set unannotated {}
set constant 0
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    # the report names driver pins, or ports; an output left open drives nothing
    set pin [get_pins -quiet $name]
    set driven [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$driven eq ""} continue
    with_output_to_variable net { report_net [get_full_name $driven] }
    if {![regexp {Number of loads: (\d+)} $net -> loads]} { error "unreadable net report for $name" }
    if {$loads == 0} continue
    set pin [get_pins -quiet $name]
    if {$wires eq "estimated" && $pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
        continue
    }
    lappend unannotated $name
}
set report [open $out/unannotated.txt w]
puts $report "drivers without parasitics $drivers, loaded [llength $unannotated], constant $constant"
puts $report [join $unannotated \n]
close $report

# summary rows, under their own name only once complete
set summary [open $out/figures.part w]
puts $summary "wires,mode,corner,scope,figure,value_ps,limit_ps,verdict,at"
proc figure {scope name value limit {at ""}} {
    global summary wires mode corner
    set verdict ""
    if {$limit ne "" && [string is double -strict $value]} {
        if {$name in {setup_worst hold_worst setup_total hold_total}} {
            set verdict [expr {$value >= $limit ? "met" : "missed"}]
        } else {
            set verdict [expr {$value <= $limit ? "met" : "missed"}]
        }
    }
    if {![string is integer -strict $value] && [string is double -strict $value]} { set value [format %.1f $value] }
    puts $summary [join [list $wires $mode $corner $scope $name $value $limit $verdict $at] ,]
}
figure engine unannotated_nets [llength $unannotated] 0 [lindex $unannotated 0]
if {[llength $unannotated]} {
    close $summary
    error "[llength $unannotated] loaded nets have no parasitics, listed in $out/unannotated.txt"
}

# whole engine
figure engine setup_worst [sta::worst_slack -max] 0
figure engine setup_total [sta::total_negative_slack -max] 0
figure engine hold_worst [sta::worst_slack -min] 0
figure engine hold_total [sta::total_negative_slack -min] 0

proc start_report {file} {
    set channel [open $file w]
    if {$::wires eq "estimated"} {
        puts $channel "Engine wires estimated from placement, with no engine clock tree: for development, never a result.\n"
    }
    close $channel
}
set fields {slew cap input_pin}
start_report $out/setup.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields $fields -digits 1 >> $out/setup.rpt
start_report $out/hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields $fields -digits 1 >> $out/hold.rpt

# paths that start, end or pass inside each slice
# Every such path either ends inside or leaves by an output pin, so these two searches find them all.
foreach slice $slices {
    set cells [get_cells $slice/*]
    set outputs [get_pins $slice/* -filter "direction == output"]
    foreach {check side} {setup max hold min} {
        set worst ""
        foreach through {0 1} {
            if {$through} {
                set ends [find_timing_paths -through $outputs -path_delay $side -group_path_count 1]
            } else {
                set ends [find_timing_paths -to $cells -path_delay $side -group_path_count 1]
            }
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $end $through] }
            }
        }
        if {$worst eq ""} {
            figure $slice ${check}_worst none 0
            continue
        }
        lassign $worst slack end through
        set from [get_property $end startpoint]
        set to [get_property $end endpoint]
        figure $slice ${check}_worst $slack 0 [get_full_name $to]
        set selection [list -from $from -to $to]
        if {$through} { lappend selection -through $outputs }
        start_report $out/${slice}_$check.rpt
        report_checks {*}$selection -path_delay $side -format full_clock_expanded -fields $fields -digits 1 \
            >> $out/${slice}_$check.rpt
    }
}

# clock arrival at the registers, memories aside
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] in $macros} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) == Inf || abs($late) == Inf} continue
    dict set arrivals [get_full_name $pin] [list $early $late]
}
if {![dict size $arrivals]} { error "clk reaches no register" }
proc midway {times} {
    lassign $times early late
    expr {($early + $late) / 2}
}
proc latest {arrivals} {
    set worst ""
    dict for {pin times} $arrivals {
        if {$worst eq "" || [midway $times] > [lindex $worst 0]} { set worst [list [midway $times] $pin] }
    }
    return $worst
}

# insertion at the slow corner, midway between early and late
# A slice pin is timed at the cells it feeds inside, so the short wire beyond the pin counts to the engine.
if {$corner eq "slow"} {
    lassign [latest $arrivals] worst worst_pin
    figure engine insertion_max $worst $::env(INSERTION_LIMIT) $worst_pin
    foreach slice $slices {
        set at_pin ""
        foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
            set time [midway [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]]
            if {$at_pin eq "" || $time > $at_pin} { set at_pin $time }
        }
        figure $slice insertion_to_pin $at_pin $::env(SLICE_PIN_LIMIT) $slice/clk
        lassign [latest [dict filter $arrivals key $slice/*]] worst worst_pin
        figure $slice insertion_inside [expr {$worst - $at_pin}] $::env(SLICE_INSIDE_LIMIT) $worst_pin
    }
}

# slice pin timing for the budget record
# The budgets count from a register near the mean clock arrival. The timer takes its late arrival for the late
# side of an input and the early side of an output, and its early arrival for the other two, so both means are
# written. The hierarchical pin itself carries no timing of its own, so each side is read at the leaf pins
# where it errs toward a miss, by a few ps of wire at most. A driver inside may also feed loads inside, so its
# late requirement is carried back from each load outside instead of read at the driver.
proc timed {objects property pick} {
    set found ""
    foreach object $objects {
        set value [get_property $object $property]
        if {![string is double -strict $value] || abs($value) == Inf} continue
        if {$found eq "" || [tcl::mathfunc::$pick $value $found] == $value} { set found $value }
    }
    return $found
}
proc outside_pins {pin} {
    set net [get_nets -of_objects $pin]
    set leaves [get_ports -quiet -of_objects $net]
    foreach other [get_pins -of_objects $net] {
        if {[get_full_name $other] eq [get_full_name $pin]} continue
        if {[get_property $other is_hierarchical]} {
            lappend leaves {*}[get_pins -of_objects [get_nets [get_full_name $other]]]
        } else {
            lappend leaves $other
        }
    }
    return $leaves
}
proc carried_back {drivers loads} {
    set found ""
    foreach edge {rise fall} {
        set start [timed $drivers arrival_max_$edge max]
        if {$start eq ""} continue
        foreach load $loads {
            set required [timed [list $load] required_max_$edge min]
            set arrival [timed [list $load] arrival_max_$edge max]
            if {$required eq "" || $arrival eq ""} continue
            set value [expr {$required - $arrival + $start}]
            if {$found eq "" || $value < $found} { set found $value }
        }
    }
    return $found
}
set pins [open $out/pins.csv w]
puts $pins "wires,instance,pin,direction,mean_early_ps,mean_late_ps,period_ps,arrival_late_ps,arrival_early_ps,required_late_ps,required_early_ps"
foreach slice $slices {
    set times [dict values [dict filter $arrivals key $slice/*]]
    if {![llength $times]} { error "$slice: clk reaches none of its registers" }
    set means {}
    foreach side {0 1} {
        lappend means [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time $side }]] / [llength $times]}]
    }
    figure $slice mean_arrival [midway $means] ""
    foreach pin [get_pins $slice/*] {
        set name [get_property $pin name]
        if {$name eq "clk"} continue
        set direction [get_property $pin direction]
        set inside [get_pins -of_objects [get_nets $slice/$name]]
        set outside [outside_pins $pin]
        if {$direction eq "input"} {
            set times [list [timed $inside arrival_max max] [timed $outside arrival_min min] "" ""]
        } else {
            set drivers [get_pins -quiet -of_objects [get_nets $slice/$name] -filter "direction == output"]
            set times [list "" "" [carried_back $drivers $outside] [timed $outside required_min max]]
        }
        set times [lmap time $times { expr {$time eq "" ? "" : [format %.1f $time]} }]
        set fixed [lmap time [concat $means $period] { format %.1f $time }]
        puts $pins [join [list $wires $slice $name $direction {*}$fixed {*}$times] ,]
    }
}
close $pins
close $summary
file rename -force $out/figures.part $out/figures.csv
