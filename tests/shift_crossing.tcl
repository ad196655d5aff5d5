# The shift constraints' exception for the functional crossing, on the engine's final netlist: reads the SDC
# (SDC) with the gates' sequential libraries (GATE_LIBERTY) at the slow corner, and prints how many D pins the
# hold exception names and whether the scan input after the last reg_clk flip-flop of chain 16 is timed from
# reg_clk. Any error of the constraints stops it.
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
    foreach library [list $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
            $::env(GATE_LIBERTY)/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $library
    }
}
foreach library $::env(MACRO_LIBERTY) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design mre_top
set ::clock_tree_built 1
source $::env(SDC)
set excepted [shift_crossing_d_pins]
puts "shift: the hold exception names [llength $excepted] D pins"
foreach pin $excepted {
    if {[get_property $pin lib_pin_name] ne "D"} { error "shift: [get_full_name $pin] is not a D pin" }
}
# the scan input that follows the reg_clk flip-flops is timed for hold from reg_clk, through the lock-up latch
set path [find_timing_paths -path_delay min -through [get_pins $::env(HOP_PIN)]]
if {![llength $path]} { error "shift: no hold path through $::env(HOP_PIN)" }
set start [get_property [get_property [lindex $path 0] startpoint] full_name]
set clock [get_property [get_property [lindex $path 0] startpoint_clock] full_name]
puts "shift: hold through $::env(HOP_PIN) starts at $start on $clock"
if {$clock ne "reg_clk"} { error "shift: the hold path through $::env(HOP_PIN) starts on $clock, not reg_clk" }
