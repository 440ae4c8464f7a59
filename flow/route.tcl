source flow/common.tcl
source flow/timing.tcl

read_libraries
read_db $out/5_cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_corner_parasitics

set report $out/reports/6_route.rpt
file mkdir [file dirname $report]
file delete $report

# MACRO DIODES
# The SRAM clock pins get theirs here, after the clock tree. Only the new
# diodes move, so that the tree keeps its placement.
set diodes [legalize_macro_diodes 1]
check_placement -verbose
tee -file $report -append [list puts "$diodes diodes placed beside SRAM pins"]
check_macro_diodes $report 1

# GLOBAL ROUTE
# Strip 1 blocks Metal2 to Metal4 across the die, so every net between the
# array band and the north band takes one of its four channels. With 0.65 of
# Metal2 and 0.5 of Metal3 held back, as is usual on this kit, the channels
# overflowed and nets ran over the macros. Metal2 and Metal3 keep a reserve
# of 0.2 for pin access, the upper layers 0.05.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set congestion_file $out/reports/6_congestion.rpt
tee -variable route_log [list global_route -congestion_iterations 50 -congestion_report_file $congestion_file -allow_congestion -verbose]

# CONGESTION MAP
save_image -resolution 2 -display_option {{Heat Maps/Routing Congestion} true} $out/reports/6_congestion.png

if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log total overflow]} {
    fail "no congestion total in the global route log"
}
tee -file $report -append [list puts "global route: $total"]
if {$overflow > 0} {
    write_checkpoint 6_1_grt_failed
    fail "global route overflows by $overflow, see $congestion_file"
}

# REPAIR ON ROUTED WIRES
# Nets that a repair creates or moves are estimated from placement until
# they are routed again, and those that cross strip 1 then detour through a
# channel. A second round repairs them on their routes.
estimate_parasitics -global_routing
report_corner_slack $report "after global route, before repair"
foreach round {1 2} {
    global_route -start_incremental
    repair_design -cap_margin 10 -slew_margin 10
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    remove_buffer_chains
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence unbuffer,sizeup,swap,clone,split
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
    detailed_placement
    legalize_macro_diodes 1
    global_route -end_incremental -congestion_report_file $out/reports/6_congestion_repair.rpt
    estimate_parasitics -global_routing
    report_corner_slack $report "after global route and repair round $round"
}

# Detailed routing starts only when setup is within 1.0 ns at global route.
# Repair is far cheaper here than on detailed routes, but nets of the camera
# unit that cross strip 1 stay about 0.65 ns short after two rounds, and the
# ECO stage repairs what is left on the extracted routes.
set setup_slack [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
if {$setup_slack < -1.0} {
    write_checkpoint 6_1_grt_failed
    fail [format "setup slack %.3f ns at global route" $setup_slack]
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_supply 0
write_checkpoint 6_1_grt

# A trial stops here, at global route, before detailed routing.
if {[info exists ::env(GRT_ONLY)] && $::env(GRT_ONLY)} {
    exit
}

# DETAILED ROUTE
set drc_file $out/reports/6_route_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1

# Long Metal2 and Metal3 runs along the strips break the rule again once
# they are routed in detail. Each round of diodes reroutes only the nets it
# touched, and on detailed routes the repair takes a single iteration.
set antennas [route_antennas $drc_file $out/reports/6_antenna.rpt $report "detailed route"]
set channel [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
tee -file $report -append [list puts "router DRC violations $violations, antenna violations $antennas"]
check_macro_diodes $report 1
if {![design_is_routed]} {
    fail "the design has unrouted nets"
}

# The extraction below drops the router's patches, so the database is
# written first.
write_checkpoint 6_route

# EXTRACTED TIMING
extract_corners $out/6_route
report_corner_slack $report "after detailed route, extracted"
report_routed_timing $report
