# Supply check: every supply pin on its net, and each supply net one piece
source flow/setup.tcl
load_stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set faults 0
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            puts "FAULT: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            incr faults
        }
    }
}

# Before detailed placement the cells are off their rails, so only the grid
# and the macros are judged there
set options {}
if {[info exists ::env(CHECK_UNLEGALIZED)]} { lappend options -floorplanning }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options -error_file $stage_dir/power_grid_$net.rpt} message]} {
        puts "FAULT: $net: $message"
        incr faults
    }
}

puts "supplies on $::env(CHECK_STAGE): $pins pins checked, $faults faults"
exit [expr {$faults > 0}]
