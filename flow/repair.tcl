# Electrical repair on the routed database, for the scan enable tree
source flow/scenes.tcl
load_stage 11_route
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# Both modes hold scan_en at a constant, so no earlier repair saw a
# transition on its tree, while its slews count at sign-off like any other.
# The case analysis is lifted for this stage alone.
foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}

read_spef $stage_dir/11_route.spef
report_check_types -max_slew -max_capacitance -violators > $report_dir/repair_before.txt

# Places before the repair, to find the cells that it adds or moves
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

# Repair on the route's wires, with room from the fill cells
global_route -start_incremental
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Nets of new and moved cells route again; the others keep their wires
set changed [dict create]
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
        continue
    }
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
        continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "repair: $cells cells added or moved, [dict size $changed] nets to route"

proc router_violations {file} {
    detailed_route -check_only -output_drc $file
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/repair_drc.rpt
set violations [router_violations $report_dir/repair_drc.rpt]
for {set round 1} {$violations > 0 && $round < 3} {incr round} {
    puts "repair: $violations violations after round $round"
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/repair_drc.rpt
    set violations [router_violations $report_dir/repair_drc.rpt]
}
puts "repair: $violations violations at the end"
if {$violations > 0} {
    error "repair: $violations routing violations remain"
}
global_connect

save_stage 12_repair

# Slews on extracted wires, the scan enable tree included
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/12_repair.spef
read_spef $stage_dir/12_repair.spef
report_check_types -max_slew -max_capacitance -violators > $report_dir/repair_electrical.txt

proc violated {file} {
    set channel [open $file]
    set count [regexp -all {VIOLATED} [read $channel]]
    close $channel
    return $count
}
puts "repair: [violated $report_dir/repair_before.txt] pins over a limit before, [violated $report_dir/repair_electrical.txt] after"
