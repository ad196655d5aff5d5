# the nets that the lock-up latch changed, routed alone: in a session of their own, read from the DEF, every other
# net's wiring becomes special wiring, which the router keeps as it is and routes around
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set list [open $::env(LOCKUP_NETS) r]
set names [split [string trim [read $list]] \n]
close $list
if {![llength $names]} { error "no nets in $::env(LOCKUP_NETS)" }
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    if {[$net getWire] ne "NULL"} { error "net $name still has wiring" }
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $names} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        incr held
    }
    $net setSpecial
}
puts "route: $held nets held as special wiring, [llength $names] nets to route: $names"

set_routing_layers -signal $signal_layers
global_route -verbose
detailed_route -output_drc $out/lockup_route.drc -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
if {[file size $out/lockup_route.drc] > 0} { error "the routes leave violations in $out/lockup_route.drc" }
foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "net $name has no wiring" }
}
write_def $out/lockup_route.def
