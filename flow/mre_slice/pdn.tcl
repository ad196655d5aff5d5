# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps across the rows and the replay buffers, M6 straps between the switch bus bands
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset

# the M6 pair sits in the middle of the free stretch between two bands. The offset is that of the first strap's
# centre line from the core's bottom edge.
set free_height [expr {$band_pitch - $band_height}]
set pair_height [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set free_start [expr {$band_offset + $band_height - $band_pitch}]
set m6_strap_y [expr {$free_start + ($free_height - $pair_height + $m6_strap_width) / 2}]
set m6_strap_offset [expr {fmod($m6_strap_y - $core_bottom + 10 * $band_pitch, $band_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $band_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# replay buffers, whose supply pins are M4 bars across the macro
# Each buffer draws its 4 mW through its M4 bars, and the core grid's M5 straps at 5.4 um cross a buffer only
# once or twice, so a buffer gets its own M5 straps at 2 um. The grid keeps no halo, since with the placement
# halo it cut the core straps beside each buffer.
define_pdn_grid -name replay -macro -cells $replay_macro -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid replay -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch 2.0 -offset 1.2
add_pdn_connect -grid replay -layers {M4 M5}
add_pdn_connect -grid replay -layers {M5 M6}

pdngen
save_stage 2_3_pdn
report_stage 2_3_pdn
