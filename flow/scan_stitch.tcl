set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
set clock_chains {clk {0 1 2 3 4 5 6} axil_clk {7}}
set band_height 30.0

# CLOCK DOMAINS
# A clock is followed from its port through buffers and clock gates. An
# inverter on the way would put falling-edge flops into a rising-edge chain,
# so it stops the stage.
proc clock_domain {port} {
    global block scan_masters
    set flops {}
    set pending [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[lsearch -exact $scan_masters $master] >= 0 && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[[$inst getMaster] isBlock]} {
                continue
            } elseif {[string match sg13g2_inv_* $master]} {
                fail "$port reaches [$inst getName] through an inverter"
            } elseif {[string match sg13g2_buf_* $master] || ([string match sg13g2_*gcp_* $master] && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                fail "$port reaches pin $pin of [$inst getName] ($master)"
            }
        }
    }
    return $flops
}

# CHAIN ORDER
# A chain runs north through the west half of its flops and back south
# through the east half, in 30 um bands taken alternately west and east, so
# that it begins and ends near the scan pins on the south edge.
proc flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {entries ascending} {
    global band_height
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set bands [dict create]
    foreach entry $entries {
        lassign $entry inst x y
        dict lappend bands [expr {int($y / ($band_height * $dbu))}] $entry
    }
    set order {}
    set direction [expr {$ascending ? "-increasing" : "-decreasing"}]
    set forward 1
    foreach band [lsort -integer $direction [dict keys $bands]] {
        set sorted [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] [dict get $bands $band]]
        foreach entry $sorted {
            lappend order [lindex $entry 0]
        }
        set forward [expr {!$forward}]
    }
    return $order
}

proc chain_order {flops} {
    set entries {}
    foreach inst $flops {
        lappend entries [concat [list $inst] [flop_centre $inst]]
    }
    set entries [lsort -integer -index 1 $entries]
    set half [expr {[llength $entries] / 2}]
    return [concat [serpentine [lrange $entries 0 [expr {$half - 1}]] 1] \
                   [serpentine [lrange $entries $half end] 0]]
}

set chains [dict create]
set stitched 0
dict for {clock chain_ids} $clock_chains {
    set flops [clock_domain $clock]
    if {[llength $flops] < [llength $chain_ids]} {
        fail "$clock clocks only [llength $flops] scan flops"
    }
    set entries {}
    foreach inst $flops {
        lappend entries [concat [list $inst] [flop_centre $inst]]
    }
    set entries [lsort -integer -index 1 $entries]
    set count [llength $chain_ids]
    set total [llength $entries]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        set slice [lmap entry [lrange $entries $first $last] {lindex $entry 0}]
        dict set chains [lindex $chain_ids $i] [list $clock [chain_order $slice]]
    }
    incr stitched $total
}

set all_scan_flops 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
        incr all_scan_flops
    }
}
if {$stitched != $all_scan_flops} {
    fail "[expr {$all_scan_flops - $stitched}] scan flops are clocked by neither clk nor axil_clk"
}

# STITCH
proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_q"]
        $iterm connect $net
    }
    return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [open $out/scan_chains.txt w]
puts $chain_file "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out"
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock flops
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set previous [$scan_in getNet]
    foreach inst $flops {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net [$inst findITerm Q]]
    }

    # The RTL ties each scan output low. The tie cell goes with its net.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {[llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {![string match sg13g2_tie* [[$driver getMaster] getName]] || [llength [$tied getITerms]] != 1} {
                fail "scan_out\[$chain\] was driven by [$driver getName], not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tied
    }

    puts $chain_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
    foreach inst $flops {
        puts $chain_file [$inst getName]
    }
    puts "chain $chain on $clock: [llength $flops] flops"
}
close $chain_file
