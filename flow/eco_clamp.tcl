# Tile-edge clamp on the signed-off routed database
source flow/scenes.tcl

set eco_dir $::env(ECO_PNR_DIR)
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $eco_dir $report_dir

read_db $::env(ECO_START)
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc fail {message} {
    puts "ECO FAULT: $message"
    exit 1
}

# Start state, for the report
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [plain [$inst getName]] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [plain [$inst getName]] $inst
}

# Position-to-address stage before the change, on the start's extraction
read_spef $::env(ECO_START_SPEF)
report_checks -from [get_cells u_warp_unit/u_position/lane_*] -to [get_cells {u_warp_unit/u_fetch/*}] \
    -path_delay max -scenes func_slow -digits 1 > $report_dir/start_position_to_fetch.txt
report_checks -from [get_cells u_warp_unit/u_position/lane_*] -path_delay max -scenes func_slow \
    -group_path_count 5 -format end -digits 1 > $report_dir/start_lanes.txt
report_worst_slack -max -digits 1 > $report_dir/start_setup.txt
report_worst_slack -min -digits 1 > $report_dir/start_hold.txt

# Global routes of the whole block, so that only touched nets route anew
global_route -start_incremental

# Clamp netlists from synthesis
proc read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    if {[regexp {\massign\M} $text]} {
        fail "$file has assign statements, which the stage does not take"
    }
    set cells {}
    foreach {all master name body} [regexp -all -inline {\m(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            lappend pins $pin [string trim $net]
        }
        lappend cells [list $master $name $pins]
    }
    if {[llength $cells] == 0} {
        fail "$file holds no cells"
    }
    return $cells
}

set clamp_netlist(u) [read_netlist $::env(ECO_CLAMP_COLUMN)]
set clamp_netlist(v) [read_netlist $::env(ECO_CLAMP_ROW)]
set clamp_bits(u) 6
set clamp_bits(v) 5

# Lane registers and the nets of their inverted outputs
proc lane_register {axis lane bit} {
    set name "u_warp_unit/u_position/lane_${axis}\[$lane\]\[$bit\]\$_DFFE_PP_"
    if {![dict exists $::by_name $name]} {
        return NULL
    }
    return [dict get $::by_name $name]
}

proc inverted_output {inst} {
    set master [$inst getMaster]
    if {[$master findMTerm QN] == "NULL" || [$master findMTerm Q] != "NULL"} {
        fail "[plain [$inst getName]] ([$master getName]) has no lone QN output"
    }
    return [[$inst findITerm QN] getNet]
}

set lanes 0
while {[lane_register u $lanes 12] != "NULL"} {
    incr lanes
}
if {$lanes == 0} {
    fail "no lane register found"
}
puts "eco: $lanes lanes"

# Loads that keep the unclamped bits: the position unit's own registers and
# the outside flag. Any other register, macro or port takes the clamped one.
set lookahead_raw [expr {[info exists ::env(ECO_LOOKAHEAD_RAW)] && $::env(ECO_LOOKAHEAD_RAW)}]

proc keeps_unclamped {inst} {
    set name [plain [$inst getName]]
    return [expr {[string match u_warp_unit/u_position/* $name] || [string match u_warp_unit/outside_seen* $name]}]
}

proc is_repeater {inst} {
    return [regexp {^(BUFx|INVx|HB[0-9])} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^INVx} [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] != "NULL"}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Kinds of endpoints in the forward cone of a gate: keep, clamp or both
array set cone_kind {}
proc cone_kind {start} {
    set key [$start getId]
    if {[info exists ::cone_kind($key)]} {
        return $::cone_kind($key)
    }
    set kinds {}
    set seen [dict create [$start getId] 1]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        set net [output_net $inst]
        if {$net == "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            lappend kinds clamp
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set next [$iterm getInst]
            if {[dict exists $seen [$next getId]]} {
                continue
            }
            dict set seen [$next getId] 1
            if {[is_sequential $next]} {
                lappend kinds [expr {[keeps_unclamped $next] ? "keep" : "clamp"}]
            } else {
                lappend queue $next
            }
        }
    }
    set ::cone_kind($key) [lsort -unique $kinds]
    return $::cone_kind($key)
}

# Input pins on a net, leaving out the ECO's own cells
proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match eco_* [[$iterm getInst] getName]]} {
            continue
        }
        lappend pins $iterm
    }
    return $pins
}

# Loads of a net through buffers and inverters: {iterm inverted} pairs
proc loads_of {net} {
    set loads {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach iterm [input_pins $net] {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend queue [list [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]]
            } else {
                lappend loads [list $iterm $inverted]
            }
        }
    }
    return $loads
}

proc load_kind {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_sequential $inst]} {
        if {$pin eq "SI" || [keeps_unclamped $inst]} {
            return keep
        }
        return clamp
    }
    set kinds [cone_kind $inst]
    if {$kinds eq "keep"} {
        return keep
    }
    if {$kinds eq "clamp"} {
        return clamp
    }
    fail "[plain [$inst getName]] reaches both clamped and unclamped registers ($kinds)"
}

# With the look-ahead on the unclamped lanes, a lane bit's clamped value goes
# only to the entry bit that holds it. A gate whose cone reaches just that
# bit of entry0 and entry1 is on its data path. A gate whose cone reaches no
# entry, or the entries only through the queue's enables, keeps the bit. A
# gate between the two, such as the select of the look-ahead's pair from
# entry1 or the lanes, is split once: the copy takes the clamped bit and
# drives the loads on the data path.
array set cone_registers {}
proc cone_registers {start} {
    set key [$start getId]
    if {[info exists ::cone_registers($key)]} {
        return $::cone_registers($key)
    }
    set found [dict create]
    set seen [dict create $key 1]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        set net [output_net $inst]
        if {$net == "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            dict set found port 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set next [$iterm getInst]
            if {[is_sequential $next]} {
                dict set found "[plain [$next getName]]/[[$iterm getMTerm] getName]" 1
                continue
            }
            if {[dict exists $seen [$next getId]]} {
                continue
            }
            dict set seen [$next getId] 1
            lappend queue $next
        }
    }
    set ::cone_registers($key) [dict keys $found]
    return $::cone_registers($key)
}

# data, keep or entries (reaches the entries and more) for entry bit index
# Loads of a net for entry bit index, as {iterm inverted kind}. A buffer or
# inverter whose every load is on the data path counts as one data load at
# its input, so that it keeps its loads and is fed from the clamp instead of
# being left without a load.
proc lookahead_loads {net inverted index} {
    set items {}
    foreach iterm [input_pins $net] {
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set inner [lookahead_loads [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}] $index]
            if {[lsort -unique [lmap item $inner {lindex $item 2}]] eq "data"} {
                lappend items [list $iterm $inverted data]
            } else {
                lappend items {*}$inner
            }
        } else {
            lappend items [list $iterm $inverted [lookahead_kind $inst $index]]
        }
    }
    return $items
}

proc lookahead_kind {inst index} {
    if {[is_sequential $inst]} {
        return keep
    }
    set registers [cone_registers $inst]
    set entries 0
    set others 0
    foreach register $registers {
        if {[regexp "^u_warp_unit/u_fetch/entry\[01\]\\\[$index\\\]\\\$.*/D\$" $register]} {
            incr entries
        } elseif {[string match u_warp_unit/u_fetch/entry* $register]} {
            incr others
            incr entries
        } else {
            incr others
        }
    }
    if {$entries == 0} {
        return keep
    }
    if {$others == 0} {
        return data
    }
    return entries
}

