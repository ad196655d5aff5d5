source eco/spare_finish.tcl
