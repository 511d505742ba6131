# Worst path of each unit on the routed layout at one corner
source flow/extracted.tcl

set limits [dict get {max {50 100} min {10 20}} $side]

# Units by instance prefix, the first match wins
set units {
    u_search_engine u_warp_unit u_decision u_window_store u_tile_store u_cur_buffer
    u_sequencer/u_readout u_sequencer u_shadow_regs u_control_regs
    u_win_port u_cur_port u_ivec_port u_dec_port u_pred_port
    u_core_reset u_ctl_reset u_ctl_clock_gate
}

proc unit_of {name} {
    foreach unit $::units {
        if {[string match $unit/* $name]} { return $unit }
    }
    return other
}

proc is_macro {pin} {
    expr {![$pin is_top_level_port] && [string match fakeram* [get_property [$pin instance] ref_name]]}
}

proc is_sequential {pin} {
    regexp {^(DFF|SDF|ICG|fakeram)} [get_property [$pin instance] ref_name]
}

proc short {name} {
    regsub -all {\$_[A-Z_]+_/} $name / name
    return $name
}

# Every endpoint's worst path, worst first
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
puts "unit_paths: [llength $ends] endpoints timed for $check at $corner"

set worst {}
set counts {}
foreach end $ends {
    set stop [get_property $end endpoint]
    set keys [expr {[$stop is_top_level_port] ? "outputs" : [unit_of [get_full_name $stop]]}]
    if {[get_property $stop name] eq "SI"} { lappend keys scan_inputs }
    if {[is_macro $stop]} { lappend keys sram_writes }
    foreach key $keys {
        if {![dict exists $worst $key]} { dict set worst $key $end }
        foreach limit $limits {
            if {[get_property $end slack] < $limit} { dict incr counts $key,$limit }
        }
    }
}

# Ports by interface, and the SRAMs' own pins
proc worst_path {args} {
    lindex [find_timing_paths -path_delay $::side -sort_by_slack {*}$args] 0
}

set interfaces {win_* cur_* ivec_* dec_* pred_* s_axi_* ctl_clk_en scan_in* scan_out* rst_n ctl_rst_n}
set port_rows {}
foreach pattern $interfaces {
    set inputs {}
    set outputs {}
    foreach port [get_ports $pattern] {
        lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
    }
    foreach direction {input output} {
        set ports [set ${direction}s]
        if {![llength $ports]} continue
        set end [worst_path {*}[expr {$direction eq "input" ? "-from" : "-to"}] $ports]
        if {$end eq ""} continue
        set key "[string range $direction 0 end-3] $pattern"
        dict set worst $key $end
        lappend port_rows $key
    }
}

set macros [get_cells -filter "ref_name =~ fakeram*" *]
dict set worst sram_reads [worst_path -from $macros]
dict set worst sram_writes [worst_path -to $macros]
set searched [concat $port_rows sram_reads]
set classes [concat $searched sram_writes scan_inputs]

# Where the time goes: launch and capture clock, the launching cell, the
# logic, the wires, and the check itself
proc launch_clock {end} {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} { return "" }
    foreach pin [get_pins -of_objects [$start instance]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            return [get_property $pin arrival_${::side}_rise]
        }
    }
    return ""
}

# The slack into the launching register and out of the capturing one tells
# how much clock skew either could take
proc neighbour_slack {direction pin} {
    if {[$pin is_top_level_port]} { return "" }
    set end [worst_path $direction [$pin instance]]
    expr {$end eq "" ? "" : [get_property $end slack]}
}

proc describe {end} {
    set points [get_property $end points]
    set first [lindex $points 0]
    set launch [launch_clock $end]
    set start_arrival [get_property $first arrival]
    set clock_to_output [expr {$launch eq "" ? 0.0 : $start_arrival - $launch}]
    set cells 0.0
    set wires 0.0
    set depth 0
    set holds 0
    set previous $first
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
        set previous_pin [get_property $previous pin]
        if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
                && [$pin instance] eq [$previous_pin instance]} {
            set cells [expr {$cells + $delay}]
            if {![is_sequential $pin]} {
                incr depth
                if {[string match hold* [get_full_name [$pin instance]]]} { incr holds }
            }
        } else {
            set wires [expr {$wires + $delay}]
        }
        set previous $point
    }
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set edge [expr {[$end target_clk_time] * 1e12}]
    set crpr [expr {[$end check_crpr] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set required [get_property $end required]
    set skew [expr {$launch eq "" ? "" : $capture - $launch}]
    set clock [expr {$launch eq "" ? "" : $skew + $crpr}]
    if {[$end is_path_delay]} {
        set uncertainty ""
    } elseif {$::side eq "max"} {
        set uncertainty [expr {$edge + $capture + $crpr - $margin - $required}]
    } else {
        set uncertainty [expr {$required - $edge - $capture - $crpr - $margin}]
    }
    if {$launch eq ""} { set launch $start_arrival }
    dict create slack [get_property $end slack] depth $depth holds $holds \
        from [short [get_full_name [get_property $end startpoint]]] \
        to [short [get_full_name [get_property $end endpoint]]] \
        launch $launch capture $capture skew $skew crpr $crpr clock $clock clock_to_output $clock_to_output \
        cells $cells wires $wires margin $margin uncertainty $uncertainty \
        into [neighbour_slack -to [get_property $end startpoint]] \
        out_of [neighbour_slack -from [get_property $end endpoint]]
}

# Tables and the full reports of the paths in them
proc figure {value} {
    expr {$value eq "" ? "--" : [format %.1f $value]}
}

set out_dir $::env(PATHS_DIR)
set table [open $out_dir/$corner.txt w]
set rows [open $out_dir/$corner.tsv w]
set reports $out_dir/${corner}_paths.txt
file delete $reports
puts $table "Worst $check endpoint of each unit, func at $corner (ps), with the count of endpoints under [join $limits { and }] ps"
puts $table "and the hold buffers on the path\n"
puts $table [format "%-22s %8s %5s %5s %6s %6s  %s" row slack depth hold {*}[lmap limit $limits { string cat < $limit }] "start -> end"]
set described {}
foreach key [concat $units other outputs $classes] {
    if {![dict exists $worst $key]} {
        puts $table [format "%-22s %8s" $key none]
        continue
    }
    set end [dict get $worst $key]
    set path [describe $end]
    if {$key in $searched} {
        set near {-- --}
    } else {
        set near [lmap limit $limits { expr {[dict exists $counts $key,$limit] ? [dict get $counts $key,$limit] : 0} }]
    }
    dict with path {
        puts $table [format "%-22s %8.1f %5d %5d %6s %6s  %s -> %s" $key $slack $depth $holds {*}$near $from $to]
        puts $rows [join [list $key [format %.1f $slack] $depth {*}$near $from $to] \t]
    }
    lappend described $key $path
    set endpoint [get_property $end endpoint]
    set startpoint [get_property $end startpoint]
    with_output_to_variable text {
        report_checks -path_delay $side -from $startpoint -to $endpoint -format full_clock_expanded \
            -fields {fanout cap slew} -digits 1
    }
    set channel [open $reports a]
    puts $channel "== $key\n$text"
    close $channel
}

puts $table "\nContributors (ps): launch and capture clock arrival (for a port, its arrival), skew as capture"
puts $table "less launch, the clock after pessimism removal, the launching cell, logic cells, wires, the"
puts $table "check's own time (setup, hold or output budget), the uncertainty, and the worst slack into"
puts $table "the launching register and out of the capturing one\n"
puts $table [format "%-22s %8s %8s %7s %6s %7s %7s %7s %7s %7s %6s %7s %7s" row launch capture skew crpr clock \
    launch_cell cells wires check uncert into out_of]
foreach {key path} $described {
    dict with path {
        puts $table [format "%-22s %8.1f %8.1f %7s %6.1f %7s %7.1f %7.1f %7.1f %7.1f %6s %7s %7s" $key $launch \
            $capture [figure $skew] $crpr [figure $clock] $clock_to_output $cells $wires $margin \
            [figure $uncertainty] [figure $into] [figure $out_of]]
    }
}
close $table
close $rows
puts "unit_paths: worst $check slack [format %.2f [get_property [lindex $ends 0] slack]] ps at $corner"