# Build the clamps and move the loads
set feed_clamp [expr {[info exists ::env(ECO_FEED_CLAMP)] && $::env(ECO_FEED_CLAMP)}]
set feed_targets [dict create]
set added {}
set moved_loads 0
set moved_gates [dict create]
set inverters 0
set touched_nets [dict create]

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net == "NULL"} {
        fail "net $name exists"
    }
    dict set ::touched_nets $name $net
    return $net
}

proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master == "NULL"} {
        fail "no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst == "NULL"} {
        fail "instance $name exists"
    }
    lappend ::added $inst
    return $inst
}

# A net's complement, from one new inverter per net
set complements [dict create]
proc complement {net name} {
    set key [$net getName]
    if {![dict exists $::complements $key]} {
        set inverted [new_net "${name}_n"]
        set inverter [new_inst INVx1_ASAP7_75t_L "[file dirname $name]/invert_[file tail $name]"]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted
        incr ::inverters
        dict set ::complements $key $inverted
    }
    return [dict get $::complements $key]
}

proc move_load {iterm target} {
    set old_net [$iterm getNet]
    dict set ::touched_nets [$old_net getName] $old_net
    $iterm disconnect
    $iterm connect $target
    incr ::moved_loads
    dict set ::moved_gates [plain [[$iterm getInst] getName]] 1
}

