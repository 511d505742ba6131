# Libraries and settings for every layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set stage_dir $::env(PNR_DIR)

# Views at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

foreach flavour {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

proc load_stage {name} {
    read_db $::stage_dir/$name.odb
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

source flow/mode_sdc.tcl

# Timing and wires
proc load_constraints {} {
    read_sdc [mode_sdc func]
    source $::platform/setRC.tcl
}

# Signals route on M2 to M7. M1 holds the cells' pins and rails, and M8 and
# M9 hold the power mesh.
set signal_layers M2-M7
set clock_layers M4-M7

# Cells for repair, as in synthesis, with buffers and flip-flops in LVT
set repair_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL* ICG*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
}

# cells that a level also bars from repair
if {[info exists ::env(REPAIR_DONT_USE_MORE)]} {
    lappend repair_dont_use {*}$::env(REPAIR_DONT_USE_MORE)
}

set halo 2.0
set place_density 0.60
set tap_cell TAPCELL_ASAP7_75t_L
