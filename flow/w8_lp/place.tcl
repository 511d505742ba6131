# Placement, with each register clock gate beside the registers it clocks
source flow/setup.tcl
load_stage 8_scan_stitch
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design

# Clock gates by their registers
# The placer puts a gate between its enable's driver and its registers, up
# to 88 um from them, and the gated branch then carries that wire below the
# gate, where the tree cannot balance it. Each gate whose fanout is
# registers goes to their centre, and legalization finds the nearest free
# site. The SRAM gates are left to the clock tree stage, which hangs them
# near the root.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $inst || [$iterm getIoType] ne "INPUT"} continue
        if {[[$sink getMaster] isBlock]} {
            set xs {}
            break
        }
        lassign [$sink getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "place: $moved clock gates moved to their registers"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 9_place

# Reports at the slow corner, ideal clocks
source flow/report.tcl