set clones 0

# Split a gate of the look-ahead whose own loads include the data path of
# entry bit index: a copy takes the clamped bit and drives those loads.
set split_gates [dict create]
proc split_lookahead {iterm source prefix index {depth 0}} {
    set gate [$iterm getInst]
    if {[dict exists $::split_gates [$gate getId]]} {
        return
    }
    dict set ::split_gates [$gate getId] 1
    set loads [loads_of [output_net $gate]]
    set data {}
    set mixed {}
    foreach load $loads {
        set kind [lookahead_kind [[lindex $load 0] getInst] $index]
        if {$kind eq "data"} {
            lappend data $load
        } elseif {$kind eq "entries" && $depth == 0 && [has_data_load [[lindex $load 0] getInst] $index]} {
            lappend mixed $load
        }
    }
    if {[llength $data] + [llength $mixed] == 0} {
        return
    }
    # The bit may reach the gate on more than one pin, and each moves
    set bit_net [$iterm getNet]
    if {[llength $data] == [llength $loads]} {
        foreach other [$gate getITerms] {
            if {![$other isOutputSignal] && [$other getNet] == $bit_net} {
                move_load $other $source
            }
        }
        return
    }
    # A clone drives only the data loads, so an inverter that repair sized
    # up for all its loads is copied at drive 2 and fits a filler gap.
    set master [[$gate getMaster] getName]
    regsub {^(CKINVDC|INV)x\w+_ASAP7_75t_(\w+)$} $master {INVx2_ASAP7_75t_\2} master
    set name "$prefix/clone_[incr ::clones]"
    set clone [new_inst $master $name]
    set clone_out [new_net "${name}_out"]
    foreach other [$gate getITerms] {
        set net [$other getNet]
        if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set copy [$clone findITerm [[$other getMTerm] getName]]
        if {[$other isOutputSignal]} {
            $copy connect $clone_out
        } elseif {$net == $bit_net} {
            $copy connect $source
        } else {
            $copy connect $net
            dict set ::touched_nets [$net getName] $net
        }
    }
    foreach load $data {
        lassign $load load_iterm inverted
        move_load $load_iterm [expr {$inverted ? [complement $clone_out $name] : $clone_out}]
    }

    # Synthesis may share a select of two gates between the look-ahead and
    # the entries' data. Its second gate is split in turn, behind the clone,
    # where it drives the data path itself.
    foreach load $mixed {
        lassign $load load_iterm inverted
        split_lookahead $load_iterm [expr {$inverted ? [complement $clone_out $name] : $clone_out}] $prefix $index 1
    }
}

proc has_data_load {gate index} {
    foreach load [loads_of [output_net $gate]] {
        if {[lookahead_kind [[lindex $load 0] getInst] $index] eq "data"} {
            return 1
        }
    }
    return 0
}


