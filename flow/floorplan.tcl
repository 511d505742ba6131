# Floorplan: outline, rows and tracks
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design steerage_me
load_constraints

# Core from the synthesized area
# The core holds the standard cells and macros at 52% utilization. The SRAM
# halos don't count in that figure.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.52
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The outline was frozen with the RTL, so later netlists keep the same die
if {[info exists ::env(FROZEN_SITES)] && $::env(FROZEN_SITES) ne ""} {
    set sites $::env(FROZEN_SITES)
    set rows $::env(FROZEN_ROWS)
}

# Outline of 5:3 with the north edge long
# The die is 5s by 3s and the core lies a margin m inside it, so s solves
# (5s - 2m)(3s - 2m) = core area. The margin leaves room for the pins' vias.
set margin 2.160
set scale [expr {(16 * $margin + sqrt(256 * $margin ** 2 - 60 * (4 * $margin ** 2 - $core_area))) / 30}]

# Snap to whole sites and rows
set site_width 0.054
set row_height 0.270
if {![info exists sites]} {
    set sites [expr {round((5 * $scale - 2 * $margin) / $site_width)}]
    set rows [expr {round((3 * $scale - 2 * $margin) / $row_height)}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 1_floorplan
