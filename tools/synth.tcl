# Synthesis of Steerage-ME with gatesyn
# gatesyn tools/synth.tcl OUT_DIR ROW_WIDTH SDC RTL_FILES..
lassign $argv out_dir row_width sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# Libraries at the slow corner
# LVT comes first, so it sets the units (ps, fF) and gives the flip-flops.
set platform $env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# Cells
# The platform bars its small xp cells, which crowd the routing. DFFHQNx1 is
# the only flip-flop left: the scan swap after the floorplan turns it into
# SDFHx1, which has the same QN and no reset. DFFHQx4 has no scan twin.
# Flip-flops of the other flavours are barred so that all of them are LVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# Each constant output gets a tie cell of its own, which the scan stitch
# removes from scan_out
set_tie_cells -per_port

# Design
# Tie wrappers, where a level has them, stay black boxes, so that synthesis
# can't fold their values into the logic that reads them. Their text follows
# the netlist, as the layout and sign-off must see the tie cells inside.
set tie_wrappers {}
set blackboxes {}
foreach file $rtl_files {
    set module [file rootname [file tail $file]]
    if {$module in {me_tie_high me_tie_low}} {
        lappend tie_wrappers $file
        lappend blackboxes -blackbox $module
    }
}
read_rtl -top steerage_me -parameter ROW_WIDTH=$row_width {*}$blackboxes $rtl_files
set_flatten_separator /

# Registers pair by name with the RTL's, and constant or equal ones stay,
# so that sign-off's register-by-register checks can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# The clock gates are instantiated and stay as written
set_dont_touch [get_cells -hierarchical *u_icg]

# So do the revision field's tie cells, where a level has them: the bit's
# driver and the spare of the other value beside it
set revision_ties [get_cells -hierarchical -quiet *u_rev_*]
if {[llength $revision_ties] > 0} {
    set_dont_touch $revision_ties
}

synthesize -effort high -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/steerage_me.v
set netlist [open $out_dir/steerage_me.v a]
foreach file $tie_wrappers {
    set source [open $file]
    puts $netlist "\n[read $source]"
    close $source
}
close $netlist

# Summary: standard cells apart from the SRAMs
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[string match fakeram* $name]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$area eq ""} {
        # a tie wrapper, one cell of the library
        set area [get_property [get_lib_cells */[expr {$name eq "me_tie_high" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] area]
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $name]} { incr flops }
    if {[string match *_SL $name]} { incr slvt }
}
set summary [open $out_dir/summary.txt w]
puts $summary "row_width $row_width"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "flops $flops"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $summary
