# Timing and area reports of a placed stage at the slow corner, ideal clocks
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

estimate_parasitics -placement

report_worst_slack -max -digits 1 > $report_dir/setup.txt
report_tns -digits 1 >> $report_dir/setup.txt
report_worst_slack -min -digits 1 > $report_dir/hold.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_design_area > $report_dir/area.txt

# Cells without taps and end caps, flip-flops and SLVT share
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} { incr flops }
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set channel [open $report_dir/cells.txt w]
puts $channel "cells $cells"
puts $channel "cell_area_um2 [format %.1f $cell_area]"
puts $channel "flops $flops"
puts $channel "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $channel

# Worst endpoints with their logic depth (cells that neither launch nor
# capture), overall and for each unit of the top
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        if {![regexp {^(DFF|SDF|fakeram|ICG)} [get_property [$pin instance] ref_name]]} { incr depth }
    }
    lappend worst [list [get_property $path slack] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set worst [lsort -real -index 0 $worst]
set channel [open $report_dir/worst_paths.txt w]
puts $channel [format "%9s %6s  %s" slack_ps depth "start -> end"]
foreach entry [lrange $worst 0 29] {
    puts $channel [format "%9.1f %6d  %s -> %s" {*}$entry]
}
puts $channel "\nWorst endpoint of each unit"
set units {}
foreach entry $worst {
    set unit [lindex [split [lindex $entry 3] /] 0]
    if {![string match u_* $unit]} { set unit top }
    if {[dict exists $units $unit]} continue
    dict set units $unit 1
    puts $channel [format "%9.1f %6d  %s -> %s" {*}$entry]
}
close $channel

# Congestion of a first global route; the saved placement keeps no routes
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
