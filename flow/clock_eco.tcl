# ROUTED CLOCK BALANCE
# On the narrowed revision's tree, axil_clk ended 0.061 ns from clk on the
# placement estimate and 0.143 ns ahead of it once routed. The smaller
# tree buffers move four to seven times as far for the same wire error, so
# the delay cells of the tree stage are sized again on the extracted
# wires.
set routed_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set axil_tolerance 0.05
set sram_advance 1.0
set sram_tolerance 0.1

# ARRIVALS BY CORNER
# The balance is made at the slow corner, where the plan sets the SRAM
# advance. get_property gives the latest arrival over the loaded corners,
# which is the slow one. The fast arrivals are read from report_arrival
# and only reported. axil_clk is generated at its own port with no path
# from the clk port, so it takes no source latency from clk and the two
# corners of the session do not mix in it. On run K's routed database the
# fast means matched a session with the fast corner alone to 1 ps.
# Arrivals carry the SDC's late derate of 5 %, as at the tree stage, apart
# from those of the SRAM steps, which read the slow corner as the clock
# check does (SRAM LEAD AS THE CLOCK CHECK READS IT, below).
proc routed_arrival {pin clock corner} {
    if {$corner eq "slow"} {
        set arrival [get_property $pin arrival_max_rise]
    } else {
        tee -quiet -variable text [list report_arrival -scene $corner -digits 4 $pin]
        set arrival ""
        regexp -line "^\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> arrival
    }
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no $corner arrival of $clock at [get_full_name $pin]"
    }
    return $arrival
}

proc routed_mean {pins clock corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [routed_arrival $pin $clock $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# CLOCK SINKS
# As in the clock check, a register counts for each clock that its own
# clock pin carries, and the SRAM clock pins are kept apart.
proc routed_clock_sinks {} {
    set sinks [dict create clk {} axil_clk {} macros {}]
    foreach clock {clk axil_clk} {
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                continue
            }
            if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] >= 0} {
                dict lappend sinks $clock $pin
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {A_CLK B_CLK} {
            if {[$inst findITerm $name] eq "NULL"} {
                continue
            }
            set pin [sta::find_pin [$inst getName]/$name]
            if {$pin eq "NULL" || $pin eq ""} {
                fail "SRAM clock pin [$inst getName]/$name not found by the timer"
            }
            dict lappend sinks macros $pin
        }
    }
    dict for {group pins} $sinks {
        if {[llength $pins] == 0} {
            fail "no $group clock pin found for the routed clock balance"
        }
    }
    return $sinks
}

# CELL CHANGES
# Nets that insert_buffer changes lose their extracted values, and the
# resizer estimates them from placement. A swapped master or a change made
# in the database marks its nets for such an estimate too, but outside the
# resizer's own commands nothing takes the mark off, and the next
# insert_buffer or repair_design stops on it (EST-0104). After such changes
# the whole design is therefore estimated, which clears the marks, the
# extraction is read again, and the nets that the balance has changed get
# their estimate back. estimate_parasitics -placement alone would leave
# every net estimated. A re-read takes about 35 s, so cells are added
# before the swaps where possible.
set routed_changed_nets [dict create]
set routed_marked 0
set sram_check_view 0

proc reread_extracted {} {
    global routed_changed_nets routed_marked routed_spef_prefix sram_check_view
    estimate_parasitics -placement

    # The extraction names the cells and pins from before the balance.
    # Those nets are estimated below, so the warnings are left out.
    foreach id {1648 1650 1651} {
        suppress_message STA $id
    }
    foreach corner {slow fast} {
        set spef $routed_spef_prefix.$corner.spef
        if {$corner eq "slow" && $sram_check_view} {
            set spef $routed_spef_prefix.spef
        }
        read_spef -corner $corner $spef
    }
    foreach id {1648 1650 1651} {
        unsuppress_message STA $id
    }
    foreach name [dict keys $routed_changed_nets] {
        set net [sta::find_net $name]
        if {$net ne "NULL" && $net ne ""} {
            est::estimate_parasitic_net $net
        }
    }
    set routed_marked 0
}

proc note_changed_nets {pins} {
    global routed_changed_nets
    foreach net [get_nets -of_objects $pins] {
        dict set routed_changed_nets [get_full_name $net] 1
    }
}

