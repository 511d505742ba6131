# Picture of the placed layout, from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PNR_DIR)/9_place.def

# Cells, macros and pins, without the power grid. Coarser than 0.27 um a
# pixel, the viewer leaves the standard cells out.
save_image -resolution 0.27 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    runs/placed.png
