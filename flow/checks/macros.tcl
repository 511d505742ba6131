# Macro placement check: inside the core, on the row grid, R0 or MY, no overlap
source flow/setup.tcl
load_stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set faults 0

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 14} {
    puts "FAULT: [llength $macros] macros, 14 expected"
    incr faults
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAULT: $name is not fixed ([$inst getPlacementStatus])"
        incr faults
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "FAULT: $name is turned [$inst getOrient]"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAULT: $name lies outside the core"
        incr faults
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        puts "FAULT: $name is off the site and row grid"
        incr faults
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] <= $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            puts "FAULT: $name overlaps [$other getName]"
            incr faults
        }
    }
}

puts "macros on $::env(CHECK_STAGE): [llength $macros] checked, $faults faults"
exit [expr {$faults > 0}]