# A new master moves the cell's pins, so the estimate of a net that the
# balance has changed is made again. An extracted net keeps its values
# until the round routes it.
proc swap_master {name master} {
    global routed_marked routed_changed_nets
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
        fail "delay cell $name not found"
    }
    if {![replace_cell $inst $master]} {
        fail "$name cannot take $master"
    }
    set routed_marked 1
    foreach net [get_nets -of_objects [get_pins -of_objects $inst]] {
        if {[dict exists $routed_changed_nets [get_full_name $net]]} {
            est::estimate_parasitic_net $net
        }
    }
}

proc master_of {name} {
    return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

proc insert_delay {master location buffer_name net_name args} {
    if {$::routed_marked} {
        reread_extracted
    }
    set inst [insert_buffer -buffer_cell $master -location $location -buffer_name $buffer_name -net_name $net_name {*}$args]
    if {$inst eq "NULL" || $inst eq ""} {
        fail "no $master inserted as $buffer_name"
    }
    note_changed_nets [get_pins -of_objects $inst]
    return [get_full_name $inst]
}

# remove_buffers merges the global routes of the two nets, and on the
# routed database it stops with GRT-0703 (no segment at the pin), so the
# cell is taken out in the database: its loads join its input net, and
# the cell and its output net go. The joined net is estimated at once, and
# it leaves a mark like a swap.
proc remove_delay {name} {
    global routed_changed_nets routed_marked
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "delay cell $name not found for removal"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
        fail "delay cell $name has no input net or drives a port"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        fail "delay cell $name was not removed"
    }
    set net [sta::find_net [$input getName]]
    if {$net eq "NULL" || $net eq ""} {
        fail "net [$input getName] not found by the timer after removing $name"
    }
    est::estimate_parasitic_net $net
    dict set routed_changed_nets [get_full_name $net] 1
    set routed_marked 1
}

proc cell_location {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# AXIL_CLK DELAY CHAIN
# The tree stage strings its delay cells from the port to the root buffer,
# newest at the port.
proc axil_delay_chain {} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm axil_clk] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match axil_clk_delay* [$inst getName]]} {
            break
        }
        lappend chain [$inst getName]
        set net [[$inst findITerm X] getNet]
    }
    return $chain
}

proc axil_offset {sinks corner} {
    return [expr {[routed_mean [dict get $sinks clk] clk $corner] - [routed_mean [dict get $sinks axil_clk] axil_clk $corner]}]
}

# A swap, an added cell or a removed one is kept only when it brings the
# offset closer to zero, so the port never ends further off than it
# started.
proc balance_axil_port {sinks} {
    global routed_delay_cells axil_tolerance
    set port_box [[[ord::get_db_block] findBTerm axil_clk] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set port_location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yCenter] / double($dbu) + 10.0}]]
    set fastest [lindex $routed_delay_cells end]
    set offset [axil_offset $sinks slow]
    set lines {}

    # The tree stage adds no cell where the clocks already meet on the
    # placement estimate, so a missing chain is a valid start. The port
    # then gets a cell if axil_clk comes early.
    if {[llength [axil_delay_chain]] == 0} {
        lappend lines [format "axil_clk: no delay cell at the port, clk minus axil_clk %.3f ns" $offset]
    }

    for {set step 0} {$step < 8 && abs($offset) > $axil_tolerance} {incr step} {
        set best_offset $offset
        set best {}
        foreach name [axil_delay_chain] {
            set original [master_of $name]
            foreach master $routed_delay_cells {
                if {$master eq $original} {
                    continue
                }
                swap_master $name $master
                set trial [axil_offset $sinks slow]
                if {abs($trial) < abs($best_offset)} {
                    set best_offset $trial
                    set best [list $name $original $master]
                }
            }
            swap_master $name $original
        }
        if {[llength $best] > 0} {
            lassign $best name original master
            swap_master $name $master
            set after [axil_offset $sinks slow]
            lappend lines [format "axil_clk: %s from %s to %s, clk minus axil_clk %.3f to %.3f ns, target 0 +- %.2f" \
                $name $original $master $offset $after $axil_tolerance]
            set offset $after
            continue
        }

        # No swap helps. An early axil_clk gets one more cell at the port,
        # first the fastest, and a late one loses the fastest cell of its
        # chain.
        if {$offset > 0} {
            set name [insert_delay $fastest $port_location axil_clk_delay_eco axil_clk_delayed_eco -net [get_nets axil_clk]]
            set after [axil_offset $sinks slow]
            if {abs($after) >= abs($offset)} {
                remove_delay $name
                lappend lines [format "axil_clk: even a %s at the port overshoots (%.3f ns), clk minus axil_clk stays %.3f ns" \
                    $fastest $after [axil_offset $sinks slow]]
                break
            }
            lappend lines [format "axil_clk: %s added as %s, clk minus axil_clk %.3f to %.3f ns, target 0 +- %.2f" \
                $fastest $name $offset $after $axil_tolerance]
            set offset $after
            continue
        }
        set chain [axil_delay_chain]
        if {[llength $chain] == 0} {
            lappend lines [format "axil_clk: late by %.3f ns with no delay cell to take out" [expr {-$offset}]]
            break
        }
        set name [lindex $chain 0]
        foreach candidate $chain {
            if {[lsearch -exact $routed_delay_cells [master_of $candidate]] > [lsearch -exact $routed_delay_cells [master_of $name]]} {
                set name $candidate
            }
        }
        set master [master_of $name]
        remove_delay $name
        set after [axil_offset $sinks slow]
        if {abs($after) >= abs($offset)} {
            set name [insert_delay $master $port_location axil_clk_delay_eco axil_clk_delayed_eco -net [get_nets axil_clk]]
            lappend lines [format "axil_clk: taking out a %s overshoots (%.3f ns), put back as %s, clk minus axil_clk %.3f ns" \
                $master $after $name [axil_offset $sinks slow]]
            break
        }
        lappend lines [format "axil_clk: %s (%s) removed, clk minus axil_clk %.3f to %.3f ns, target 0 +- %.2f" \
            $name $master $offset $after $axil_tolerance]
        set offset $after
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

# SRAM DELAY CELLS
# A pin's own delay cell is a clock_delay cell that drives that pin alone,
# antenna diodes aside.
proc own_delay_cell {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
            lappend loads $load
        }
    }
    if {![string match clock_delay* [$inst getName]] || [llength $loads] != 1} {
        return ""
    }
    return [$inst getName]
}

