# Netlist of the placed design, for the equivalence check
source flow/setup.tcl
load_stage 9_place

# Taps and end caps have no function
write_verilog -remove_cells {TAPCELL*} $stage_dir/9_place.v
