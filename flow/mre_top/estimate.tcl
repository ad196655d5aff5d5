# timing view of the placed slice for one corner, in a session of its own, for early runs of the engine
set corner $::env(CORNERS)
read_db $::env(FROM)
read_sdc $::env(SDC)
estimate_parasitics -placement
write_timing_model -library_name mre_slice_$corner -cell_name mre_slice $out/mre_slice_$corner.lib