foreach axis {u v} {
    set bits $clamp_bits($axis)
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set prefix eco_clamp_${axis}$lane

        # port nets of the clamp. A trial may feed the clamp through a buffer
        # beside each lane register, so that the long wire to the clamp is a
        # net of its own.
        set port_nets [dict create]
        set feeds [dict create]
        for {set index 0} {$index < 24} {incr index} {
            set register [lane_register $axis $lane [expr {12 + $index}]]
            if {$register == "NULL"} {
                fail "lane_$axis\[$lane\] bit [expr {12 + $index}] is missing"
            }
            set net [inverted_output $register]
            dict set touched_nets [$net getName] $net
            if {$feed_clamp} {
                set feed [new_inst BUFx4f_ASAP7_75t_SL "$prefix/feed_$index"]
                set feed_net [new_net "$prefix/position_n_$index"]
                [$feed findITerm A] connect $net
                [$feed findITerm Y] connect $feed_net
                set box [$register getBBox]
                dict set feed_targets [$feed getId] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
                dict set feeds "position_n\[$index\]" $feed_net
            } else {
                dict set feeds "position_n\[$index\]" $net
            }
            dict set port_nets "position_n\[$index\]" $net
        }
        # New names carry no brackets, which the parasitics' name map would
        # take for bus bits
        for {set index 0} {$index < $bits} {incr index} {
            dict set port_nets "whole\[$index\]" [new_net "$prefix/whole_$index"]
        }
        for {set index 0} {$index < 4} {incr index} {
            dict set port_nets "fraction\[$index\]" [new_net "$prefix/fraction_$index"]
        }

        # clamp cells
        foreach cell $clamp_netlist($axis) {
            lassign $cell master name pins
            set inst [new_inst $master "$prefix/[string trim $name {\\ }]"]
            foreach {pin net_name} $pins {
                if {[dict exists $feeds $net_name]} {
                    set net [dict get $feeds $net_name]
                } elseif {[dict exists $port_nets $net_name]} {
                    set net [dict get $port_nets $net_name]
                } elseif {[regexp {^_\w+_$} $net_name]} {
                    set full "$prefix/$net_name"
                    if {[dict exists $port_nets $full]} {
                        set net [dict get $port_nets $full]
                    } else {
                        set net [new_net $full]
                        dict set port_nets $full $net
                    }
                } else {
                    fail "clamp pin $name/$pin names $net_name"
                }
                set iterm [$inst findITerm $pin]
                if {$iterm == "NULL"} {
                    fail "$master has no pin $pin"
                }
                $iterm connect $net
            }
        }

        # loads of the clamped bits, moved to the clamp's outputs
        for {set bit 12} {$bit < 16 + $bits} {incr bit} {
            if {$bit < 16} {
                set output "fraction\[[expr {$bit - 12}]\]"
                set label fraction_[expr {$bit - 12}]
            } else {
                set output "whole\[[expr {$bit - 16}]\]"
                set label whole_[expr {$bit - 16}]
            }
            set source [dict get $port_nets "position_n\[[expr {$bit - 12}]\]"]
            set clamped [dict get $port_nets $output]
            # entry bit of this lane bit: column, row, then the two fractions
            set index [expr {19 * $lane + ($bit < 16 ? ($axis eq "u" ? 11 : 15) + $bit - 12 : ($axis eq "u" ? 0 : 6) + $bit - 16)}]
            if {$lookahead_raw} {
                foreach load [lookahead_loads $source 0 $index] {
                    lassign $load iterm seen_true kind
                    if {$kind eq "keep"} {
                        continue
                    }
                    set target [expr {$seen_true ? $clamped : [complement $clamped "$prefix/$label"]}]
                    if {$kind eq "data"} {
                        move_load $iterm $target
                    } else {
                        split_lookahead $iterm $target $prefix $index
                    }
                }
                continue
            }
            foreach load [loads_of $source] {
                lassign $load iterm seen_true
                if {[load_kind $iterm] eq "keep"} {
                    continue
                }

                # The register drives QN, so a load behind an odd number of
                # inverters reads the true bit, the clamp's output
                move_load $iterm [expr {$seen_true ? $clamped : [complement $clamped "$prefix/$label"]}]
            }
        }
    }
}
puts "eco: [llength $added] cells added, $moved_loads loads on [dict size $moved_gates] gates moved, $inverters inverters, $clones gates split"

