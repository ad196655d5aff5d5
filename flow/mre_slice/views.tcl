set corner $::env(CORNERS)
read_db $::env(FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(SPEF)

# timing view of this corner alone, so that its clock-to-output is not the slow one
write_timing_model -library_name mre_slice_$corner -cell_name mre_slice $out/mre_slice_$corner.lib

# abstract with the pins as drawn and every layer in use blocked over the outline
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/mre_slice.lef
}
