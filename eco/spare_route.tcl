# the tie nets routed alone: in a session of their own, read from the DEF, every other net's wiring becomes
# special wiring, which the router keeps as it is and routes around
read_def $::env(DEF_IN)
set block [ord::get_db_block]

set held 0
set tie_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[regexp {^u_spare_i[0-9]+_(low_[0-9]+|high)$} [$net getName]]} {
        incr tie_nets
        continue
    }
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
puts "route: $held nets held as special wiring, $tie_nets tie nets to route"
if {$tie_nets == 0} { error "no tie nets" }

set_routing_layers -signal $signal_layers
global_route -verbose
detailed_route -output_drc $out/spare_route.drc -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
if {[file size $out/spare_route.drc] > 0} { error "the tie nets' routes leave violations in $out/spare_route.drc" }
set unrouted 0
foreach net [$block getNets] {
    if {[regexp {^u_spare_i[0-9]+_(low_[0-9]+|high)$} [$net getName]] && [$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "$unrouted tie nets have no wiring" }
write_def $out/spare_route.def
