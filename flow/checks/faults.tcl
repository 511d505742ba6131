# Faulty copies of a stage for the checks to catch: a flip-flop off its
# supply, and a tile SRAM turned R180 onto its neighbour, off the grid
source flow/setup.tcl
load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set supply [$inst findITerm VDD]
        break
    }
}
set net [$supply getNet]
$supply disconnect
write_db $stage_dir/fault_supply.odb
$supply connect $net

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_tile_store* [$inst getName]]} { lappend tiles $inst }
}
lassign $tiles first second
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setOrient R180
$second setLocation [expr {$x + 27}] [expr {$y + 1000}]
$second setPlacementStatus LOCKED
write_db $stage_dir/fault_macros.odb