# A pin whose cell is added or taken out is judged on the placement
# estimate before and after the change, since the nets that change lose
# their extraction. On run K the estimate of the 440 um wire from a delay
# cell to u_store0.u_img2's clock pin read 0.2 ns later than its
# extraction, so a reading of each kind would not compare.
proc estimate_pin_nets {pin} {
    global routed_changed_nets
    set nets [get_nets -of_objects $pin]
    set cell [own_delay_cell $pin]
    if {$cell ne ""} {
        lappend nets [get_nets -of_objects [get_pins -of_objects [sta::find_instance $cell] -filter "direction == input"]]
    }
    foreach net $nets {
        est::estimate_parasitic_net $net
        dict set routed_changed_nets [get_full_name $net] 1
    }

    # A new estimate alone leaves the delays of the net as they were.
    sta::delays_invalid
}

# An early pin without a cell of its own gets the fastest beside it, and
# keeps it if that brings the pin nearer its target. Every pin off its
# target then tries each master on its own cell and keeps the nearest. A
# pin still late with the fastest loses its cell, which is put back if
# that leaves the pin further off.
proc balance_sram_pins {pins target} {
    global routed_delay_cells sram_tolerance
    set fastest [lindex $routed_delay_cells end]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set states {}
    foreach pin $pins {
        set arrival [routed_arrival $pin clk slow]
        set cell [own_delay_cell $pin]
        set master [expr {$cell eq "" ? "" : [master_of $cell]}]
        lappend states [dict create pin $pin before $arrival arrival $arrival cell $cell start "$cell $master" note {}]
    }

    # ADDED CELLS
    # A new cell goes beside its pin. The tree stage puts its cells at the
    # macro's origin, up to 360 um from the pin, where a small cell spends
    # much of its delay on the wire.
    set updated {}
    foreach state $states {
        dict with state {
            if {$cell eq "" && $target - $before > $sram_tolerance} {
                estimate_pin_nets $pin
                set estimate [routed_arrival $pin clk slow]
                set box [[sta::sta_to_db_pin $pin] getBBox]
                set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
                set cell [insert_delay $fastest $location clock_delay_eco clock_delay_eco_net -load_pins $pin]
                set arrival [routed_arrival $pin clk slow]
                if {abs($arrival - $target) < abs($estimate - $target)} {
                    lappend note [format "%s added as %s (estimated %.3f ns without)" $fastest $cell $estimate]
                } else {
                    remove_delay $cell
                    set arrival [routed_arrival $pin clk slow]
                    lappend note [format "even a %s overshoots, no cell added (estimated %.3f ns without)" $fastest $arrival]
                    set cell ""
                }
            }
        }
        lappend updated $state
    }
    set states $updated

    # MASTERS
    set updated {}
    foreach state $states {
        dict with state {
            if {$cell ne "" && abs($arrival - $target) > $sram_tolerance} {
                set original [master_of $cell]
                set best $original
                set trials [list [format "%s %.3f" $original $arrival]]
                foreach master $routed_delay_cells {
                    if {$master eq $original} {
                        continue
                    }
                    swap_master $cell $master
                    set trial [routed_arrival $pin clk slow]
                    lappend trials [format "%s %.3f" $master $trial]
                    if {abs($trial - $target) < abs($arrival - $target)} {
                        set arrival $trial
                        set best $master
                    }
                }
                swap_master $cell $best
                if {$best eq $original} {
                    lappend note "no master nearer the target for $cell (tried [join $trials {, }])"
                } else {
                    lappend note "$cell from $original to $best (tried [join $trials {, }])"
                }
            }
        }
        lappend updated $state
    }
    set states $updated

    # REMOVED CELLS
    set updated {}
    foreach state $states {
        dict with state {
            if {$cell ne "" && $arrival - $target > $sram_tolerance && [master_of $cell] eq $fastest} {
                set location [cell_location $cell]
                estimate_pin_nets $pin
                set estimate [routed_arrival $pin clk slow]
                remove_delay $cell
                set trial [routed_arrival $pin clk slow]
                if {abs($trial - $target) < abs($estimate - $target)} {
                    lappend note [format "%s removed (estimated %.3f ns with it)" $cell $estimate]
                    set cell ""
                    set arrival $trial
                } else {
                    set cell [insert_delay $fastest $location clock_delay_eco clock_delay_eco_net -load_pins $pin]
                    set arrival [routed_arrival $pin clk slow]
                    lappend note [format "taking out its cell overshoots (estimated %.3f ns with it, %.3f ns without), %s put back as %s" \
                        $estimate $trial $fastest $cell]
                }
            }
        }
        lappend updated $state
    }
    set states $updated

    # The lines give each pin's arrival as the round takes it on.
    if {$::routed_marked} {
        reread_extracted
    }
    set changed 0
    set lines {}
    foreach state $states {
        dict with state {
            set name [get_full_name $pin]
            set arrival [routed_arrival $pin clk slow]
            if {"$cell [expr {$cell eq "" ? "" : [master_of $cell]}]" ne $start} {
                set changed 1
            }
            if {[llength $note] == 0} {
                if {$cell ne ""} {
                    set note [list "kept with $cell ([master_of $cell])"]
                } elseif {$arrival - $target > $sram_tolerance} {
                    set note [list "late with no cell of its own to take out"]
                } else {
                    set note [list "kept, no cell of its own"]
                }
            }
            lappend lines [format "%s: %.3f to %.3f ns, target %.3f ns, %s" $name $before $arrival $target [join $note {, }]]
        }
    }
    return [list $changed $lines]
}

