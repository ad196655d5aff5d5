source flow/handoff/load.tcl
# the platform's layer and via resistances, which extraction takes with the rules
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)
