source flow/common/pins.tcl

# slice row
set slice_master mre_slice
set slice_count 4
set slice_channel 5.016
set slice_margin_x 8.496
set slice_grid 0.048

# outline
set strip_height 101.25

# link strip under the slices: one buffer for each port link, in rows 1 to 10 of the strip's 12 rows; the
# row on the die's edge and the row under the slices stay empty
set link_rows 12
set link_buffer BUFx2_ASAP7_75t_R
set core_margin_x 0.216
set core_margin_top 1.08
set row_height 0.27

# memories of the strip
set group_macro fakeram_256x128
set bank_macro fakeregfile_128x64
set bank_channel 17.28
set macro_gap 2.16
set macro_margin_top 0.54
set macro_y_grid 2.16
set m3_track_offset 0.009
set m3_track_pitch 0.036

# keep-outs, for the slices as well as the memories
set macro_halo_x 2.592
set macro_halo_y 3.24

# bands of M6 kept for the switch buses, at the slices' own heights, measured from the slices' south edge
set band_pitch 4.608
set band_height 1.536
set band_offset 3.072

# grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
set slice_m7_pitch 2.7
set mesh_strap_width 2.0
set mesh_strap_spacing 1.6
set mesh_strap_pitch 7.2
set m6_m7_cut_pitch 0.078
set link_pin_gap 0.6
set link_m6_y 0.51
set link_strap_overhang 0.1
set m7_reach 3.0
set m8_m9_cut_pitch 0.114

# bumps
set bump_pitch 36.0
set bump_pad 16.0

# pins
set pin_layer M5
set pin_pitch 0.048
set pin_offset 0.012
set pin_depth 0.3
set register_pin_span 30.0
set test_pin_span 12.0
set tap_distance 25

# the platform gives M8 and M9 no resistance, which the drop analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
