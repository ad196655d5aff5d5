set corner $::env(CORNERS)
read_liberty -corner $corner $::env(SLICE_VIEWS)/mre_slice_$corner.lib
read_db $::env(FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(SPEF)

# timing view of this corner alone, so that its clock-to-output is not the slow one
write_timing_model -library_name mre_top_$corner -cell_name mre_top $out/mre_top_$corner.lib
