source flow/handoff/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# pins as drawn, every layer in use blocked over the whole outline
write_abstract_lef -bloat_occupied_layers $::env(OUT)
if {$::env(BANDS) eq ""} {
    exit
}

# switch bus bands on M6, which the slice keeps free and the engine leaves open to the chip
source flow/$::env(DESIGN)/setup.tcl
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set bands {}
set band_start $band_offset

# the engine's bands keep the slices' heights, and the slices stand on the link strip
if {[info exists link_rows]} {
    set band_start [expr {fmod($link_rows * $row_height + $band_offset, $band_pitch)}]
}
for {set y $band_start} {$y < $height} {set y [expr {$y + $band_pitch}]} {
    lappend bands $y [expr {min($y + $band_height, $height)}]
}

# nothing of the engine may be drawn there: the supply straps are read from the database, and the signal wires'
# M6 segments and their vias from M5 from the DEF's routes
set m6 [[ord::get_db_tech] findLayer M6]
set margin [expr {[$m6 getWidth] / 2.0 / $dbu}]
proc in_band {bottom top} {
    foreach {low high} $::bands {
        if {$bottom < $high && $top > $low} { return 1 }
    }
    return 0
}
set crossing 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m6} continue
            if {[in_band [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]} { incr crossing }
        }
    }
}
set def [open $::env(DEF) r]
set routes 0
while {[gets $def line] >= 0} {
    if {[string match "NETS *" $line]} { set routes 1 }
    if {[string match "END NETS*" $line]} break
    if {!$routes || ![regexp {(M5|M6) (\(.*)$} $line -> layer points]} continue
    if {$layer eq "M5" && ![string match *VIA56* $points]} continue
    regsub { RECT .*} $points {} points
    set y ""
    foreach {-> value} [regexp -all -inline {\( \S+ (\S+)[^)]*\)} $points] {
        if {$value ne "*"} { set y $value }
    }
    set y [expr {$y / double($dbu)}]
    if {[in_band [expr {$y - $margin}] [expr {$y + $margin}]]} { incr crossing }
}
close $def
if {$crossing} {
    error "$crossing M6 shapes of $::env(DESIGN) lie in the switch bus bands"
}
puts "switch bus bands: [expr {[llength $bands] / 2}], free of M6"
if {$::env(BANDS) eq "check"} {
    exit
}

# the M6 obstruction keeps only the stretches between the bands
set free {}
set bottom 0.0
foreach {low high} $bands {
    lappend free [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $low]
    set bottom $high
}
if {$bottom < $height} {
    lappend free [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $height]
}
set file [open $::env(OUT) r]
set text [read $file]
close $file
set whole [format "    LAYER M6 ;\n     RECT  0 0 %g %g ;\n" $width $height]
if {[string first $whole $text] < 0} {
    error "no M6 obstruction over the outline in $::env(OUT)"
}
set text [string map [list $whole "    LAYER M6 ;\n[join $free \n]\n"] $text]
set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
