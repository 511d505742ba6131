# Pin placement from the committed pin order
source flow/setup.tcl
load_stage 2_macros

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set order [open flow/pin_order.txt]
set north {}
set west {}
while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge name
    lappend $edge $name
}
close $order

# Every port has exactly one place
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set listed [lsort [concat $north $west]]
if {$ports ne $listed} {
    error "pins: the pin order and the netlist's ports differ"
}

# Track of a layer nearest to a coordinate
proc on_track {layer coordinate} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set target [expr {round($coordinate * $::dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} { set best $track }
    }
    expr {double($best) / $::dbu}
}

# North: west to east over the edge, alternating M5 and M7
set corner 4.0
set pitch [expr {($die_width - 2 * $corner) / [llength $north]}]
set index 0
foreach name $north {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    set x [on_track $layer [expr {$corner + ($index + 0.5) * $pitch}]]
    place_pin -pin_name $name -layer $layer -location [list $x $die_height] -force_to_die_boundary
    incr index
}

# West: clk at the middle of the edge on M6, the pins listed before it above
# and those after it below, alternating M4 and M6. The pitch is a whole
# number of tracks on both layers.
set pitch 0.384
set middle [lsearch $west clk]
set index 0
foreach name $west {
    set layer [expr {($index - $middle) % 2 ? "M4" : "M6"}]
    set y [on_track $layer [expr {$die_height / 2 + ($middle - $index) * $pitch}]]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
}

save_stage 3_pins
