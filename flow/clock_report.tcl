# Clock arrivals of a stage at one corner: registers, SRAMs and port registers
# Each corner gets its own session, so that slews and latencies are that
# corner's alone.
set corners [list $::env(CLOCK_CORNER)]
set modes {func}
source flow/scenes.tcl
load_stage $::env(CLOCK_STAGE)
set ::clock_tree_built 1
load_constraints

set block [ord::get_db_block]
if {[[$block findNet clk] getWire] ne "NULL" || [llength [[$block findNet clk] getITerms]] == 0} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_dir/clock_report_$::env(CLOCK_CORNER).spef
    read_spef $stage_dir/clock_report_$::env(CLOCK_CORNER).spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

proc plain {name} { string map {\\ {}} $name }

# Mid arrival (between early and late) and slew of a clock pin
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Registers and SRAMs by clock
set registers {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams [get_pins "[$inst getName]/clk"]
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        set pin [get_pins "[$inst getName]/CLK"]
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {[llength $clocks] != 1} { error "clock_report: [plain [$inst getName]] is clocked by {$clocks}" }
        dict lappend registers [lindex $clocks 0] $pin
    }
}

proc summary {pins} {
    set times [lmap pin $pins { arrival $pin }]
    set slews [lmap pin $pins { get_property $pin slew_max_rise }]
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times] [tcl::mathfunc::max {*}$slews]
}

set corner $::env(CLOCK_CORNER)
set out [open $::env(CLOCK_OUT) a]
puts $out "\n$::env(CLOCK_STAGE), corner $corner (ps)\n"
puts $out [format "%-26s %6s %8s %8s %8s %8s %9s" group pins min mean max skew max_slew]
foreach clock {clk ctl_clk} {
    lassign [summary [dict get $registers $clock]] low mean($clock) high slew
    puts $out [format "%-26s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" "registers on $clock" \
        [llength [dict get $registers $clock]] $low $mean($clock) $high [expr {$high - $low}] $slew]
}

# SRAMs: how far each clock pin leads the registers' mean
lassign [summary $srams] low middle high slew
puts $out [format "%-26s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" "SRAM clock pins" [llength $srams] $low $middle $high \
    [expr {$high - $low}] $slew]
puts $out [format "%-26s %6s %8.1f %8.1f %8.1f" "SRAM lead on clk" "" \
    [expr {$mean(clk) - $high}] [expr {$mean(clk) - $middle}] [expr {$mean(clk) - $low}]]

# Port registers: those a port reaches through logic alone, or that reach an
# output port so. scan_en and test_mode are constant in every mode, and the
# resets are bounded apart, so they are left out.
set edge {}
set order [open flow/pin_order.txt]
while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line side name
    if {[regexp {^(scan_en|test_mode|rst_n|ctl_rst_n|clk)$} $name]} continue
    if {[string match scan_* $name]} { set side scan }
    dict set edge $name $side
}
close $order

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]}
}

proc port_registers {bterm} {
    set found {}
    set seen {}
    set nets [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {[sequential $inst]} {
                if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { dict set found [$inst getName] 1 }
                continue
            }
            foreach other [$inst getITerms] {
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
            }
        }
    }
    dict keys $found
}

set groups {}
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {![dict exists $edge $name]} continue
    foreach inst [port_registers $bterm] {
        dict set groups [dict get $edge $name] $inst 1
    }
}

puts $out [format "\n%-26s %6s %8s %8s %9s" "port registers" count early late "worst"]
foreach side {north west scan} {
    set worst 0.0
    set early 0.0
    set late 0.0
    foreach inst [dict keys [dict get $groups $side]] {
        set pin [get_pins "$inst/CLK"]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set offset [expr {[arrival $pin] - $mean($clock)}]
        set early [expr {min($early, $offset)}]
        set late [expr {max($late, $offset)}]
    }
    puts $out [format "%-26s %6d %8.1f %8.1f %9.1f" $side [dict size [dict get $groups $side]] $early $late \
        [expr {max(-$early, $late)}]]
}
close $out
