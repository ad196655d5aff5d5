# link strip
# The slices' halo leaves no row under them, so the strip's rows are made here, after the core's grid, from
# the west end of the first slice's halo to the east end of the last one's, where they meet the rows beside
# the slices. Each row gets end caps and taps at the pitch and stagger that tapcell gives the other rows.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_left $link_left
set row_right $link_right
set sites [expr {($row_right - $row_left) / $site_width}]
set row_step [expr {round($row_height * $dbu)}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap_master getWidth]
set tap_half [expr {round($tap_distance * $dbu / double($site_width)) * $site_width}]
set link_row_orients {}
for {set row 1} {$row < $link_rows - 1} {incr row} {
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    set y [expr {$row * $row_step}]
    odb::dbRow_create $block LINK_ROW_$row $site $row_left $y $orient HORIZONTAL $sites $site_width
    lappend link_row_orients $orient
    set taps [list $row_left [expr {$row_right - $tap_width}]]
    set first [expr {$row_left + ($row % 2 ? $tap_half : 2 * $tap_half)}]
    for {set x $first} {$x < $row_right - 2 * $tap_width} {incr x [expr {2 * $tap_half}]} { lappend taps $x }
    set index 0
    foreach x $taps {
        set tap [odb::dbInst_create $block $tap_master LINK_TAP_${row}_$index]
        $tap setOrient $orient
        $tap setLocation $x $y
        $tap setPlacementStatus FIRM
        lappend occupied($row) [list $x [expr {$x + $tap_width}]]
        incr index
    }
}

# link buffers
# Every port link gets one buffer in the strip under its slice pin, and a wire of its own at each end. The
# buffers of neighbouring pins take the strip's rows in turn, so that none overlaps another or a tap.
set buffer_master [$db findMaster $link_buffer]
set buffer_width [$buffer_master getWidth]
set links {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {![regexp {^(eg|ack)_} [$bterm getName]]} continue
            set box [$iterm getBBox]
            lappend links [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm $bterm]
        }
    }
}
set links [lsort -integer -index 0 $links]
set row_count [expr {$link_rows - 2}]
set turn 0
foreach link $links {
    lassign $link x_pin iterm bterm
    set name [string map {[ _ ] {}} [$bterm getName]]
    set port_net [$bterm getNet]
    set slice_net [odb::dbNet_create $block link_$name]
    set buffer [odb::dbInst_create $block $buffer_master link_buffer_$name]
    $iterm disconnect
    $iterm connect $slice_net
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $slice_net
    } else {
        [$buffer findITerm A] connect $slice_net
        [$buffer findITerm Y] connect $port_net
    }
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    $slice_net setDoNotTouch 1
    set x [expr {$x_pin - $buffer_width / 2}]
    set x [expr {$row_left + round(double($x - $row_left) / $site_width) * $site_width}]
    set placed 0
    foreach shift {0 1 -1 2 -2} {
        for {set attempt 0} {$attempt < $row_count && !$placed} {incr attempt} {
            set row [expr {1 + ($turn + $attempt) % $row_count}]
            set left [expr {$x + $shift * $buffer_width}]
            set right [expr {$left + $buffer_width}]
            set free 1
            foreach span $occupied($row) {
                if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set free 0; break }
            }
            if {!$free} continue
            $buffer setOrient [lindex $link_row_orients [expr {$row - 1}]]
            $buffer setLocation $left [expr {$row * $row_step}]
            $buffer setPlacementStatus FIRM
            lappend occupied($row) [list $left $right]
            set placed 1
        }
        if {$placed} break
    }
    if {!$placed} { error "no place in the link strip for the buffer of [$bterm getName]" }
    set turn [expr {($turn + 1) % $row_count}]
}
puts "link strip: [llength $links] buffers in $row_count rows"


global_connect

# rails, and the strip's own straps
# The rails are fed by M5 pairs in the gaps that the slices leave between their pins over their own M5
# straps, and in the channels. An M6 pair across the strip, below the lowest band, joins them to the
# slices' M7 straps, which are drawn on down over the strip.
set m1 [[ord::get_db_tech] findLayer M1]
set m2 [[ord::get_db_tech] findLayer M2]
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [expr {round($m7_strap_width * $dbu)}]
set half_rail [expr {round($rail_width / 2 * $dbu)}]
set strap_bottom [expr {$row_step - round($link_strap_overhang * $dbu)}]
set strap_top [expr {($link_rows - 1) * $row_step + round($link_strap_overhang * $dbu)}]
set half_width [expr {round($m5_strap_width / 2 * $dbu)}]
set pair_offset [expr {round(($m5_strap_width + $m5_strap_spacing) / 2 * $dbu)}]
set gap_least [expr {round($link_pin_gap * $dbu)}]
set pins [lsort -integer [lmap link $links { lindex $link 0 }]]
set centres {}
foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
    if {$right - $left >= $gap_least} { lappend centres [expr {($left + $right) / 2}] }
}
set m6_width [expr {round($m6_strap_width * $dbu)}]
set m6_bottom [expr {round($link_m6_y * $dbu)}]
set m6_step [expr {round(($m6_strap_width + $m6_strap_spacing) * $dbu)}]
foreach net {VDD VSS} side {-1 1} level {0 1} parity {1 0} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    for {set row 1} {$row < $link_rows} {incr row} {
        if {$row % 2 != $parity} continue
        set y [expr {$row * $row_step}]
        foreach layer [list $m1 $m2] {
            odb::dbSBox_create $swire $layer $row_left [expr {$y - $half_rail}] $row_right [expr {$y + $half_rail}] FOLLOWPIN
        }
    }
    foreach centre $centres {
        set x [expr {$centre + $side * $pair_offset}]
        odb::dbSBox_create $swire $m5 [expr {$x - $half_width}] $strap_bottom [expr {$x + $half_width}] $strap_top STRIPE
    }
    set y [expr {$m6_bottom + $level * $m6_step}]
    odb::dbSBox_create $swire $m6 $row_left $y $row_right [expr {$y + $m6_width}] STRIPE
    set strip_top [expr {$link_rows * $row_step}]
    set extensions {}
    foreach other [[$block findNet $net] getSWires] {
        foreach box [$other getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} continue
            if {[$box yMin] < $strip_top || [$box yMin] > $strip_top + round($m7_reach * $dbu)} continue
            lappend extensions [list [$box xMin] [$box xMax] [$box yMin]]
        }
    }
    foreach extension $extensions {
        lassign $extension left right bottom
        odb::dbSBox_create $swire $m7 $left [expr {$m6_bottom - $row_step}] $right [expr {$bottom + $m7_width}] STRIPE
    }
    puts "link strip: [llength $extensions] M7 straps of $net drawn on over the strip"
}
puts "link strip: rails fed by [llength $centres] M5 pairs"

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name link_strip -existing
add_pdn_connect -grid link_strip -layers {M1 M2}
add_pdn_connect -grid link_strip -layers {M2 M5}
add_pdn_connect -grid link_strip -layers {M5 M6}
add_pdn_connect -grid link_strip -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen -dont_add_pins
