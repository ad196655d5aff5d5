# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump sites, each rail on its own square lattice, the ground lattice offset by half a pitch both ways
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set half_pitch [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_width - $bump_pad - $half_pitch) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad - $half_pitch) / $bump_pitch)) + 1}]
set bump_x [expr {($die_width - ($columns - 1) * $bump_pitch - $half_pitch) / 2}]
set bump_y [expr {($die_height - ($rows - 1) * $bump_pitch - $half_pitch) / 2}]

# rails, M5 and M6 straps over the strip, M7 over everything
# The M6 pair sits in the middle of the free stretch between two bands, at the heights of the slices' own
# pairs, which stand on the link strip. The offset is that of the first strap's centre line from the core's
# bottom edge.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
set free_height [expr {$band_pitch - $band_height}]
set pair_height [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set free_start [expr {fmod($link_rows * $row_height + $band_offset, $band_pitch) + $band_height - $band_pitch}]
set m6_strap_y [expr {$free_start + ($free_height - $pair_height + $m6_strap_width) / 2}]
set m6_strap_offset [expr {fmod($m6_strap_y - $core_bottom + 10 * $band_pitch, $band_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $band_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_strap_offset

# M8 and M9 mesh, a power strap through the centre of every power bump and a ground strap through every ground bump
# The straps are 2.0 um wide, the most that M8 and M9 take, since M9 is thin and the ground bumps stand over
# the slices in two rows only. At 1.6 um the ground rail dropped 2.5% at the east slice.
set m8_offset [expr {fmod($bump_y - $core_bottom + 10 * $mesh_strap_pitch, $mesh_strap_pitch)}]
set m9_offset [expr {fmod($bump_x - $core_left + 10 * $mesh_strap_pitch, $mesh_strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing -pitch $mesh_strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing -pitch $mesh_strap_pitch -offset $m9_offset

# Vias from M6 up to M7 and from M8 up to M9 are given wider cut pitches, because the default arrays break
# the via spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# slices, joined from M7 to their M6 strap pins
# Each slice draws about 90 mW through its M6 pins, which are narrow straps across its width. With the core's
# M7 straps at 10.8 um the current ran up to 5 um along them to a via, and the first routed engine dropped
# 3.9% at the slices. Over the slices M7 carries few signals, so the straps there stand at 2.7 um.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $slice_m7_pitch \
    -offset $m7_strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}

# group table and count banks, whose supply pins are M4 bars across the macro
# Like the slice's replay buffers, each memory gets its own M5 straps at 2 um, since the core's straps at
# 5.4 um cross it only a few times. The grid keeps no halo, which would cut the core straps beside it.
define_pdn_grid -name memories -macro -cells [list $group_macro $bank_macro] -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch 2.0 -offset 1.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The link strip's M5 tracks belong to the port links, so the core's M5 straps stop short of it. Its span
# runs from halo to halo of the slice row, on the sites of the rows beside it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set slice_left [expr {round($die_width * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set slice_left [expr {min($slice_left, [[$inst getBBox] xMin])}]
}
set link_left [expr {$slice_left - round($macro_halo_x * $dbu)}]
set link_left [expr {[$core xMin] + (($link_left - [$core xMin]) / $site_width) * $site_width}]
set link_right [expr {$link_left + (([$die dx] - 2 * $link_left) / $site_width) * $site_width}]
set m5 [[ord::get_db_tech] findLayer M5]
set strip_block [odb::dbObstruction_create $block $m5 $link_left 0 $link_right [expr {round($link_rows * $row_height * $dbu)}]]

pdngen
odb::dbObstruction_destroy $strip_block
source flow/mre_top/link_strip.tcl

# supply pins: each bump is a 16 um pad on M9, fed at every strap of its rail that it covers at least half of
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} type {POWER GROUND} shift {0 1} {
    set supply [$block findNet $net]
    set straps {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set straps [lsort -integer -unique $straps]
    # the slices' M7 straps end at the die's south edge, where pdngen makes pins of them; the bumps replace those
    set port [$block findBTerm $net]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $supply $net]
    } else {
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
    $port setSigType $type
    $port setIoType INOUT
    set half_pad [expr {round($bump_pad / 2 * $dbu)}]
    set half_strap [expr {round($mesh_strap_width / 2 * $dbu)}]
    set pins 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round(($bump_x + $column * $bump_pitch + $shift * $half_pitch) * $dbu)}]
            set y [expr {round(($bump_y + $row * $bump_pitch + $shift * $half_pitch) * $dbu)}]
            set fed 0
            foreach strap $straps {
                set left [expr {max($strap - $half_strap, $x - $half_pad)}]
                set right [expr {min($strap + $half_strap, $x + $half_pad)}]
                if {$right - $left < $half_strap} continue
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin $m9 $left [expr {$y - $half_pad}] $right [expr {$y + $half_pad}]
                $pin setPlacementStatus FIRM
                incr fed
            }
            if {$fed == 0} { error "$net bump at $x $y lies over no M9 strap of its rail" }
            incr pins $fed
        }
    }
    puts "grid: $net fed at $pins straps under [expr {$rows * $columns}] bumps"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn
report_stage 2_3_pdn
