# Scan flip-flops: swap the flip-flops for SDFHx1
source flow/setup.tcl
load_stage 5_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no net scan_en" }

# SDFHx1 stores D with SE low and keeps the QN of DFFHQNx1, so the swap
# changes nothing in functional operation. The reset synchronizers stay
# plain: a chain must not end on one, and their test_mode bypass needs none.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    set path [string map {\\ {}} [$inst getName]]
    if {[string match u_core_reset/* $path] || [string match u_ctl_reset/* $path]} {
        incr kept
        continue
    }
    if {![string match DFFHQNx1_* $master]} {
        error "scan_swap: [$inst getName] is a $master, which has no scan twin here"
    }
    # swapMaster wants equal pins, so the flip-flop is made anew under its name
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# The clock gates' test enables are scan_en already in the RTL
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [$net getName] ne "scan_en"} {
            error "scan_swap: test enable of [$inst getName] is not scan_en"
        }
    }
}

# New flip-flops join the supplies by the rules of the power grid
global_connect

puts "scan_swap: $swapped flip-flops swapped, $kept synchronizer stages kept"

save_stage 6_scan_swap
