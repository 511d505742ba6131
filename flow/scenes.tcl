# Libraries, modes and corners for the stages from the clock tree on

set platform $::env(FLOW_HOME)/platforms/asap7
set stage_dir $::env(PNR_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Setup is repaired at SS and hold at FF, in both modes: scan shift times
# the reset ports with a hold check, which the functional constraints leave
# out. The SRAMs have one view, which serves every corner; the SDC derates
# it.
if {![info exists corners]} {
    set corners {slow fast}
}
if {![info exists modes]} {
    set modes {func shift}
}
set libraries {}
foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach flavour {LVT RVT SLVT} {
        dict lappend libraries $corner \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            dict lappend libraries $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
        }
    }
    dict lappend libraries $corner $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib
}
foreach file [lsort -unique [concat {*}[dict values $libraries]]] {
    read_liberty $file
}

source flow/mode_sdc.tcl

proc load_stage {name} {
    read_db $::stage_dir/$name.odb
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

# Scenes are named MODE_CORNER, func_slow for one
proc load_constraints {} {
    foreach mode $::modes {
        read_sdc -mode $mode [mode_sdc $mode]
    }
    if {![info exists ::scenes]} {
        set ::scenes {}
        foreach mode $::modes {
            foreach corner $::corners {
                define_scene ${mode}_$corner -mode $mode -liberty [dict get $::libraries $corner]
                lappend ::scenes ${mode}_$corner
            }
        }
    }
    source $::platform/setRC.tcl
}

set signal_layers M2-M7
set clock_layers M4-M7

# As in setup.tcl
set repair_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL* ICG*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
}

# cells that a level also bars from repair
if {[info exists ::env(REPAIR_DONT_USE_MORE)]} {
    lappend repair_dont_use {*}$::env(REPAIR_DONT_USE_MORE)
}