# FIGURES BY CORNER
proc routed_clock_figures {sinks} {
    set lines {}
    foreach corner {slow fast} {
        set clk_mean [routed_mean [dict get $sinks clk] clk $corner]
        set axil_mean [routed_mean [dict get $sinks axil_clk] axil_clk $corner]
        set advances [lmap pin [dict get $sinks macros] {expr {$clk_mean - [routed_arrival $pin clk $corner]}}]
        set advances [lsort -real $advances]
        lappend lines [format "  %-4s clk mean %.3f ns, axil_clk mean %.3f ns, clk minus axil_clk %.3f ns, SRAM pins %.3f to %.3f ns ahead" \
            $corner $clk_mean $axil_mean [expr {$clk_mean - $axil_mean}] [lindex $advances 0] [lindex $advances end]]
    }
    return $lines
}

# CLOCK LEAF SLEW
# Sign-off holds register clock pins to 150 ps of slew at the typical
# corner. The tree stage gives a leaf sg13g2_buf_2 up to 70 fF of
# placement estimate, where the typical table of sg13g2_buf_2 reads about
# 150 ps with 100 ps at its input: no margin for the routed wire. In trial
# 7 one leaf's routed net put four register clock pins at 150.56 ps. Each
# buffer that drives register clock pins is therefore sized again on its
# extracted load, and only upwards: sg13g2_buf_2 up to 64 fF (about 140 ps
# at typical), sg13g2_buf_4 up to 128 fF, sg13g2_buf_8 up to 256 fF, and
# sg13g2_buf_16 above. Other masters are left as they are.
set routed_leaf_limits {sg13g2_buf_2 64 sg13g2_buf_4 128 sg13g2_buf_8 256 sg13g2_buf_16 1e9}