# Buffers and inverters left without a load
set removed {}
set removed_gaps {}
set dropped 1
while {$dropped} {
    set dropped 0
    foreach name [dict keys $touched_nets] {
        set net [dict get $touched_nets $name]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset touched_nets $name
            odb::dbNet_destroy $net
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver == "NULL" || ![is_repeater [$driver getInst]]} {
            continue
        }
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {$input_net != "NULL" && ![$iterm isOutputSignal] && [$input_net getSigType] eq "SIGNAL"} {
                dict set touched_nets [$input_net getName] $input_net
            }
        }
        lappend removed [plain [$inst getName]]
        set box [$inst getBBox]
        regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] all flavour
        lappend removed_gaps [list [$box xMin] [$box xMax] [$box yMin] [$inst getOrient] $flavour]
        odb::dbInst_destroy $inst
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        set dropped 1
    }
}
puts "eco: [llength $removed] repeaters removed"

# Placement of the new cells. Each goes to the nearest filler or decap gap
# wide enough for it, near the mean place of the pins on its nets, and the
# rest of a used gap is filled again. No other cell moves.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc target_of {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {[$peer getId] == [$inst getId] || ![$peer isPlaced]} {
                continue
            }
            lassign [center $peer] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set gaps [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)\w*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] all kind flavour]} {
        set box [$inst getBBox]
        dict set gaps [$inst getId] [list $inst [$box xMin] [$box xMax] [$box yMin] [$inst getOrient] $flavour 0]
    }
}
puts "eco: [dict size $gaps] filler and decap cells"

# Places of removed repeaters are gaps that new cells may use, and that are
# filled again like the others
set count 0
foreach gap $removed_gaps {
    lassign $gap x_min x_max y orient flavour
    dict set gaps removed_$count [list NULL $x_min $x_max $y $orient $flavour 1]
    incr count
}

# A trial places the clamp beside the tile macros instead, in the rows just
# west of their halo, at the height of the nearest macro
set near_macros [expr {[info exists ::env(ECO_BESIDE_TILES)] && $::env(ECO_BESIDE_TILES)}]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[string match {u_tile_store*u_macro} [plain [$inst getName]]]} {
        lappend tile_boxes [$inst getBBox]
    }
}

