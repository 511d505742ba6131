# Synthesis of the tile-edge clamp alone, for the layout change
# gatesyn tools/synth_clamp.tcl OUT_NETLIST BITS SDC RTL_FILES..
lassign $argv out_netlist bits sdc
set rtl_files [lrange $argv 3 end]

set_thread_count 1

set platform $env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
}

# The same cells as the block's synthesis, less the flip-flops, which the
# clamp has none of
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFF* DHL* DLL* ICG*
}

read_rtl -top me_tile_clamp_qn -parameter BITS=$bits $rtl_files
set_flatten_separator /
read_sdc $sdc
synthesize -effort high
report_cell_usage -flat
write_netlist $out_netlist