# The extraction's load of a net, the larger of the loaded corners, in fF.
proc routed_load_ff {net_name} {
    tee -quiet -variable text [list report_net -digits 5 $net_name]
    if {![regexp -line {^\s*Total capacitance:\s*([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text -> low high]} {
        fail "no load read for clock net $net_name"
    }
    return [expr {($high ne "" ? $high : $low) * 1000.0}]
}

proc size_routed_leaves {sinks} {
    global routed_leaf_limits
    set drivers [dict create]
    foreach clock {clk axil_clk} {
        foreach pin [dict get $sinks $clock] {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL"} {
                fail "register clock pin [get_full_name $pin] has no net"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] [$net getName]
                }
            }
        }
    }
    if {[dict size $drivers] == 0} {
        fail "no driver found for the register clock pins"
    }
    set masters [dict keys $routed_leaf_limits]
    set lines {}
    set largest 0.0
    set swapped 0
    dict for {name net} $drivers {
        set master [master_of $name]
        set index [lsearch -exact $masters $master]
        if {$index < 0} {
            continue
        }
        set load [routed_load_ff $net]
        set largest [expr {max($largest, $load)}]
        set choice $master
        while {$load > [dict get $routed_leaf_limits $choice]} {
            incr index
            set choice [lindex $masters $index]
        }
        if {$choice ne $master} {
            swap_master $name $choice
            incr swapped
            lappend lines [format "leaf %s: %.1f fF of extracted load, %s to %s" $name $load $master $choice]
        }
    }
    if {$swapped > 0} {
        reread_extracted
    }
    lappend lines [format "leaf sizing: %d buffers drive register clock pins, largest extracted load %.1f fF, %d resized" \
        [dict size $drivers] $largest $swapped]
    foreach line $lines {
        puts $line
    }
    return $lines
}

# EARLY REGISTER BRANCHES
# The tree stage balances the registers on the placement estimate. In the
# release 1.1 build of 7d406e1 the routed spread of clk at slow was
# 0.532 ns on the frozen outline and 0.539 ns on the narrowed one, against
# the specification's bound of 0.5 ns: the ungated branches of the
# register tree came out early (to 0.29 ns before the mean, about 330
# pins more than 0.2 ns early) and the gated branches with delay cells
# late (to 0.24 ns after it). A buffer that feeds leaves with a register
# more than 0.2 ns before the mean of clk takes one delay cell in front of
# it, the master chosen by trial that brings its earliest register
# nearest to 0.12 ns before the mean without putting its latest beyond
# 0.2 ns after it; with no such master it keeps none. Arrivals carry the
# late derate of 5 %, so the bounds are scaled by it.
# Which branches are early is read on the extraction before any cell goes
# in. A lift leaves the net above it estimated from placement until it is
# routed, and in run S's frozen build, which read each branch in turn, a
# branch 0.265 ns early on the extraction was read as within the bound
# after a branch under the same buffer had been lifted. It kept no cell and
# held the earliest register of the routed clock check
# (u_store1.tpl_data[15], 0.26 ns before the mean).
set routed_lift_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set routed_lift_early 0.20
set routed_lift_target 0.12
set routed_lift_late 0.20

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

