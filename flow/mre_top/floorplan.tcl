read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design mre_top
read_constraints $::env(SDC)

proc snap_down {value grid origin} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# outline from the slice abstract
set db [ord::get_db]
set slice [$db findMaster $slice_master]
if {$slice eq "NULL"} { error "no abstract of $slice_master" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set half_grid [expr {round($slice_grid * $dbu / 2)}]
if {[$slice getWidth] % $half_grid != 0 || ([$slice getWidth] / $half_grid) % 2 != 1} {
    error "slice width $slice_width um is not an odd multiple of [expr {$slice_grid / 2}] um, so mirrored pins miss the tracks"
}
set slice_pitch [expr {$slice_width + $slice_channel}]
if {round($slice_pitch * $dbu) % round($slice_grid * $dbu) != 0} {
    error "slice pitch $slice_pitch um is not a multiple of $slice_grid um"
}
set die_width [expr {2 * $slice_margin_x + $slice_count * $slice_width + ($slice_count - 1) * $slice_channel}]
set link_strip_height [expr {$link_rows * $row_height}]
set die_height [expr {$link_strip_height + $row_height * round(($slice_height + $strip_height) / $row_height)}]
set core_left $core_margin_x
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_top}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left 0 $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The lowest row would put its ground rail half outside the die, and the slices cover it anyway.
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == 0} { odb::dbRow_destroy $row }
}

