# Hold and setup in shift through the scan inputs where the engine's chain 16 changes clock, on a routed engine
# with its final parasitics, one corner a session: for comparing releases. Reads the engine's netlist (NETLIST),
# its parasitics (SPEF), the slice's timing view (SLICE_LIB), the sequential libraries whose clock gates pass the
# clock in shift (GATE_LIBERTY) and the shift constraints (SDC); writes one line a pin and side to OUT.
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
    foreach library [list $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $::env(GATE_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $library
    }
}
foreach library $::env(MACRO_LIBERTY) { read_liberty $library }
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design mre_top
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
set out [open $::env(OUT) w]
puts $out "release,corner,pin,side,slack_ps,startpoint,start_clock"
foreach pin $::env(PINS) {
    foreach side {min max} {
        set paths [find_timing_paths -path_delay $side -through [get_pins $pin]]
        if {![llength $paths]} { error "no $side path through $pin" }
        set path [lindex $paths 0]
        puts $out [format "%s,%s,%s,%s,%.1f,%s,%s" $::env(RELEASE) $corner $pin $side \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path startpoint_clock]]]
    }
}
close $out
