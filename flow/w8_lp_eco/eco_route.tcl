# Routing of the ECO's nets in a session of their own
#
# On a routed block the router also moves wires of nets that nobody changed,
# clock trunks among them. Here every other net's wires become special
# wiring, which the router treats as fixed shapes and never routes, and the
# ECO's nets are routed no higher than the top layer that the ECO already
# changes. Only their wiring leaves this session.
source flow/setup.tcl
read_def $::env(PNR_DIR)/12_patched.def

set block [ord::get_db_block]
set top_layer $::env(ECO_TOP_LAYER)

set channel [open $::env(PNR_DIR)/eco_nets.txt]
set eco_nets [split [string trim [read $channel]] "\n"]
close $channel
foreach name $eco_nets {
    set eco($name) 1
    if {[$block findNet $name] eq "NULL"} { error "eco_route: no net $name" }
}

# Other nets held as special wiring
# Each wire shape is copied as it stands: a segment as its rectangle, a via
# at its origin, which lies at the same offset from its box as in the via.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists eco([$net getName])]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held as special wiring, $shapes shapes"

# The ECO's nets
set_routing_layers -signal M2-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $::env(PNR_DIR)/eco_route_drc.rpt
detailed_route -check_only -output_drc $::env(PNR_DIR)/eco_route_drc.rpt
set channel [open $::env(PNR_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco_route: $violations violations"
if {$violations > 0} { error "eco_route: the ECO's nets route with $violations violations" }

write_def $::env(PNR_DIR)/12_eco_wiring.def
