# First global placement, which the scan chains are stitched by
source flow/setup.tcl
load_stage 6_scan_swap
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density

save_stage 7_global_place
