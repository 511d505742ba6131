# Spare cell groups for metal-only changes, and the revision ties' partners,
# placed into the free standard-cell area after placement
#
# Every group holds the same mix. Its inputs hang on a tie cell of its own
# (spare_gNN_tie, driving net spare_gNN_inputs) and its outputs are open.
# The groups lie on a lattice over the rows, with more groups wherever a row
# point is still farther than the reach from the nearest, and further groups
# beside the control registers and the units' sequencing logic, which a
# metal-only change is most likely to touch. The places come from the rows,
# the SRAMs' halos and the blockages that the database holds, not from
# coordinates. No group holds a flip-flop: one outside the scan chains would
# be untestable, and one inside them would stop its chain while its clock is
# tied.
source flow/setup.tcl
load_stage 9_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Mix of a group: name, cell and count. NAND, NOR, AND-OR and OR-AND
# inverting gates build decodes and gating terms, inverters give either
# polarity, the buffer drives a net that crosses the block, and the two tie
# cells give either constant by metal alone. All are the regular threshold
# flavour, since a spare costs only leakage.
set mix {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    inv   INVx2_ASAP7_75t_R   2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    buf   BUFx4_ASAP7_75t_R   1
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
}
# The tie cell that holds the group's inputs
set input_tie TIELOx1_ASAP7_75t_R

# Lattice pitch and the reach: every row point within 14 um of a group
set pitch_x 24.0
set pitch_y 20.0
set reach 14.0
set sample 2.0

