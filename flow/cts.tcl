# Clock tree: one tree for clk and its gated branches, SRAM clocks hung near
# its root, then repair in both modes at the slow and fast corners
source flow/scenes.tcl
load_stage $::env(CTS_FROM)
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock wires are priced as M5, where the tree routes, not by the platform's
# mean of all layers (51 ohm/um against 19)
proc clock_wires {} {
    set_wire_rc -clock -layer M5
}
clock_wires

# Port buffers
# Every port that switches must meet a buffer first. buffer_ports leaves out
# the inputs under case analysis (scan_en, test_mode) and the tied outputs,
# so those get theirs by insert_buffer.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set side [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {$side && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name port -net_name port
    }
}

# Setup repair removes buffers it finds idle, and in the low-power grade's
# spare layout it took the one behind win_valid. A level that sets
# KEEP_PORT_BUFFERS keeps every port buffer from repair.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
    set kept 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [regexp {^BUF} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    puts "cts: $kept port buffers kept from repair"
}

# SRAM clock gates off the clock
# Each SRAM has its own clock gate. Left on clk, the tree builder balances
# the SRAMs against the registers, and their 50 ps of input hold would take
# thousands of buffers. The gates are hung on the tree after it is built.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            lappend sram_gates $inst
        }
    }
}
if {[llength $sram_gates] != 14} { error "cts: [llength $sram_gates] SRAM clock gates found, 14 expected" }
foreach gate $sram_gates {
    [$gate findITerm CLK] disconnect
}

# Tree
# The skew bound keeps the port registers well inside sign-off's 30 ps of
# the mean, and 55 ps of slew at the slow corner leaves the typical corner
# under its limit of 60.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 20 -max_slew 55

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
load_constraints
clock_wires
estimate_parasitics -placement

# SRAM clocks
# The gates take clk through a buffer of their own beside the tree's root,
# so that the root's load stays as the tree builder left it, and then a
# buffer at the centre of each group (window banks, current buffers, tile
# column). Delay buffers at each gate then bring its SRAM to about 50 ps
# ahead of the registers' mean arrival. Long wires keep their delay at the
# fast corner, where the cells speed up, so the lead is judged at both.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene func_$corner -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# The SRAM clock pin on a net or behind the buffers that it drives
proc macro_clock_pin {net} {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            return "[$inst getName]/[[$load getMTerm] getName]"
        }
        if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [macro_clock_pin [[$inst findITerm Y] getNet]]
        }
    }
}

proc sram_clock_pin {gate} {
    macro_clock_pin [[$gate findITerm GCLK] getNet]
}

proc sram_lead {gate} {
    set pin [sram_clock_pin $gate]
    list [expr {$::mean(slow) - [clock_arrival $pin slow]}] [expr {$::mean(fast) - [clock_arrival $pin fast]}]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [location $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc gate_pins {gates} {
    lmap gate $gates { get_pins "[$gate getName]/CLK" }
}

# An ICGx2 gives a 175 ps edge into the 25 fF of an SRAM's clock pin at the
# slow corner, so a buffer beside each gate drives the pin
set sram_clock_cells {}
foreach gate $sram_gates {
    lappend sram_clock_cells [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
        -load_pins [get_pins [sram_clock_pin $gate]] -location [location $gate] \
        -buffer_name sram_clock -net_name sram_clock]
}

set clock_net [$block findNet clk]
set root [[lindex [$clock_net getITerms] 0] getInst]
foreach gate $sram_gates {
    [$gate findITerm CLK] connect $clock_net
}
set sram_root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk -load_pins [gate_pins $sram_gates] \
    -location [location $root] -buffer_name sram_clock -net_name sram_clock]
lappend sram_clock_cells $sram_root
set sram_net [get_name [get_nets -of_objects [get_pins -of_objects $sram_root -filter "direction == output"]]]

set groups {}
foreach gate $sram_gates {
    dict lappend groups [lindex [split [string map {\\ {}} [$gate getName]] /] 0] $gate
}
# Repeaters every 80 um or so keep a long branch made of cells, as the tree
# is, rather than of wire, whose delay stays at the fast corner
set reach 80.0
set start [location $root]
dict for {group gates} $groups {
    set end [centre $gates]
    set cell [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $sram_net \
        -load_pins [gate_pins $gates] -location $end -buffer_name sram_clock -net_name sram_clock]
    lappend sram_clock_cells $cell
    set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    set stages [expr {int(ceil($length / $reach))}]
    for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
        set share [expr {double($stage) / $stages}]
        set point [lmap from $start to $end { expr {$from + $share * ($to - $from)} }]
        set cell [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
            -load_pins [get_pins -of_objects $cell -filter "direction == input"] \
            -location $point -buffer_name sram_clock -net_name sram_clock]
        lappend sram_clock_cells $cell
    }
}
estimate_parasitics -placement
foreach corner {slow fast} {
    set mean($corner) [mean_clock_arrival clk func_$corner]
}

# A delay buffer goes in only while the lead stays at 45 ps or more at both
# corners after it
set lead_least 45.0
foreach gate $sram_gates {
    set step {16.0 9.0}
    set count 0
    while 1 {
        lassign [sram_lead $gate] slow fast
        if {$slow - [lindex $step 0] < $lead_least || $fast - [lindex $step 1] < $lead_least} break
        lappend sram_clock_cells [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [gate_pins $gate] \
            -location [location $gate] -buffer_name sram_delay -net_name sram_delay]
        estimate_parasitics -placement
        lassign [sram_lead $gate] later_slow later_fast
        set step [list [expr {$slow - $later_slow}] [expr {$fast - $later_fast}]]
        incr count
    }
    puts [format "cts: %-50s lead %5.1f ps slow, %5.1f ps fast, %d delay buffers" \
        [sram_clock_pin $gate] {*}[sram_lead $gate] $count]
}
set_dont_touch $sram_clock_cells

# Electrical limits and timing in every scene
# Hold is repaired 10 ps past zero on these estimates, and again on the
# global routes, since sign-off extracts the routed wires afresh.
repair_design
repair_timing -setup -hold -setup_margin 0 -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

save_stage 10_cts

# Reports at both corners, propagated clocks
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
report_worst_slack -max -digits 1 > $report_dir/cts_setup.txt
report_tns -digits 1 >> $report_dir/cts_setup.txt
report_worst_slack -min -digits 1 > $report_dir/cts_hold.txt
report_tns -min -digits 1 >> $report_dir/cts_hold.txt
foreach scene $scenes {
    report_checks -path_delay min_max -scenes $scene -format end -digits 1 > $report_dir/cts_$scene.txt
}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_design_area > $report_dir/cts_area.txt
