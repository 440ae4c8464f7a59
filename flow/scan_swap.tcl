source flow/common.tcl

read_db $out/2_floorplan.odb

set block [ord::get_db_block]

# SCAN TWINS
# The kit's scan flops have two more pins than their twins, which
# swapMaster refuses, so each flop is rebuilt under its own name with its
# nets. Scan data and enable stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        if {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
            fail "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "swapped $swapped flops for their scan twins"
if {$swapped == 0} {
    fail "no flop found to swap"
}

write_checkpoint 3_1_scan
