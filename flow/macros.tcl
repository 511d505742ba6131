# Macro placement
source flow/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Macros go on a grid of whole sites that also keeps their M4 pins on the
# M4 tracks: 0.432 um across (8 sites, 9 M5 tracks) and 2.16 um up (8 rows,
# 45 M4 tracks).
proc snap_x {x} { expr {$::core_x0 + ceil(($x - $::core_x0) / 0.432 - 1e-6) * 0.432} }
proc snap_y {y} { expr {$::core_y0 + ceil(($y - $::core_y0) / 2.16 - 1e-6) * 2.16} }

proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set margin [expr {round($::halo * $::dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

proc width_of {inst} { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc height_of {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }

# The pins of every SRAM lie on its west edge (R0); MY turns them east.
set channel 12.0
set gap [expr {2 * $halo}]

# Window banks: two rows of two facing pairs in the south-west. In each
# bank the even-row macro (MY) faces the odd-row macro (R0) across a channel.
set window [macros_of fakeram_256x64 *u_window_store*]
if {[llength $window] != 8} { error "macros: [llength $window] window banks found, 8 expected" }
set bank_width [width_of [lindex $window 0]]
set bank_height [height_of [lindex $window 0]]
set odd_offset [expr {[snap_x [expr {$core_x0 + $bank_width + $channel}]] - $core_x0}]
set pair_pitch [expr {[snap_x [expr {$core_x0 + $odd_offset + $bank_width + $gap}]] - $core_x0}]
set row_pitch [expr {[snap_y [expr {$core_y0 + $bank_height + $gap}]] - $core_y0}]
foreach {even odd} $window bank {0 1 2 3} {
    set x [expr {$core_x0 + ($bank % 2) * $pair_pitch}]
    set y [expr {$core_y0 + ($bank / 2) * $row_pitch}]
    place $even $x $y MY
    place $odd [expr {$x + $odd_offset}] $y R0
}
set window_east [expr {$core_x0 + $pair_pitch + $odd_offset + $bank_width}]

# Tile store: a column on the east edge, pins facing west
set tiles [macros_of fakeram7_128x64 *u_tile_store*]
if {[llength $tiles] != 4} { error "macros: [llength $tiles] tile macros found, 4 expected" }
set tile_width [width_of [lindex $tiles 0]]
set tile_pitch [expr {[snap_y [expr {$core_y0 + [height_of [lindex $tiles 0]] + $gap}]] - $core_y0}]
set tile_x [expr {$core_x0 + floor(($core_x1 - $tile_width - $core_x0) / 0.432) * 0.432}]
foreach tile $tiles {
    place $tile $tile_x [expr {$core_y0 + [lsearch $tiles $tile] * $tile_pitch}] R0
}

# Current macroblock buffers: a facing pair at the south edge, under the
# filters between the window banks and the tile column
set buffers [macros_of fakeram7_128x64 *u_cur_buffer*]
if {[llength $buffers] != 2} { error "macros: [llength $buffers] current buffers found, 2 expected" }
set buffer_width [width_of [lindex $buffers 0]]
set pair_width [expr {2 * $buffer_width + $channel}]
set left [snap_x [expr {($window_east + $tile_x - $pair_width) / 2}]]
place [lindex $buffers 0] $left $core_y0 MY
place [lindex $buffers 1] [snap_x [expr {$left + $buffer_width + $channel}]] $core_y0 R0

foreach inst [concat $window $tiles $buffers] {
    puts [format "macro %-44s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

save_stage 2_macros