proc lift_early_branches {sinks} {
    global routed_lift_cells routed_lift_early routed_lift_target routed_lift_late
    set derate 1.05
    set mean [routed_mean [dict get $sinks clk] clk slow]
    set early [expr {$mean - $derate * $routed_lift_early}]
    set target [expr {$mean - $derate * $routed_lift_target}]
    set late [expr {$mean + $derate * $routed_lift_late}]

    # Register pins by the buffer above their leaf.
    set groups [dict create]
    foreach pin [dict get $sinks clk] {
        set leaf [clock_driver [sta::sta_to_db_pin $pin]]
        if {$leaf eq "NULL" || [$leaf findITerm A] eq "NULL"} {
            continue
        }
        set parent [clock_driver [$leaf findITerm A]]
        if {$parent eq "NULL" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
            continue
        }
        dict lappend groups [$parent getName] $pin
    }
    # The branches to lift are read on the extraction before any cell goes
    # in.
    set candidates [dict create]
    dict for {name pins} $groups {
        set arrivals [lmap pin $pins {routed_arrival $pin clk slow}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        if {$earliest < $early} {
            dict set candidates $name [list $earliest [tcl::mathfunc::max {*}$arrivals]]
        }
    }
    set lines {}
    set lifted 0
    dict for {name range} $candidates {
        set pins [dict get $groups $name]
        lassign $range earliest latest
        set input [sta::find_pin $name/A]
        set location [cell_location $name]
        set cell [insert_delay [lindex $routed_lift_cells 0] $location clock_lift clock_lift_net -load_pins $input]
        set best ""
        set best_error 1e9
        set trials {}
        foreach master $routed_lift_cells {
            if {[master_of $cell] ne $master} {
                swap_master $cell $master
            }
            set after [lmap pin $pins {routed_arrival $pin clk slow}]
            set low [tcl::mathfunc::min {*}$after]
            set high [tcl::mathfunc::max {*}$after]
            lappend trials [format "%s %.3f to %.3f" $master $low $high]
            if {$high <= $late && abs($low - $target) < $best_error} {
                set best $master
                set best_error [expr {abs($low - $target)}]
            }
        }
        if {$best eq ""} {
            remove_delay $cell
            lappend lines [format "branch %s: %d pins %.3f to %.3f ns, no cell keeps them within %.3f ns (tried %s)" \
                $name [llength $pins] $earliest $latest $late [join $trials {, }]]
            continue
        }
        swap_master $cell $best
        incr lifted
        lappend lines [format "branch %s: %d pins %.3f to %.3f ns, %s added as %s (tried %s)" \
            $name [llength $pins] $earliest $latest $best $cell [join $trials {, }]]
    }
    if {$::routed_marked} {
        reread_extracted
    }
    lappend lines [format "early branches: clk mean %.3f ns, %d buffers above leaves, %d of them lifted" \
        $mean [dict size $groups] $lifted]
    foreach line $lines {
        puts $line
    }
    return $lines
}

# LATE GATED BRANCHES
# The tree stage chooses each gate's delay cells on the placement estimate.
# In run S's frozen build the routed spread of clk at slow was 0.553 ns
# once the early branches had been lifted, and the late side was the 363
# registers of u_match_array.u_lane_gate's fourth copy: 0.136 to 0.298 ns
# after the mean on the routed database before the ECO, behind an
# sg13g2_dlygate4sd3_1 and an sg13g2_buf_4 of the tree stage. A gate
# whose latest register comes more than 0.2 ns after the mean of clk has
# the delay cells behind its output sized again: every combination of the
# delay masters is tried on the first two, and the gate keeps the one that
# brings its latest register nearest to 0.12 ns after the mean without
# putting its earliest more than 0.2 ns before it. A swap keeps every
# net's extraction. Arrivals carry the late derate of 5 %, so the bounds
# are scaled by it.
set routed_trim_late 0.20
set routed_trim_target 0.12
set routed_trim_early 0.20

# The delay cells of the tree stage that follow a gate's output one after
# the other, each the only load of the net before it.
proc gate_delay_chain {gate} {
    global routed_delay_cells
    set chain {}
    set net [[$gate findITerm GCLK] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match clock_delay* [$inst getName]] \
                || [lsearch -exact $routed_delay_cells [[$inst getMaster] getName]] < 0} {
            break
        }
        lappend chain [$inst getName]
        set net [[$inst findITerm X] getNet]
    }
    return $chain
}

# The register clock pins that a gate's output reaches through buffers and
# delay cells, as the timer's pins.
proc pins_behind {gate sink_names} {
    set pins {}
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            if {[dict exists $sink_names $name]} {
                lappend pins [dict get $sink_names $name]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend front [[$inst findITerm X] getNet]
            }
        }
    }
    return $pins
}

