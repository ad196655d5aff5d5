# The register that the engine's port budgets count from at one corner, as its SDC chooses it through the
# sign-off's helper: the mean clock arrival of the registers, the chosen reference pin and its arrival, and
# the registers nearest the mean. For reading a move of the port budgets between two databases; no check
# rests on it.
# PINS, optional, names more register clock pins whose arrivals are printed.
# Env: LEFS (technology, cells, macros and blocks), DEF, SPEF, LIBS (the corner's Liberty, blocks' views included), SDC, CORNER, OUT.
foreach name {DEF SPEF SDC} {
    if {![file isfile $::env($name)]} { error "$name: no file $::env($name)" }
}
foreach lib $::env(LIBS) {
    if {![file isfile $lib]} { error "LIBS: no file $lib" }
    read_liberty $lib
}
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
read_spef $::env(SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(SDC)

set clock clk
lassign [::clock_arrival::measure $clock] name pins means
if {![dict size $means]} { error "$clock reaches no register" }
set mean [lindex [dict values $means] 0]
set ranked {}
dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    lappend ranked [list [expr {abs($time - $mean)}] [sta::get_full_name $pin] $time]
}
set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
set chosen [array names ::clock_arrival::chosen $name,*]
if {[llength $chosen] != 1} { error "expected one reference pin for $name, found [llength $chosen]" }
set chosen [lindex [split [lindex $chosen 0] ,] 1]
set report [open $::env(OUT) w]
puts $report "corner,$::env(CORNER)"
puts $report "registers,[dict size $pins]"
puts $report [format "mean_ns,%.6f" [expr {$mean * 1e9}]]
puts $report "chosen,$chosen"
puts $report "rank,pin,arrival_ns,off_ps"
set rank 0
foreach row [lrange $ranked 0 9] {
    lassign $row off pin time
    puts $report [format "%d,%s,%.6f,%.4f" [incr rank] $pin [expr {$time * 1e9}] [expr {$off * 1e12}]]
}
puts $report "pin,arrival_early_late_ns"
set named [expr {[info exists ::env(PINS)] ? $::env(PINS) : {}}]
foreach pin [concat [list $chosen] $named] {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $key 0] eq $name && [lindex $key 2] eq "rise"} { dict set times $side $time }
        }
    }
    if {[dict size $times] != 2} { error "no early and late rising arrival of $name at $pin" }
    set early [format %.6f [expr {[dict get $times min] * 1e9}]]
    set late [format %.6f [expr {[dict get $times max] * 1e9}]]
    puts $report "$pin,$early,$late"
}
close $report
