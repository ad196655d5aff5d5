# the spare plan of one level: kinds, tie cells, keep-outs and islands
proc read_spare_plan {path level} {
    global spare_reach spare_kinds spare_tie_low spare_tie_high spare_tie_pins spare_keepouts spare_islands
    set spare_kinds {}
    set spare_keepouts {}
    set spare_islands {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set line [string trim [lindex [split $line #] 0]]
        if {$line eq ""} continue
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            reach { set spare_reach [lindex $fields 1] }
            kind {
                lassign $fields -> name master count high
                lappend spare_kinds [list $name $master $count [expr {$high eq "-" ? {} : [split $high ,]}]]
            }
            tie {
                lassign $fields -> tie_level master pins
                set spare_tie_$tie_level $master
                dict set spare_tie_pins $tie_level $pins
            }
            unitless {}
            keepout { if {[lindex $fields 1] eq $level} { lappend spare_keepouts [lrange $fields 2 5] } }
            island { if {[lindex $fields 1] eq $level} { lappend spare_islands [lrange $fields 2 6] } }
            default { error "spare plan: line not understood: $line" }
        }
    }
    close $file
    if {$spare_islands eq {} || $spare_kinds eq {}} { error "spare plan: no islands or kinds for $level" }
}