proc trim_late_gates {sinks} {
    global routed_delay_cells routed_trim_late routed_trim_target routed_trim_early
    set derate 1.05
    set mean [routed_mean [dict get $sinks clk] clk slow]
    set late [expr {$mean + $derate * $routed_trim_late}]
    set target [expr {$mean + $derate * $routed_trim_target}]
    set early [expr {$mean - $derate * $routed_trim_early}]
    set sink_names [dict create]
    foreach pin [dict get $sinks clk] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set sink_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
    }

    set lines {}
    set gates 0
    set late_gates 0
    set trimmed 0
    foreach gate [[ord::get_db_block] getInsts] {
        if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set pins [pins_behind $gate $sink_names]
        if {[llength $pins] == 0} {
            continue
        }
        incr gates
        set arrivals [lmap pin $pins {routed_arrival $pin clk slow}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        if {$latest <= $late} {
            continue
        }
        incr late_gates
        set chain [lrange [gate_delay_chain $gate] 0 1]
        if {[llength $chain] == 0} {
            lappend lines [format "gate %s: %d pins %.3f to %.3f ns, late with no delay cell behind it" \
                [$gate getName] [llength $pins] $earliest $latest]
            continue
        }
        set original [lmap name $chain {master_of $name}]
        set combinations {{}}
        foreach name $chain {
            set longer {}
            foreach combination $combinations {
                foreach master $routed_delay_cells {
                    lappend longer [list {*}$combination $master]
                }
            }
            set combinations $longer
        }
        set best $original
        set best_error [expr {abs($latest - $target)}]
        set best_range [list $earliest $latest]
        foreach combination $combinations {
            foreach name $chain master $combination {
                if {[master_of $name] ne $master} {
                    swap_master $name $master
                }
            }
            set after [lmap pin $pins {routed_arrival $pin clk slow}]
            set low [tcl::mathfunc::min {*}$after]
            set high [tcl::mathfunc::max {*}$after]
            if {$low >= $early && abs($high - $target) < $best_error} {
                set best $combination
                set best_error [expr {abs($high - $target)}]
                set best_range [list $low $high]
            }
        }
        foreach name $chain master $best {
            if {[master_of $name] ne $master} {
                swap_master $name $master
            }
        }
        if {$best eq $original} {
            lappend lines [format "gate %s: %d pins %.3f to %.3f ns, no masters for %s bring them nearer %.3f ns" \
                [$gate getName] [llength $pins] $earliest $latest [join $chain { and }] $target]
            continue
        }
        incr trimmed
        lappend lines [format "gate %s: %d pins %.3f to %.3f ns, %s from %s to %s, %.3f to %.3f ns" \
            [$gate getName] [llength $pins] $earliest $latest [join $chain { and }] \
            [join $original { and }] [join $best { and }] {*}$best_range]
    }
    if {$::routed_marked} {
        reread_extracted
    }
    lappend lines [format "late gates: clk mean %.3f ns, %d gates, %d of them late, delay cells sized again behind %d" \
        $mean $gates $late_gates $trimmed]
    foreach line $lines {
        puts $line
    }
    return $lines
}

