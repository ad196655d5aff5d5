source flow/common/pins.tcl

read_verilog $::env(NETLIST)
link_design mre_slice
read_constraints $::env(SDC)

# outline
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# replay buffers
# each pair stands in its quarter of the core with the pin edges facing the shared channel:
# the odd port's buffer is mirrored on the west side, the even port's is upright on the east side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set replay_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $replay_macro} { lappend replay_buffers $inst }
}
if {[llength $replay_buffers] != 8} {
    error "expected 8 replay buffers, found [llength $replay_buffers]"
}
set master [[lindex $replay_buffers 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set quarter [expr {($core_right - $core_left) / 4.0}]
set pair_width [expr {2 * $macro_width + $replay_channel}]
set macro_rows [expr {round(($core_top - $core_bottom - $macro_height) / 2 / $row_height)}]
set macro_y [expr {$core_bottom + $macro_rows * $row_height}]
foreach inst $replay_buffers {
    set name [$inst getName]
    if {![regexp {(\d+)} $name -> port]} { error "no port number in $name" }
    set pair [expr {$port / 2}]
    set sites [expr {round(($pair * $quarter + ($quarter - $pair_width) / 2) / $site_width)}]
    set pair_left [expr {$core_left + $sites * $site_width}]
    if {$port % 2} {
        place_macro -macro_name $name -location [list $pair_left $macro_y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list [expr {$pair_left + $macro_width + $replay_channel}] $macro_y] -orientation R0
    }
    $inst setPlacementStatus FIRM
}

# switch bus bands on M6
set m6 [[ord::get_db_tech] findLayer M6]
for {set y $band_offset} {$y < $die_height} {set y [expr {$y + $band_pitch}]} {
    set top [expr {min($y + $band_height, $die_height)}]
    odb::dbObstruction_create $block $m6 0 [expr {round($y * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($top * $dbu)}]
}

# pins, off the columns of the M5 straps so that each leaves the edge straight on M5
set m5_straps {}
for {set x [expr {$core_left + $m5_strap_offset}]} {$x < $core_right} {set x [expr {$x + $m5_strap_pitch}]} {
    lappend m5_straps [list [expr {$x - $m5_strap_width / 2}] [expr {$x + 1.5 * $m5_strap_width + $m5_strap_spacing}]]
}

# port links, port 0 at the west end, each port over its half of its pair's quarter
set half [expr {$quarter / 2}]
for {set port 0} {$port < 8} {incr port} {
    set names {}
    foreach {signal width} {eg_valid 1 eg_ready 1 eg_poison 1 eg_seq 8 eg_desc 57 ack_valid 1 ack_ready 1 ack_retry 1 ack_seq 8} {
        lappend names {*}[port_bits $signal [expr {$port * $width}] [expr {$port * $width + $width - 1}]]
    }
    set left [expr {$core_left + $port * $half + 0.2}]
    place_edge_pins $names south $left [expr {$left + $half - 0.4}] $m5_straps
}

# clock at the middle of the north edge
set middle_track [expr {round(($die_width / 2 - $pin_offset) / $pin_pitch)}]
set clock_x [expr {$pin_offset + $middle_track * $pin_pitch}]
place_pin -pin_name clk -layer $pin_layer -location [list $clock_x [expr {$die_height - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]

# top links over the east half, test and reset next to the clock
set names {}
foreach signal {rst_n scan_en test_mode scan_in scan_out ds_valid ds_ready ds_members ds_desc dec_valid rg_valid rg_write rg_addr rg_wdata rg_done rg_rdata} {
    lappend names {*}[port_bits $signal]
}
place_edge_pins $names north [expr {$clock_x + 1.0}] [expr {$core_right - 0.2}] $m5_straps

# taps, rows cut around the replay buffers
# the slivers of row left between the backs of two pairs would take single cells that no wire can reach well.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

save_stage 2_1_floorplan
report_stage 2_1_floorplan
