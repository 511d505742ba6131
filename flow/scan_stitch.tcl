# Scan chains: sixteen chains of equal length, stitched by place
source flow/setup.tcl
load_stage 7_global_place

set block [ord::get_db_block]
set chains 16

proc port {name} {
    foreach bterm [$::block getBTerms] {
        if {[string map {\\ {}} [$bterm getName]] eq $name} { return $bterm }
    }
    error "scan_stitch: no port $name"
}

# Net on a flip-flop's QN, made where nothing reads it yet
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $chains} { error "scan_stitch: only $count scan flip-flops" }

# Bands of equal count from south to north. Each chain runs east through the
# lower half of its band and back west through the upper half, so it starts
# and ends near the test ports on the west edge.
set flops [lsort -integer -index 2 $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set band [lsort -integer -index 2 [lrange $flops $start [expr {$end - 1}]]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    set start $end

    # scan_in[chain] -> SI .. QN -> SI .. QN -> scan_out[chain]
    set scan_in [port "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The RTL ties scan_out low, and the tie goes
    set scan_out [port "scan_out\[$chain\]"]
    set tie [$scan_out getNet]
    if {$tie ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tie getBTerms]] == 0} {
            foreach pin [$tie getITerms] {
                set driver [$pin getInst]
                if {[llength [$tie getITerms]] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tie getITerms]] == 0} { odb::dbNet_destroy $tie }
        }
    }
    $scan_out connect $net
    puts "scan_stitch: chain $chain, [llength $order] flip-flops"
}

save_stage 8_scan_stitch
