# Netlists, abstract and pin list of the routed block
source flow/views_setup.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell [$block getName]

# Netlists with and without the taps, fill and decaps, which have no function
write_verilog $views_dir/${variant}_physical.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/$variant.v

# The abstract blocks every layer in use over the whole die, M1 to M7 for
# the signals and M8 and M9 for the power mesh
set lef $views_dir/$variant.lef
write_abstract_lef -bloat_occupied_layers $lef
restamp $lef [list "# [generator flow/views_abstract.tcl]"]

proc plain {name} { string map {\\ {}} $name }

# Shapes of a port as {layer xmin ymin xmax ymax}, sorted
proc port_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

# Pins by edge, from the database
set die [$block getDieArea]
set north {}
set west {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain [$bterm getName]]
    set shapes [port_shapes $bterm]
    if {[llength $shapes] != 1} {
        error "views: pin $name has [llength $shapes] shapes, not one"
    }
    lassign [lindex $shapes 0] layer xmin ymin xmax ymax
    set x [expr {($xmin + $xmax) / 2}]
    set y [expr {($ymin + $ymax) / 2}]
    if {$ymax == [$die yMax]} {
        set edge north
        set allowed {M5 M7}
        set key $x
    } elseif {$xmin == [$die xMin]} {
        set edge west
        set allowed {M4 M6}
        set key [expr {-$y}]
    } else {
        error "views: pin $name lies on neither the north nor the west edge"
    }
    if {$layer ni $allowed} {
        error "views: $edge pin $name is on $layer, not on [join $allowed { or }]"
    }
    lappend $edge [list $key $name $layer [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]]]
}

set channel [open $views_dir/${variant}_pins.txt w]
puts $channel "# [generator flow/views_abstract.tcl]"
puts $channel "# Edge, port, layer and the pin's centre (um). North runs from west to east, west from north to south."
foreach edge {north west} {
    set $edge [lsort -integer -index 0 [set $edge]]
    foreach pin [set $edge] {
        puts $channel [join [concat $edge [lrange $pin 1 end]] " "]
    }
}
close $channel

# The order must be the committed one
set listed [dict create north {} west {}]
set channel [open flow/pin_order.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge name
    dict lappend listed $edge $name
}
close $channel
foreach edge {north west} {
    set placed [lmap pin [set $edge] { lindex $pin 1 }]
    if {$placed ne [dict get $listed $edge]} {
        error "views: the $edge pins differ from flow/pin_order.txt"
    }
    puts "views: [llength $placed] $edge pins in the committed order"
}

# The abstract must read back with every pin as placed
read_lef $lef
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    error "views: $lef holds no cell $cell"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    error "views: the abstract's size differs from the die"
}
set mismatches 0
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        puts "views: $name is missing from the abstract"
        incr mismatches
        continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $shapes] ne [port_shapes $bterm] || [$mterm getIoType] ne [$bterm getIoType]} {
        puts "views: $name differs between the abstract and the database"
        incr mismatches
    }
}
if {$mismatches || [llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    error "views: the abstract does not read back as the database's pins"
}
puts "views: $lef reads back with [llength [$master getMTerms]] pins as placed"
