set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
source eco/spare_cells.tcl
