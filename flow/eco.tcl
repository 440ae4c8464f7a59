source flow/common.tcl
source flow/timing.tcl
source flow/clock_eco.tcl

read_libraries
read_db $out/6_route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_corner_parasitics

set report $out/reports/6_eco.rpt
file mkdir [file dirname $report]
file delete $report

# EXTRACTED PARASITICS
# The routed database's own extraction is read at each corner, which gives
# sign-off's slack. Nets that a repair creates or changes lose their
# extracted values and are estimated from placement, since with no
# estimate at all they would count as wires without load.
proc read_extracted {prefix} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $prefix.$corner.spef
    }
}

proc electrical_violations {} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all -line {\(VIOLATED\)} $text]
}

proc timing_clean {} {
    foreach {corner side} {slow max slow min fast min} {
        if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
            return 0
        }
    }
    return 1
}

read_extracted $out/6_route
report_corner_slack $report "routed and extracted, before the ECO"
tee -file $report -append [list puts "electrical violations before the ECO: [electrical_violations]"]

# CELLS AND PINS
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# DETOURED NETS
# repair_design judges a net by its Steiner estimate, so a net whose route
# detours round a macro strip reads clean to it. In run G one xnor2_1 drove
# a flop 440 um north across strip 1 over 214 fF of routed wire, at 2.73 ns
# of slew against 2.507 ns, and three rounds left it so. A net whose
# extracted slew or capacitance still breaks a limit after repair_design
# gets a buffer beside its driver that takes all its loads.
proc buffer_detoured_nets {round} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        dict set nets [get_full_name $net] 1
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach name [dict keys $nets] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
        insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name eco_detour${round}_ -net_name eco_detour_net${round}_
        incr count
        puts "round $round: buffer after [get_full_name $driver] on $name"
    }
    return $count
}

# ECO ROUND
# Repair on the extracted wires, then legalize and route again only what
# changed. The antenna diodes of the last round count as load in the next
# one, so a round follows while the extracted result still breaks a limit.
# The capacitance and slew margins of 10 % cover the difference between a
# changed net's estimate and its route.
proc eco_round {round} {
    global out report
    set cells_before [cell_states]
    set pins_before [net_pins]

    global_route -start_incremental

    # The clock delay cells are sized once, on the routed database's own
    # extraction, so that this round legalizes and routes them with its
    # repairs.
    if {$round == 1} {
        balance_routed_clocks $report $out/6_route
    }

    repair_design -cap_margin 10 -slew_margin 10
    set detoured [buffer_detoured_nets $round]
    tee -file $report -append [list puts "round $round: $detoured buffers on nets whose extracted wires still break a limit"]
    repair_timing -setup -setup_margin 0.03 -repair_tns 100
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
    report_corner_slack $report "round $round after repair, estimated before routing"

    # LEGALIZATION
    # Only new and resized cells move, so that the routes of their
    # neighbours stay valid.
    set changed_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed_cells $inst
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    set diodes [legalize_macro_diodes 1]
    check_placement -verbose
    tee -file $report -append [list puts "round $round: $diodes diodes placed beside SRAM pins"]

    # WIRES TO REDO
    # A net is routed again when its pins changed or one of its cells is
    # new, resized or moved.
    set cells_after [cell_states]
    set pins_after [net_pins]
    set dirty [dict create]
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set dirty $name 1
        }
    }
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set dirty [$net getName] 1
                }
            }
        }
    }
    set destroyed 0
    foreach name [dict keys $dirty] {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    tee -file $report -append [list puts "round $round: [llength $changed_cells] new or resized cells, [dict size $dirty] nets to route again, $destroyed wires removed"]

    global_connect
    check_supply 0
    global_route -end_incremental -congestion_report_file $out/reports/6_eco_congestion.rpt

    # DETAILED ROUTE
    set drc_file $out/reports/6_eco_drc.rpt
    detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
    set antennas [route_antennas $drc_file $out/reports/6_eco_antenna.rpt $report "round $round"]
    set channel [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    tee -file $report -append [list puts "round $round: router DRC violations $violations, antenna violations $antennas"]
    if {![design_is_routed]} {
        fail "the design has unrouted nets"
    }

    # The extraction drops the router's patches, so the database is
    # written first.
    write_checkpoint 6_eco
    extract_corners $out/6_eco
    report_corner_slack $report "round $round after routing, extracted"
}

eco_round 1
for {set round 2} {$round <= 3} {incr round} {
    set electrical [electrical_violations]
    tee -file $report -append [list puts "electrical violations after round [expr {$round - 1}]: $electrical"]
    if {$electrical == 0 && [timing_clean]} {
        break
    }
    read_extracted $out/6_eco
    eco_round $round
}

if {[check_macro_diodes $report 1] > 0} {
    fail "SRAM pins without a diode beside them"
}

# CLOCK FIGURES AFTER ROUTING
# The balance reads the clock before a round routes its changes. The same
# figures on the last round's extraction show what the new wires gave.
tee -file $report -append [list puts "clock figures on the last round's extraction\n[join [routed_clock_figures [routed_clock_sinks]] \n]"]
# The same extraction read as the clock check reads it, for the SRAM leads.
set routed_changed_nets [dict create]
set routed_spef_prefix $out/6_eco
sram_view 1
tee -file $report -append [list puts "SRAM leads on the last round's extraction as the clock check reads them: [sram_leads [routed_clock_sinks]]"]
sram_view 0
report_routed_timing $report

# ANTENNA MARGIN
# The diodes at pins near the antenna limit go in once the rounds are done
# and reported (ANTENNA REPAIR ON DETAILED ROUTES in flow/common.tcl). The
# routes of their nets can break the rule on other nets, and in run X's
# frozen build five rounds of the router's repair left one net over the
# limit. The result is therefore kept only when the router reads no
# antenna and no DRC violation; otherwise the last round's database, which
# is already written with its extraction, stands.
set drc_file $out/reports/6_eco_drc.rpt
set diodes_before [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
set antennas [route_antennas $drc_file $out/reports/6_eco_antenna.rpt $report "antenna margin" 2]
set diodes_after [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
set channel [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
tee -file $report -append [list puts "antenna margin: [expr {$diodes_after - $diodes_before}] diodes in all, router DRC violations $violations, antenna violations $antennas"]
if {$diodes_after == $diodes_before} {
    tee -file $report -append {puts "antenna margin: no diode added, the last round's database stands"}
} elseif {$antennas == 0 && $violations == 0 && [design_is_routed]} {
    write_checkpoint 6_eco
    extract_corners $out/6_eco
    report_corner_slack $report "after the antenna margin's routes, extracted"
} else {
    tee -file $report -append {puts "antenna margin dropped: its routes leave violations, the last round's database stands"}
}
