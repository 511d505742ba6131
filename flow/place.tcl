# Placement: timing-driven global placement, repair, detailed placement
source flow/setup.tcl
load_stage 8_scan_stitch
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 9_place

# Reports at the slow corner, ideal clocks
source flow/report.tcl
