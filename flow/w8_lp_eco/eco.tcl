# Metal-only ECO of the low-power grade: revision 0x02 and CONFIG.LOW_POWER
#
# The base's cells stay where they are. Bits 0 and 1 of the revision change
# by swapping each bit's net to the tie cell of the other value beside it,
# and spare gates OR a decode of the CONFIG word into bit 4 of the read
# value, ahead of its register. The nets whose pins change lose their wires
# here and are routed in a separate session.
source flow/setup.tcl
read_db $::env(BASE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_inst {name} {
    foreach inst [$::block getInsts] {
        if {[plain [$inst getName]] eq $name} { return $inst }
    }
    error "eco: no instance $name"
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [$inst getName] has no output"
}

# The spares and the revision ties are kept from repair, which also bars
# the ECO's own edits, so every cell and net that the ECO edits is freed first
proc free {args} {
    foreach object $args {
        if {$object ne "NULL"} { $object setDoNotTouch 0 }
    }
}

set touched {}
set changed_pins {}

# Revision 0x02
# Bit 0 moves from its high tie to the low one beside it, bit 1 the other
# way. The open partner's one-pin net goes to the tie that is left open.
# Repair in placement may have given some of a bit's loads a copy of its tie,
# which the move would not reach, so each load that synthesis put on the
# bit's net (scripts/revision_loads.py) goes back to it first.
set channel [open $::env(ECO_REVISION_LOADS)]
set revision_loads [regexp -all -inline -line {^bit (\d+) (\S+) (\S+)$} [read $channel]]
close $channel
foreach {bit from to} {0 hi lo 1 lo hi} {
    set driver [find_inst "u_control_regs/u_revision/g_bit\[$bit\].u_rev_$from/u_tie"]
    set partner [find_inst "u_control_regs/u_revision/g_bit\[$bit\].u_rev_$to/u_tie"]
    set out [output_iterm $driver]
    set spare_out [output_iterm $partner]
    set bit_net [$out getNet]
    set open_net [$spare_out getNet]
    if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
        error "eco: revision bit $bit is not driven by its $from tie"
    }
    set loads 0
    foreach {line load_bit name pin} $revision_loads {
        if {$load_bit != $bit} continue
        incr loads
        set iterm [[find_inst $name] findITerm $pin]
        set net [$iterm getNet]
        if {$net eq $bit_net} continue
        set copy [[lindex [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0] getInst]
        if {![string match TIE* [[$copy getMaster] getName]]} {
            error "eco: $name/$pin of revision bit $bit is on [$net getName], which no tie drives"
        }
        free [$iterm getInst] $net
        $iterm disconnect
        $iterm connect $bit_net
        lappend touched $net
        lappend changed_pins "$name/$pin from [$net getName] to [$bit_net getName]"
    }
    if {$loads == 0} {
        error "eco: no load of revision bit $bit is listed"
    }
    free $driver $partner $bit_net $open_net
    $out disconnect
    $spare_out disconnect
    $spare_out connect $bit_net
    if {$open_net ne "NULL"} { $out connect $open_net }
    lappend touched $bit_net
    lappend changed_pins "[$partner getName]/[[$spare_out getMTerm] getName] to [$bit_net getName]"
}

# CONFIG.LOW_POWER
# The read-data register's bit 4 takes old | config, where config is the
# decode of word 0x003 as the AND of two or three nets of the existing
# address decode. Which ones is found by evaluating the base's netlist over
# every read address (scripts/eco_decode.py). Two are ANDed and ORed in by an
# AND-OR inverting gate, and an inverter restores the polarity. A third is
# first ANDed with the second by a NAND gate and the group's other inverter.
set channel [open $::env(ECO_DECODE)]
set decode [regexp -inline -line {^decode (\S+) (\S+)(?: (\S+))?$} [read $channel]]
close $channel
if {[llength $decode] != 4} { error "eco: $::env(ECO_DECODE) names no set of nets" }
set register [find_inst {u_control_regs/s_axi_rdata[4]$_SDFF_PP0_}]
set data_pin [$register findITerm D]
set old_data [$data_pin getNet]
set word_low [find_net [lindex $decode 1]]
set word_high [find_net [lindex $decode 2]]
set word_third [expr {[lindex $decode 3] eq "" ? "" : [find_net [lindex $decode 3]]}]

# Spare group nearest the register with an AND-OR gate and an inverter free
lassign [$register getLocation] rx ry
set best {}
set best_distance inf
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_tie$} [$inst getName] -> group]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $rx, $y - $ry) / $dbu}]
    if {$distance < $best_distance} {
        set best $group
        set best_distance $distance
    }
}
if {$best eq ""} { error "eco: no spare group found" }
set gate [find_inst ${best}_aoi21_0]
set inverter [find_inst ${best}_inv_0]
set spares [list $gate $inverter]
if {$word_third ne ""} {
    set nand [find_inst ${best}_nand2_0]
    set and_inverter [find_inst ${best}_inv_1]
    lappend spares $nand $and_inverter
}
set group_tie [find_net ${best}_inputs]
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $group_tie} {
            error "eco: [$inst getName] is already in use"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "eco: [$inst getName] is already in use"
        }
    }
}
puts [format "eco: spare group %s, %.1f um from the read-data register" $best $best_distance]

# config_n = ~((word_low & word_high) | old), config = ~config_n, where
# word_high is the AND of the second and third nets if there is a third
free {*}$spares $group_tie $register $word_low $word_high $old_data
if {$word_third ne ""} {
    free $word_third
    set pair_n [odb::dbNet_create $block eco_pair_n]
    set pair [odb::dbNet_create $block eco_pair]
    foreach {pin net} [list A $word_high B $word_third Y $pair_n] {
        set iterm [$nand findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    foreach {pin net} [list A $pair_n Y $pair] {
        set iterm [$and_inverter findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    lappend touched $word_high $word_third $pair_n
    lappend changed_pins "[$nand getName] A B Y" "[$and_inverter getName] A Y"
    set word_high $pair
}
set config_n [odb::dbNet_create $block eco_config_n]
set config [odb::dbNet_create $block eco_config]
foreach {pin net} [list A1 $word_low A2 $word_high B $old_data Y $config_n] {
    set iterm [$gate findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
foreach {pin net} [list A $config_n Y $config] {
    set iterm [$inverter findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
$data_pin disconnect
$data_pin connect $config
lappend touched $word_low $word_high $old_data $group_tie $config_n $config
lappend changed_pins "[$gate getName] A1 A2 B Y" "[$inverter getName] A Y" "[$register getName]/D to eco_config"

# Wires of the changed nets
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set names [open $::env(PNR_DIR)/eco_nets.txt w]
foreach net $touched {
    puts $names [$net getName]
}
close $names
puts "eco: [llength $touched] nets to route: [lmap net $touched {$net getName}]"
foreach line $changed_pins {
    puts "eco: $line"
}

save_stage 12_patched
