source flow/common.tcl
source flow/timing.tcl

# SIZING ECO
# The last stage before the final one, on the ECO's routed database and its
# own extraction. The ECO's rounds insert buffers, and a net that a round
# creates is estimated from placement until it is routed, so a round can
# end worse than it estimated. This stage only resizes cells on the
# failing paths: no net is created, so each net keeps its extracted wire,
# and the estimate is read with the extraction of every net. A database
# that is already clean is copied byte for byte, so that the stages after
# it see the same input.

read_libraries
read_db $out/6_eco.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_corner_parasitics

set report $out/reports/6_size.rpt
file mkdir [file dirname $report]
file delete $report

# A resized cell's nets lose their extracted values in the resizer, so the
# extraction is read again after each resize, which gives each net its
# routed wire with the new cells' pins.
proc read_extracted {prefix} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $prefix.$corner.spef
    }
}

proc timing_clean {} {
    foreach {corner side} {slow max slow min fast min} {
        if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
            return 0
        }
    }
    return 1
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# SIZING ROUND
# Setup repair by sizing alone, with a margin of 0.05 ns for the moves
# that legalization makes. Only resized cells move, and only their nets
# are routed again.
proc sizing_round {round prefix} {
    global out report
    set cells_before [cell_states]

    global_route -start_incremental
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
        -skip_size_down -skip_vt_swap -skip_crit_vt_swap
    read_extracted $prefix
    report_corner_slack $report "round $round after sizing, extracted wires"

    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            fail "sizing added cell $name"
        }
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    set dirty [dict create]
    dict for {name state} [cell_states] {
        if {[dict get $cells_before $name] ne $state} {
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
    set names [lmap inst $resized {format "%s %s" [$inst getName] [[$inst getMaster] getName]}]
    tee -file $report -append [list puts "round $round: [llength $resized] resized cells ([join $names {, }]), [dict size $dirty] nets to route again, $destroyed wires removed"]

    global_connect
    check_supply 0
    global_route -end_incremental -congestion_report_file $out/reports/6_size_congestion.rpt

    set drc_file $out/reports/6_size_drc.rpt
    detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
    set antennas [route_antennas $drc_file $out/reports/6_size_antenna.rpt $report "round $round"]
    set channel [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    tee -file $report -append [list puts "round $round: router DRC violations $violations, antenna violations $antennas"]
    if {![design_is_routed]} {
        fail "the design has unrouted nets"
    }

    write_checkpoint 6_size
    extract_corners $out/6_size
    report_corner_slack $report "round $round after routing, extracted"
}

read_extracted $out/6_eco
report_corner_slack $report "ECO result, extracted"
set prefix $out/6_eco
for {set round 1} {$round <= 2 && ![timing_clean]} {incr round} {
    sizing_round $round $prefix
    set prefix $out/6_size
    read_extracted $prefix
}
if {$round == 1} {
    tee -file $report -append {puts "no sizing: the ECO result meets setup and hold at both corners"}
    file copy -force $out/6_eco.odb $out/6_size.odb
    file mtime $out/6_size.odb [clock seconds]
}
report_routed_timing $report
