# Setup or hold at the enable of every clock gate on the routed layout
source flow/extracted.tcl

# One line a gate, worst first
set enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $gate] {
        if {[get_property $pin lib_pin_name] eq "ENA"} { lappend enables $pin }
    }
}
if {[llength $enables] == 0} {
    error "gate_paths: no clock gate enable found"
}
set rows {}
foreach enable $enables {
    set path [lindex [find_timing_paths -path_delay $side -to $enable] 0]
    if {$path eq ""} {
        error "gate_paths: [get_full_name $enable] is not timed"
    }
    set slack [get_property $path slack]
    lappend rows [list $slack [get_full_name $enable] [get_full_name [get_property $path startpoint]]]
}
set rows [lsort -real -index 0 $rows]

set out [open $::env(PATHS_DIR)/gates_$corner.tsv w]
puts $out "slack_ps\tenable\tstart"
foreach row $rows {
    puts $out [format "%.1f\t%s\t%s" {*}$row]
}
close $out
lassign [lindex $rows 0] slack name start
puts [format "gate_paths: %d gates, worst %s %.1f ps at %s from %s" [llength $rows] $check $slack $name $start]
