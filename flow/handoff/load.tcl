foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach library $::env(LIBERTY) {
    read_liberty $library
}
if {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
} else {
    read_def $::env(DEF)
}