# Units whose control and sequencing logic gets further groups, and how many
set dense {
    {u_control_regs/*} 3
    {u_shadow_regs/*} 1
    {u_sequencer/*} 2
    {u_search_engine/u_control/*} 1
    {u_warp_unit/u_fetch/*} 1
    {u_decision/*} 1
}

# Standard-cell area: the rows, which the taps stage cut at the SRAMs' halos,
# less any placement blockage
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc blocked {x y} {
    foreach box $::blockages {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_rows {x y} {
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return [expr {![blocked $x $y]}] }
    }
    return 0
}

# Row points on a 2 um grid, in database units
set core [$block getCoreArea]
set step [expr {round($sample * $dbu)}]
set points {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {[in_rows $x $y]} { lappend points [list $x $y] }
    }
}
if {[llength $points] == 0} { error "spares: no row point found" }

# The grid leaves up to 2 um at the core's top and right edges unsampled, so
# where SPARE_COVER_CELLS is 1 every placed standard cell's centre counts as
# a row point too
if {[info exists ::env(SPARE_COVER_CELLS)] && $::env(SPARE_COVER_CELLS) == 1} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [$inst getLocation] x y
        lappend points [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    }
}

# Lattice points that fall on rows, alternate lines shifted by half a pitch
set centres {}
set px [expr {round($pitch_x * $dbu)}]
set py [expr {round($pitch_y * $dbu)}]
set line 0
for {set y [expr {[$core yMin] + $py / 2}]} {$y < [$core yMax]} {incr y $py} {
    set shift [expr {($line % 2) * $px / 2}]
    for {set x [expr {[$core xMin] + $px / 4 + $shift}]} {$x < [$core xMax]} {incr x $px} {
        if {[in_rows $x $y]} { lappend centres [list $x $y lattice] }
    }
    incr line
}
set lattice [llength $centres]

# Instance names as written in the RTL, without the escapes of flattening
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Further groups beside the sequencing logic: the centroids of each unit's
# cells split into equal parts along x
foreach {pattern count} $dense {
    set places {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [plain [$inst getName]]]} continue
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        lappend places [list $x $y]
    }
    if {[llength $places] == 0} { error "spares: no cell matches $pattern" }
    set places [lsort -integer -index 0 $places]
    set size [expr {int(ceil(double([llength $places]) / $count))}]
    for {set part 0} {$part < $count} {incr part} {
        set sx 0
        set sy 0
        set chunk [lrange $places [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        foreach place $chunk {
            lassign $place x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / [llength $chunk]}]
        set cy [expr {$sy / [llength $chunk]}]
        lappend centres [list $cx $cy $pattern]
    }
}
set dense_groups [expr {[llength $centres] - $lattice}]

# Groups wherever a row point is still out of reach, farthest first. Each
# point keeps the square of its distance to the nearest group, which only a
# new group can lower.
set limit [expr {($reach * $dbu) ** 2}]
proc distance_sq {x y centre} {
    lassign $centre cx cy
    return [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
}
set nearest {}
foreach point $points {
    lassign $point x y
    set best inf
    foreach centre $centres {
        set d [distance_sq $x $y $centre]
        if {$d < $best} { set best $d }
    }
    lappend nearest $best
}
set filled 0
while 1 {
    set worst 0
    set worst_point {}
    foreach point $points best $nearest {
        if {$best > $worst} {
            set worst $best
            set worst_point $point
        }
    }
    if {$worst <= $limit} break
    lassign $worst_point x y
    set centre [list $x $y fill]
    lappend centres $centre
    incr filled
    set lowered {}
    foreach point $points best $nearest {
        lassign $point px py
        lappend lowered [expr {min($best, [distance_sq $px $py $centre])}]
    }
    set nearest $lowered
}
puts [format "spares: %d groups, %d on the lattice, %d beside sequencing logic, %d filling gaps; farthest row point %.1f um" \
    [llength $centres] $lattice $dense_groups $filled [expr {sqrt($worst) / $dbu}]]

# Cells of each group at its centre, placed for now; the legalizer moves them
# into the nearest free sites
proc master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    return $master
}
set spares {}
set tie_nets {}
set index 0
foreach centre $centres {
    lassign $centre x y
    set group [format "spare_g%02d" $index]
    set tie [odb::dbInst_create $block [master $input_tie] ${group}_tie]
    set net [odb::dbNet_create $block ${group}_inputs]
    $net setSigType SIGNAL
    [$tie findITerm L] connect $net
    lappend spares $tie
    lappend tie_nets $net
    foreach {kind cell count} $mix {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [master $cell] ${group}_${kind}_$k]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
            }
            lappend spares $inst
        }
    }
    incr index
}

# The revision ties: the partner of each bit's tie, whose output is open,
# goes beside it
set partners {}
set twins {}
foreach inst [$block getInsts] {
    if {![regexp {u_revision/g_bit\[(\d)\]\.u_rev_(hi|lo)/u_tie$} [plain [$inst getName]] -> bit value]} continue
    set driven 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set driven 1 }
    }
    if {$driven} { set twin($bit) $inst } else { set partner($bit) $inst }
}
if {[array size twin] != 8 || [array size partner] != 8} {
    error "spares: [array size twin] driving and [array size partner] open revision ties found, 8 of each expected"
}

# A group whose centre lies in a placement region joins the region's group,
# since the legalizer keeps every other cell out of it (the control
# registers' region, for one)
set regions {}
foreach region_group [$block getGroups] {
    set region [$region_group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
        lappend regions [list $region_group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set joined 0
set index -1
foreach inst $spares {
    if {[string match *_tie [$inst getName]]} {
        incr index
        lassign [lindex $centres $index] x y
        set member {}
        foreach entry $regions {
            lassign $entry region_group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set member $region_group }
        }
        if {$member ne ""} { incr joined }
    }
    if {$member ne ""} { $member addInst $inst }
}
puts "spares: $joined groups join a placement region"

# Legalize the new cells alone: everything else is locked where it is
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set index 0
foreach inst $spares {
    if {[string match *_tie [$inst getName]]} {
        lassign [lindex $centres $index] x y
        incr index
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
for {set bit 0} {$bit < 8} {incr bit} {
    lassign [$twin($bit) getLocation] x y
    $partner($bit) setPlacementStatus PLACED
    $partner($bit) setLocation $x $y
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Spares and revision ties stay where they are and as they are: no later
# placement moves them, and no repair sizes, buffers or removes them
set kept $spares
for {set bit 0} {$bit < 8} {incr bit} {
    lappend kept $twin($bit) $partner($bit)
}
foreach inst $kept {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
check_placement -verbose

# How far each partner lies from its twin
set far 0
for {set bit 0} {$bit < 8} {incr bit} {
    lassign [$twin($bit) getLocation] x0 y0
    lassign [$partner($bit) getLocation] x1 y1
    set far [expr {max($far, hypot($x1 - $x0, $y1 - $y0) / $dbu)}]
}
puts [format "spares: %d cells in %d groups; revision tie partners within %.2f um of their ties" \
    [llength $spares] [llength $centres] $far]
global_connect

save_stage 9_spares
