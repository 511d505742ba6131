# Scan enable check: scan_en reaches every scan flip-flop and clock gate
# through a buffer tree, with no net of the tree driving more than 64 pins
source flow/setup.tcl
load_stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set most_loads 64
set faults 0

set buffers 0
set reached 0
set widest 0
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            incr buffers
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal]} { lappend nets [$other getNet] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        }
    }
    set widest [expr {max($widest, $loads)}]
    if {$loads > $most_loads} {
        puts "FAULT: scan_en net [$net getName] drives $loads pins, over $most_loads"
        incr faults
    }
}

# Every SE pin must be on the tree
set enables 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && [$inst findITerm SE] ne "NULL"} {
        incr enables
    }
}
if {$reached != $enables} {
    puts "FAULT: scan_en reaches $reached of $enables SE pins"
    incr faults
}

puts "scan_en on $::env(CHECK_STAGE): $buffers buffers, $reached SE pins, at most $widest loads a net, $faults faults"
exit [expr {$faults > 0}]