proc beside_tiles {target} {
    lassign $target tx ty
    set best {}
    foreach box $::tile_boxes {
        set y [expr {max([$box yMin], min([$box yMax], $ty))}]
        set x [expr {[$box xMin] - 4 * $::dbu}]
        set distance [expr {abs($y - $ty)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    return [lrange $best 1 2]
}

# Unplaced cells wait until a neighbour stands, so that a cell between two
# new ones follows them. The first of each clamp takes its lane registers.
# A gap already opened is preferred to a new one up to 2 um further away,
# so that fewer fill cells are taken out.
set unused_penalty [expr {2 * $dbu}]
set repair_targets [dict create]
set fill_removed {}

proc place_cells {insts} {
    global gaps near_macros unused_penalty fill_removed
    set pending $insts
    while {[llength $pending]} {
        set waiting {}
        set progress 0
        foreach inst $pending {
            # Repeaters from the repair go where the repair put them
            if {[dict exists $::repair_targets [$inst getId]]} {
                set target [dict get $::repair_targets [$inst getId]]
            } elseif {[dict exists $::feed_targets [$inst getId]]} {
                set target [dict get $::feed_targets [$inst getId]]
            } else {
                set target [target_of $inst]
                if {$target eq {}} {
                    lappend waiting $inst
                    continue
                }
                if {$near_macros && ![string match */clone_* [$inst getName]]} {
                    set target [beside_tiles $target]
                }
            }
            lassign $target tx ty
            set width [[$inst getMaster] getWidth]
            set best {}
            set best_distance 1e30
            dict for {id gap} $gaps {
                lassign $gap filler x_free x_end y orient flavour used
                if {$x_end - $x_free < $width} {
                    continue
                }
                set distance [expr {abs($x_free + $width / 2 - $tx) + abs($y - $ty) + ($used ? 0 : $unused_penalty)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $id
                }
            }
            if {$best eq {}} {
                fail "no gap for [plain [$inst getName]] ([[$inst getMaster] getName], [microns $width] um wide)"
            }
            lassign [dict get $gaps $best] filler x_free x_end y orient flavour used
            if {!$used} {
                lappend fill_removed [plain [$filler getName]]
                odb::dbInst_destroy $filler
            }
            $inst setOrient $orient
            $inst setLocation $x_free $y
            $inst setPlacementStatus PLACED
            dict set gaps $best [list NULL [expr {$x_free + $width}] $x_end $y $orient $flavour 1]
            set progress 1
        }
        if {!$progress} {
            fail "[llength $waiting] new cells have no placed neighbour"
        }
        set pending $waiting
    }
}

# Close the opened gaps: the widest fill cell that fits, then narrower ones
set fill_added {}

proc fill_gaps {} {
    global gaps db block fill_added
    dict for {id gap} $gaps {
        lassign $gap filler x_free x_end y orient flavour used
        if {!$used} {
            continue
        }
        while {$x_free < $x_end} {
            set placed 0
            foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
                set master [$db findMaster ${name}_ASAP7_75t_$flavour]
                if {[$master getWidth] <= $x_end - $x_free} {
                    set fill [odb::dbInst_create $block $master eco_fill_[llength $fill_added]]
                    $fill setOrient $orient
                    $fill setLocation $x_free $y
                    $fill setPlacementStatus PLACED
                    lappend fill_added $fill
                    set x_free [expr {$x_free + [$master getWidth]}]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                fail "a gap of [expr {$x_end - $x_free}] units at $y is narrower than every fill cell"
            }
        }
        dict set gaps $id [list NULL $x_free $x_end $y $orient $flavour 1]
    }
    global_connect
}

# Route the touched nets again. The router's other nets keep their wires.
proc router_violations {file} {
    detailed_route -check_only -output_drc $file
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

proc route_nets {nets round} {
    global report_dir
    foreach net $nets {
        set wire [$net getWire]
        if {$wire != "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_$round.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/eco_drc.rpt
    set violations [router_violations $report_dir/eco_drc.rpt]
    for {set pass 1} {$violations > 0 && $pass < 3} {incr pass} {
        puts "eco: $violations violations after pass $pass"
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/eco_drc.rpt
        set violations [router_violations $report_dir/eco_drc.rpt]
    }
    puts "eco: round $round, $violations violations at the end"
    if {$violations > 0} {
        fail "$violations routing violations remain"
    }
    global_connect
}

proc extract {} {
    global eco_dir platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco_dir/12_eco.spef
    read_spef $eco_dir/12_eco.spef
}

place_cells $added
fill_gaps
puts "eco: [llength $fill_removed] fill cells taken out, [llength $fill_added] put in"
check_placement -verbose
route_nets [dict values $touched_nets] 1
extract

# Repair by sizing and buffering, of the ECO's own cells and nets alone, so
# that no signed-off cell changes. A resized cell leaves its place as a gap
# and is placed again like a new one.
set_dont_use $repair_dont_use
set eco_masters [dict create]
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        dict set eco_masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    } elseif {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
# A trial may also let the repair buffer the rerouted nets of signed-off
# cells, so that long crossings to the clamp get repeaters.
set repair_touched [expr {[info exists ::env(ECO_REPAIR_TOUCHED)] && $::env(ECO_REPAIR_TOUCHED)}]
foreach net [$block getNets] {
    if {$repair_touched && [dict exists $touched_nets [$net getName]]} {
        continue
    }
    if {![string match eco_* [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
# The repair legalizes the cells that it changes, and would shift signed-off
# neighbours to make room, so those stand locked while it runs.
set locked_insts {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_insts $inst
    }
}
global_route -start_incremental
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
    source $::env(ECO_REPAIR_HOOK)
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 0 -hold_margin 0 -sequence size,buffer -skip_cell_moves

set repaired {}
set repaired_nets [dict create]
set count 0
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach inst $locked_insts {
    $inst setPlacementStatus PLACED
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts [plain $name]]} {
        continue
    }
    set changed 0
    # A resized or moved cell leaves its first place as a gap
    if {![dict exists $eco_masters $name]} {
        set changed 1
    } else {
        lassign [dict get $eco_masters $name] old_master old_x old_y old_orient
        if {$old_master ne [[$inst getMaster] getName] || [list $old_x $old_y] ne [$inst getLocation]} {
            regexp {_ASAP7_75t_(\w+)$} $old_master all flavour
            set old_width [[$db findMaster $old_master] getWidth]
            dict set gaps resized_$count [list NULL $old_x [expr {$old_x + $old_width}] $old_y $old_orient $flavour 1]
            dict set repair_targets [$inst getId] [list [expr {$old_x + $old_width / 2}] $old_y]
            incr count
            set changed 1
        }
    }
    if {$changed} {
        if {![dict exists $eco_masters $name]} {
            dict set repair_targets [$inst getId] [center $inst]
        }
        $inst setPlacementStatus NONE
        lappend repaired $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set repaired_nets [$net getName] $net
            }
        }
    }
}
puts "eco: repair changed [llength $repaired] cells"
if {[llength $repaired]} {
    place_cells $repaired
    fill_gaps
    check_placement -verbose
    route_nets [dict values $repaired_nets] 2
    extract
}
check_antennas -report_file $report_dir/eco_antennas.rpt

write_db $eco_dir/12_eco.odb
write_def $eco_dir/12_eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco_dir/12_eco.v

# Timing on extracted wires
report_worst_slack -max -digits 1 > $report_dir/eco_setup.txt
report_worst_slack -min -digits 1 > $report_dir/eco_hold.txt
foreach scene $scenes {
    report_checks -path_delay min_max -scenes $scene -format end -digits 1 > $report_dir/eco_$scene.txt
}
report_checks -from [get_cells u_warp_unit/u_position/lane_*] -to [get_cells {u_warp_unit/u_fetch/*}] \
    -path_delay max -scenes func_slow -digits 1 > $report_dir/eco_position_to_fetch.txt
report_checks -from [get_cells u_warp_unit/u_position/lane_*] -path_delay max -scenes func_slow \
    -group_path_count 5 -format end -digits 1 > $report_dir/eco_lanes.txt
if {$feed_clamp} {
    report_checks -through [get_pins -hierarchical eco_clamp_*/feed_*/Y] -path_delay max -scenes func_slow \
        -digits 1 -fields {cap fanout} > $report_dir/eco_clamp_path.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt

# Instances added, removed, resized and moved against the start
set report [open $report_dir/eco_instances.txt w]
puts $report "# Instances of the tile-edge clamp ECO against the signed-off routed block (flow/eco_clamp.tcl)"
puts $report "# change, name, cell, x and y in um, orientation"
set counts [dict create added 0 removed 0 resized 0 moved 0]
set end_insts [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    dict set end_insts $name 1
    if {![dict exists $start_insts $name]} {
        puts $report "added $name $master [microns $x] [microns $y] $orient"
        dict incr counts added
        continue
    }
    lassign [dict get $start_insts $name] old_master old_x old_y old_orient
    if {$master ne $old_master} {
        puts $report "resized $name $old_master $master [microns $x] [microns $y] $orient"
        dict incr counts resized
    }
    if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
        puts $report "moved $name $master [microns $old_x] [microns $old_y] to [microns $x] [microns $y]"
        dict incr counts moved
    }
}
dict for {name state} $start_insts {
    if {![dict exists $end_insts $name]} {
        lassign $state master x y orient
        puts $report "removed $name $master [microns $x] [microns $y] $orient"
        dict incr counts removed
    }
}
puts $report "counts added [dict get $counts added] removed [dict get $counts removed] resized [dict get $counts resized] moved [dict get $counts moved]"
close $report
puts "eco: [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts resized] resized, [dict get $counts moved] moved"
