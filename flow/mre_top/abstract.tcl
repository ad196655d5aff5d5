read_db $::env(FROM)

# abstract of the placed slice: pins as drawn, every layer it uses blocked over its whole outline
write_abstract_lef -bloat_occupied_layers $out/mre_slice.lef

# timing view on placement wires and ideal clocks, an estimate until the slice has its own views
read_sdc $::env(SDC)
estimate_parasitics -placement
write_timing_model -library_name mre_slice -cell_name mre_slice $out/mre_slice.lib
