# clock port behind a flip-flop's clock pin, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} break
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found behind [$inst getName]"
}

# Stitch the top's scan flip-flops into chains scan_in[first + k] to scan_out[first + k] of equal length,
# the core flip-flops in vertical stripes from west to east. The register-port flip-flops ride in the first
# chain behind its first core flip-flop: the scan ports are timed on the core clock, so both ends of every
# chain stay on it, and the chain changes clock only twice. A chain never ends on the first stage of a
# synchronizer.
proc stitch_top_chains {first chains buffer} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set register_flops {}
    set core_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_port $inst] eq "reg_clk"} {
            lappend register_flops $inst
        } else {
            lappend core_flops [list $inst [[$inst getBBox] xMin]]
        }
    }
    set core_flops [lmap flop [lsort -integer -index 1 $core_flops] { lindex $flop 0 }]
    set count [expr {[llength $register_flops] + [llength $core_flops]}]
    set band [expr {round(2.16 * $dbu)}]
    set buffer_master [$db findMaster $buffer]

    set taken 0
    set lengths {}
    for {set k 0} {$k < $chains} {incr k} {
        set length [expr {($k + 1) * $count / $chains - $k * $count / $chains}]
        if {$k == 0} {
            set length [expr {$length - [llength $register_flops]}]
        }
        set stripe [lrange $core_flops $taken [expr {$taken + $length - 1}]]
        incr taken $length
        set order [chain_order $stripe $band]
        if {$k == 0} {
            set order [concat [lrange $order 0 0] [chain_order $register_flops $band] [lrange $order 1 end]]
        }
        if {[string match *_sync.first* [[lindex $order end] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }

        set chain [expr {$first + $k}]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $qn connect $net
            }
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$scan_out getNet]
        if {$out_net eq "NULL"} {
            set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
            $scan_out connect $out_net
        }
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { remove_dangling [$iterm getInst] }
        }
        set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $out_net
        set last [lindex $order end]
        $driver setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
        $driver setPlacementStatus PLACED
        lappend lengths [llength $order]
    }
    if {$taken != [llength $core_flops]} { error "stitched $taken of [llength $core_flops] core flip-flops" }
    return [list [llength $register_flops] $lengths]
}
