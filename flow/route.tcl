# Routing: global route, repair on its wires, fill, detailed route
source flow/scenes.tcl
load_stage 10_cts
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Global route, judged before anything else: an overflow stops the stage
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair on the global routes, in every scene
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -setup_margin 0 -hold_margin 5
detailed_placement
check_placement -verbose

# Decap and filler cells in every gap of the rows, ahead of detailed
# routing, so that no cell is placed against finished wires. A gap takes
# the threshold flavour of its neighbours, so all three are offered. The
# kit has no metal fill rules and its deck no density rule, so no metal fill
# is drawn.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Detailed route on M2 to M7, then again while the checker finds faults.
# The kit's LEF has no antenna rules and no diode, so check_antennas stands
# in for a repair.
proc router_violations {file} {
    detailed_route -check_only -output_drc $file
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/route_drc.rpt
set violations [router_violations $report_dir/route_drc.rpt]
for {set round 1} {$violations > 0 && $round < 3} {incr round} {
    puts "route: $violations violations after round $round"
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/route_drc.rpt
    set violations [router_violations $report_dir/route_drc.rpt]
}
puts "route: $violations violations at the end"
check_antennas -report_file $report_dir/route_antennas.rpt
global_connect

save_stage 11_route

# Timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/11_route.spef
read_spef $stage_dir/11_route.spef
report_worst_slack -max -digits 1 > $report_dir/route_setup.txt
report_tns -digits 1 >> $report_dir/route_setup.txt
report_worst_slack -min -digits 1 > $report_dir/route_hold.txt
report_tns -min -digits 1 >> $report_dir/route_hold.txt
foreach scene $scenes {
    report_checks -path_delay min_max -scenes $scene -format end -digits 1 > $report_dir/route_$scene.txt
}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/route_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt
report_design_area > $report_dir/route_area.txt
