# Netlist of any layout stage, for gate-level simulation
source flow/setup.tcl
load_stage $::env(NETLIST_STAGE)

# Taps, end caps, fill and decaps have no function and no model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
