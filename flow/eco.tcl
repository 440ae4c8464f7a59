source flow/common.tcl
source flow/timing.tcl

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
# Nets that the repair creates or changes lose their extracted values and are
# estimated from placement, since with no estimate at all they would count
# as wires without load.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_route.$corner.spef
}
report_corner_slack $report "routed and extracted, before the ECO"

# CELLS AND PINS BEFORE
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

set cells_before [cell_states]
set pins_before [net_pins]

# REPAIR ON EXTRACTED WIRES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

# LEGALIZATION
# Only new and resized cells move, so that the routes of their neighbours
# stay valid.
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
check_placement -verbose

# WIRES TO REDO
# A net is routed again when its pins changed or one of its cells is new,
# resized or moved.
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
tee -file $report -append [list puts "ECO: [llength $changed_cells] new or resized cells, [dict size $dirty] nets to route again, $destroyed wires removed"]

global_connect
check_supply 0
global_route -end_incremental -congestion_report_file $out/reports/6_eco_congestion.rpt

# DETAILED ROUTE
set drc_file $out/reports/6_eco_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
set antennas [check_antennas -report_file $out/reports/6_eco_antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= 5} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    global_connect
    detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
    set antennas [check_antennas -report_file $out/reports/6_eco_antenna.rpt]
}
set channel [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
tee -file $report -append [list puts "router DRC violations $violations, antenna violations $antennas"]
if {![design_is_routed]} {
    fail "the design has unrouted nets"
}
write_checkpoint 6_eco

# EXTRACTED TIMING
extract_corners $out/6_eco
report_corner_slack $report "after the ECO, extracted"
report_routed_timing $report
