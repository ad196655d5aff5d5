# outline
set die_width 130.44
set die_height 95.31
set core_margin_x 0.216
set core_margin_y 1.08
set site_width 0.054
set row_height 0.27

# replay buffers
set replay_macro fakeregfile_128x64
set replay_channel 12.96
set macro_halo_x 0.54
set macro_halo_y 1.08
set row_min_width 2.0

# bands of M6 kept for the switch buses, from y = 0 of the slice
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

# pins
set pin_layer M5
set pin_pitch 0.048
set pin_offset 0.012
set pin_depth 0.3
set tap_distance 25
