# Picture of the metal-only ECO with the nets that it routed highlighted
set def $::env(ECO_DEF)
set report $::env(ECO_REPORT)
set routed $::env(ECO_NETS)
foreach path [list $def $report $routed] {
    if {![file readable $path]} { error "lp_eco_picture: no file $path" }
}

# Changed nets from the ECO report: those whose wiring changed on some layer.
# The two open nets of the revision ties carry no wire and are left out.
set channel [open $report]
set names {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+net (\S+): .*wiring on (.+)$} $line -> name layers] && $layers ne "no layer"} {
        lappend names $name
    }
}
close $channel
# They must be exactly the nets that the ECO stage routed
set channel [open $routed]
set expected [lsort [split [string trim [read $channel]] \n]]
close $channel
if {[lsort $names] ne $expected} {
    error "lp_eco_picture: nets with changed wiring in $report ($names) are not those routed ($expected)"
}

source [file join [file dirname [info script]] picture_libraries.tcl]
read_def $def

# The viewer's eight highlight colours in turn, one for each net, and the
# box around all their pins
set block [ord::get_db_block]
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
set colour 0
set labels {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "lp_eco_picture: no net $name in $def" }
    if {[$net getWire] eq "NULL"} { error "lp_eco_picture: net $name has no wiring in $def" }
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend labels [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $name
        }
    }
    gui::highlight_net $name $colour
    puts "lp_eco_picture: net $name in colour $colour, [llength $pins] pins: [join $pins {, }]"
    set colour [expr {($colour + 1) % 8}]
}
puts "lp_eco_picture: [llength $names] nets marked"

# Cells and the ECO nets alone, 4 um around their pins, each net named at its
# driver
set margin 4.0
set area [list [expr {[ord::dbu_to_microns $x0] - $margin}] [expr {[ord::dbu_to_microns $y0] - $margin}] \
    [expr {[ord::dbu_to_microns $x1] + $margin}] [expr {[ord::dbu_to_microns $y1] + $margin}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
foreach {x y name} $labels {
    gui::add_label [expr {$x + 0.3}] [expr {$y + 0.3}] $name
}
save_image -area $area -resolution 0.02 $::env(PICTURE_DIR)/eco_nets.png