# slices, on the link strip along the south edge
# The east pair is mirrored so that every slice turns its top links to the centre. place_macro puts the
# mirrored outline where it is asked, which keeps the mirrored pins on the M5 tracks.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} { lappend slices $inst }
}
if {[llength $slices] != $slice_count} {
    error "expected $slice_count slices, found [llength $slices]"
}
foreach inst $slices {
    set name [$inst getName]
    if {![regexp {u_slice(\d+)$} $name -> index]} { error "no slice number in $name" }
    set x [expr {$slice_margin_x + $index * $slice_pitch}]
    set orientation [expr {$index < $slice_count / 2 ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x $link_strip_height] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set slice_x($index) $x
}

# memories
set group_tables {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $group_macro} { lappend group_tables $inst }
    if {$master eq $bank_macro} { lappend banks $inst }
}
if {[llength $group_tables] != 1 || [llength $banks] != 4} {
    error "expected one group table and four count banks, found [llength $group_tables] and [llength $banks]"
}
set group_table [lindex $group_tables 0]
set group_width [expr {[[$group_table getMaster] getWidth] / double($dbu)}]
set group_height [expr {[[$group_table getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# Each memory is shifted along x, by less than one M3 pitch, until the centre line of its pin column lies
# halfway between two M3 tracks. A track through the pins puts the access vias against the ends of the
# M4 supply bars, and the mirrored banks then failed end-of-line and corner spacing at every pin.
proc place_memory {inst x y orientation} {
    global m3_track_offset m3_track_pitch
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin_x {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        break
    }
    if {$orientation eq "MY"} { set pin_x [expr {[$master getWidth] / double($dbu) - $pin_x}] }
    set column [expr {$x + $pin_x}]
    set middle [expr {$m3_track_offset + $m3_track_pitch / 2}]
    set column [expr {$middle + round(($column - $middle) / $m3_track_pitch) * $m3_track_pitch}]
    place_macro -macro_name [$inst getName] -location [list [expr {$column - $pin_x}] $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# The banks stand in two columns at the centre with their pin edges facing a shared channel, banks 0 and 1
# mirrored on the west side. The group table stands back to back with them, its pins facing west to the
# ingress and issue logic.
set centre [expr {$die_width / 2}]
set column_west [expr {$centre - $bank_channel / 2 - $bank_width}]
set column_east [expr {$centre + $bank_channel / 2}]
set upper_y [snap_down [expr {$core_top - $macro_margin_top - $bank_height}] $macro_y_grid 0]
set lower_y [snap_down [expr {$upper_y - $macro_gap - $bank_height}] $macro_y_grid 0]
foreach inst $banks {
    if {![regexp {u_bank(\d)} [$inst getName] -> bank]} { error "no bank number in [$inst getName]" }
    set x [expr {$bank < 2 ? $column_west : $column_east}]
    set y [expr {$bank % 2 ? $lower_y : $upper_y}]
    place_memory $inst $x $y [expr {$bank < 2 ? "MY" : "R0"}]
}
set group_x [expr {$column_west - $macro_gap - $group_width}]
set group_y [snap_down [expr {$core_top - $macro_margin_top - $group_height}] $macro_y_grid 0]
place_memory $group_table $group_x $group_y R0

# switch bus bands on M6, across slices, channels and the link strip alike
set m6 [[ord::get_db_tech] findLayer M6]
set band_first [expr {fmod($link_strip_height + $band_offset, $band_pitch) - $band_pitch}]
for {set y $band_first} {$y < $die_height} {set y [expr {$y + $band_pitch}]} {
    set bottom [expr {max($y, 0.0)}]
    set top [expr {min($y + $band_height, $die_height)}]
    if {$top <= $bottom} continue
    odb::dbObstruction_create $block $m6 0 [expr {round($bottom * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($top * $dbu)}]
}

# port links, each on the track of its slice pin
set expected 0
foreach bterm [$block getBTerms] {
    if {[regexp {^(eg|ack)_} [$bterm getName]]} { incr expected }
}
set placed 0
set track_origin [expr {round($pin_offset * $dbu)}]
set track_pitch [expr {round($pin_pitch * $dbu)}]
foreach inst $slices {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set name [$bterm getName]
            if {![regexp {^(eg|ack)_} $name]} continue
            set box [$iterm getBBox]
            set x_dbu [expr {([$box xMin] + [$box xMax]) / 2}]
            if {($x_dbu - $track_origin) % $track_pitch != 0} {
                error "[$inst getName]/[[$iterm getMTerm] getName] at x = [expr {$x_dbu / double($dbu)}] is off the M5 tracks"
            }
            place_pin -pin_name $name -layer $pin_layer -location [list [expr {$x_dbu / double($dbu)}] [expr {$pin_depth / 2}]] \
                -pin_size [list 0.024 $pin_depth]
            incr placed
        }
    }
}
if {$placed != $expected} {
    error "placed $placed of $expected port-link pins"
}

# north edge
# Pins keep off the columns of the M5 straps, so that each can leave the edge straight on M5.
set m5_straps {}
for {set x [expr {$core_left + $m5_strap_offset}]} {$x < $core_right} {set x [expr {$x + $m5_strap_pitch}]} {
    lappend m5_straps [list [expr {$x - $m5_strap_width / 2}] [expr {$x + 1.5 * $m5_strap_width + $m5_strap_spacing}]]
}

# ingress above the group table
set names [concat in_valid in_ready [port_bits in_desc]]
place_edge_pins $names north $group_x [expr {$group_x + $group_width}] $m5_straps

# free links above their banks, clock and reset between the two columns
foreach bank {0 1 2 3} {
    lappend free_names($bank) fr_valid\[$bank\] fr_ready\[$bank\] {*}[port_bits fr_handle [expr {12 * $bank}] [expr {12 * $bank + 11}]]
}
place_edge_pins [concat $free_names(0) $free_names(1)] north $column_west [expr {$centre - 1.0}] $m5_straps
place_edge_pins [concat $free_names(2) $free_names(3)] north [expr {$centre + 1.0}] [expr {$column_east + $bank_width}] $m5_straps
place_edge_pins {clk rst_n} north [expr {$centre - 0.6}] [expr {$centre + 0.6}] $m5_straps

# register port west of the group table
set names {reg_clk reg_rst_n reg_req reg_write}
foreach signal {reg_addr reg_wdata reg_ack reg_rdata} {
    lappend names {*}[port_bits $signal]
}
place_edge_pins $names north [expr {$group_x - $register_pin_span}] [expr {$group_x - 0.5}] $m5_straps

# the top's own chains and test controls east of the banks
set names {scan_en test_mode}
foreach chain {16 17 18 19} {
    lappend names scan_in\[$chain\] scan_out\[$chain\]
}
set left [expr {$column_east + $bank_width + 1.0}]
place_edge_pins $names north $left [expr {$left + $test_pin_span}] $m5_straps

# each slice's chains over the outer part of that slice
foreach index [array names slice_x] {
    set names {}
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
        lappend names scan_in\[$chain\] scan_out\[$chain\]
    }
    if {$index < $slice_count / 2} {
        set left [expr {$slice_x($index) + 0.05 * $slice_width}]
    } else {
        set left [expr {$slice_x($index) + 0.80 * $slice_width}]
    }
    place_edge_pins $names north $left [expr {$left + 0.15 * $slice_width}] $m5_straps
}

# taps, rows cut around slices and memories
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The rows beside the outer slices hold nothing of the top but their taps. They stay, because they keep the
# core outline over the whole die, under soft blockages, which keep the placer away but leave the taps legal.
set strip_bottom [expr {round(($link_strip_height + $slice_height + $macro_halo_y) * $dbu)}]
set west_end [expr {round($slice_x(0) * $dbu)}]
set east_end [expr {round(($slice_x([expr {$slice_count - 1}]) + $slice_width) * $dbu)}]
[odb::dbBlockage_create $block 0 0 $west_end $strip_bottom] setSoft
[odb::dbBlockage_create $block $east_end 0 [expr {round($die_width * $dbu)}] $strip_bottom] setSoft

save_stage 2_1_floorplan
report_stage 2_1_floorplan
