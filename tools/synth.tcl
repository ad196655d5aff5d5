lassign $argv top sdc out
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# slow corner, three thresholds, macros last
set cells $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $cells/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $cells/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $cells/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $cells/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $cells/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells: DFFHQx4 has no scan twin, and the scan flip-flops replace the others after the floorplan
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# design
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
    foreach box $::env(BLACKBOXES) { lappend boxes -blackbox $box }
}
if {[info exists ::env(SYNTH_MEMORY_MAX_BITS)]} {
    set_memory_limit $::env(SYNTH_MEMORY_MAX_BITS)
}
read_rtl -top $top -include rtl {*}$boxes {*}$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_netlist $out/$top.v