# SRAM LEAD AS THE CLOCK CHECK READS IT
# The own clock check reads the slow corner on the nominal extraction with
# no derate, and holds each SRAM clock pin 0.7 to 1.3 ns ahead of the
# registers' mean so read. The rest of the ECO reads capacitance scaled by
# 1.12 and the SDC's late derate of 5 %, which put the lead about 0.07 ns
# above the check's on the narrowed revision (0.735 against 0.662 ns), so
# the SRAM steps switch to the check's reading and back.
proc sdc_derates {} {
    global func_sdc
    set channel [open $func_sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set count 0
    foreach line $lines {
        if {[regexp {^\s*set_timing_derate\s} $line]} {
            eval $line
            incr count
        }
    }
    if {$count == 0} {
        fail "no set_timing_derate in $func_sdc"
    }
}

proc sram_view {check} {
    global sram_check_view
    set sram_check_view $check
    if {$check} {
        unset_timing_derate
        set_corner_parasitics 1.0
    } else {
        set_corner_parasitics
        sdc_derates
    }
    reread_extracted
}

# The SRAM pins' lead over the registers' mean in the view loaded.
proc sram_leads {sinks} {
    set mean [routed_mean [dict get $sinks clk] clk slow]
    set leads [lsort -real [lmap pin [dict get $sinks macros] {expr {$mean - [routed_arrival $pin clk slow]}}]]
    return [format "registers' mean %.3f ns, SRAM pins %.3f to %.3f ns ahead" $mean [lindex $leads 0] [lindex $leads end]]
}

# LATE SRAM BRANCHES
# An SRAM clock pin with no delay cell of its own cannot be made earlier by
# the delay cells below. The far branches run from the SRAM hub through up
# to three repeaters, each with about 300 um of wire, to an sg13g2_buf_16
# beside the macros. A pin with no cell of its own and less than 0.8 ns of
# lead has the buffers of its branch swapped to sg13g2_buf_16, from its
# own driver up, and each swap is kept if it brings the pin nearer its
# target.
#
# Only buffers whose input net has no other load are swapped. A new master
# moves its input pin, so the round routes that net again, and the
# balance, which keeps the net's extraction, does not see the new wire.
# In run T's narrowed build the top repeater of u_img0's branch hung on
# the SRAM hub's net, which feeds all six SRAM branches: routed again, its
# wire capacitance rose from 0.224 to 0.327 pF and u_store0.u_tpl's clock
# pin, on a sibling branch, came 0.09 ns later than the balance had read
# it, 0.675 ns ahead in the clock check against 0.7 ns.
set sram_least_lead 0.8
set sram_repeater_master sg13g2_buf_16

proc speed_late_sram_branches {pins target} {
    global sram_least_lead sram_repeater_master sram_advance
    set mean [expr {$target + $sram_advance}]
    set lines {}
    set tried 0
    set swapped 0
    foreach pin $pins {
        if {[own_delay_cell $pin] ne ""} {
            continue
        }
        set start [routed_arrival $pin clk slow]
        if {$mean - $start >= $sram_least_lead} {
            continue
        }
        # The branch's buffers, from the pin's driver up to the last whose
        # input net has no other load.
        set chain {}
        set iterm [sta::sta_to_db_pin $pin]
        while {1} {
            set inst [clock_driver $iterm]
            if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                break
            }
            set iterm [$inst findITerm A]
            if {[$iterm getNet] eq "NULL"} {
                break
            }
            set loads 0
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                    incr loads
                }
            }
            if {$loads > 1} {
                break
            }
            lappend chain [$inst getName]
            if {[clock_driver $iterm] eq "NULL"} {
                break
            }
        }
        set arrival $start
        set notes {}
        foreach name $chain {
            set original [master_of $name]
            if {$original eq $sram_repeater_master} {
                continue
            }
            incr tried
            swap_master $name $sram_repeater_master
            set trial [routed_arrival $pin clk slow]
            if {abs($trial - $target) < abs($arrival - $target)} {
                incr swapped
                lappend notes [format "%s from %s to %s, %.3f ns" $name $original $sram_repeater_master $trial]
                set arrival $trial
            } else {
                swap_master $name $original
                lappend notes [format "%s kept as %s (%.3f ns with %s)" $name $original $trial $sram_repeater_master]
            }
        }
        lappend lines [format "%s: %.3f ns ahead with no cell of its own, branch %s; %s; %.3f ns ahead" \
            [get_full_name $pin] [expr {$mean - $start}] [join $chain { < }] \
            [expr {[llength $notes] ? [join $notes {, }] : "nothing to swap"}] [expr {$mean - $arrival}]]
    }
    if {$::routed_marked} {
        reread_extracted
    }
    lappend lines [format "late SRAM branches: %d buffers tried, %d swapped" $tried $swapped]
    foreach line $lines {
        puts $line
    }
    return $lines
}

proc balance_routed_clocks {report spef_prefix} {
    global sram_advance routed_spef_prefix
    set start [clock milliseconds]
    set routed_spef_prefix $spef_prefix
    set sinks [routed_clock_sinks]
    set before [routed_clock_figures $sinks]
    set leaf_lines [size_routed_leaves $sinks]
    set trim_lines [trim_late_gates $sinks]
    set lift_lines [lift_early_branches $sinks]
    set axil_before [axil_offset $sinks slow]

    set lines [list {*}$leaf_lines {*}$trim_lines {*}$lift_lines {*}[balance_axil_port $sinks]]

    # SRAM pins in pairs share a branch buffer, so a cell that one of them
    # gains or loses moves the other. The pins are balanced again while a
    # pass changes a cell.
    sram_view 1
    set sram_before [sram_leads $sinks]
    set target [expr {[routed_mean [dict get $sinks clk] clk slow] - $sram_advance}]
    lappend lines {*}[speed_late_sram_branches [dict get $sinks macros] $target]
    for {set pass 1} {$pass <= 3} {incr pass} {
        lassign [balance_sram_pins [dict get $sinks macros] $target] changed pass_lines
        foreach line $pass_lines {
            puts "SRAM pass $pass, $line"
            lappend lines "SRAM pass $pass, $line"
        }
        if {!$changed} {
            break
        }
    }
    lappend lines "SRAM leads as the clock check reads them: before the balance $sram_before" \
        "SRAM leads as the clock check reads them: after the balance [sram_leads $sinks]"
    sram_view 0
    set axil_after [axil_offset $sinks slow]
    if {abs($axil_after) > abs($axil_before) + 0.001} {
        fail [format "the axil_clk port ends %.3f ns off, further than the %.3f ns it started at" $axil_after $axil_before]
    }

    set after [routed_clock_figures $sinks]
    set summary [list "routed clock balance at the slow corner, [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]] s" \
        "before" {*}$before "after" {*}$after {*}$lines]
    tee -file $report -append [list puts [join $summary "\n"]]
}
