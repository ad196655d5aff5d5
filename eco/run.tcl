source flow/common/corners.tcl
source flow/common/design.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
source flow/$::env(DESIGN)/setup.tcl
foreach step $::env(STEPS) {
    source eco/$::env(DESIGN)_$step.tcl
}
