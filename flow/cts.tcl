source flow/common.tcl
source flow/timing.tcl

read_libraries
read_db $out/4_place.odb
set_dont_use $dont_use_cells
read_constraints $func_sdc
set_corner_parasitics

set report $out/reports/5_cts.rpt
file mkdir [file dirname $report]
file delete $report

# CLOCK GATE CLONES
# The lane gate's 1,557 registers span the array band, and its tree came
# out 0.7 ns later than every other branch, the camera unit's 872 registers
# 0.3 ns later. A gate is cloned so that no copy drives more than 400
# registers or spans more than 600 um, and each copy takes the registers of
# its own stretch, sorted by x, so every gated tree stays as short as the
# register tree. The clones share the gate's inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set gate_inst [sta::sta_to_db_inst $gate]
    set output_net [[$gate_inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[$iterm getInst] ne $gate_inst} {
                lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
            }
        }
    }
    set sinks [lsort -integer -index 0 $sinks]
    set span [expr {([lindex $sinks end 0] - [lindex $sinks 0 0]) / double($dbu)}]
    set pieces [expr {max(int(ceil($span / 600.0)), int(ceil([llength $sinks] / 400.0)))}]
    if {$pieces < 2} {
        continue
    }
    set size [expr {int(ceil([llength $sinks] / double($pieces)))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set members [lrange $sinks [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
        set name "[$gate_inst getName]_clone$piece"
        set clone [odb::dbInst_create $block [$gate_inst getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate_inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set x_total 0
        set y_total 0
        foreach member $members {
            set iterm [lindex $member 1]
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr x_total $x
            incr y_total $y
        }
        $clone setLocation [expr {$x_total / [llength $members]}] [expr {$y_total / [llength $members]}]
        $clone setPlacementStatus PLACED
        puts [format "%s drives %d of %d registers of %s (span %.0f um)" $name [llength $members] [llength $sinks] [$gate_inst getName] $span]
    }
    set x_total 0
    set y_total 0
    foreach member [lrange $sinks 0 [expr {$size - 1}]] {
        lassign [[[lindex $member 1] getInst] getLocation] x y
        incr x_total $x
        incr y_total $y
    }
    $gate_inst setLocation [expr {$x_total / $size}] [expr {$y_total / $size}]
}
global_connect
detailed_placement

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock nets too, so leaves are
# clustered by eight at most and the trunk is buffered every 200 um.
# Clusters keep out of the macro strips, so that no leaf net crosses one.
# The builder inserts no delay buffers, since its balancing chained
# sg13g2_buf_16 cells at the root of the register branch. The branches are
# balanced below, one delay cell at the root of each early branch.
repair_clock_inverters
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -obstruction_aware \
    -delay_buffer_derate 0 \
    -apply_ndr none \
    -repair_clock_nets

# CLOCK FANOUT
# The tree builder can give a small gated tree a root that drives 16
# branches. Such a net is split between buffers of eight loads each, so that
# every branch below it keeps the same depth. The buffers get plain names,
# since a name made from a gated net's dotted name is read back from SPEF as
# a hierarchical path, which left six clock nets without parasitics.
set split_index 0
foreach net [get_nets -quiet clknet_*] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= 8} {
        continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        insert_buffer -buffer_cell [get_property $driver ref_name] -net $net \
            -load_pins [lrange $loads $first [expr {$first + 7}]] \
            -buffer_name clock_split$split_index -net_name clock_split_net$split_index
        incr split_index
    }
}
detailed_placement

write_checkpoint 5_1_tree

source flow/clock_balance.tcl

# TIMING REPAIR
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
remove_buffer_chains
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence unbuffer,sizeup,swap,clone,split
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supply 0

# REPORTS
estimate_parasitics -placement
report_corner_slack $report "after repair"
tee -file $report -append {report_clock_skew -setup -digits 3}
tee -file $report -append {report_clock_skew -hold -digits 3}
tee -file $report -append {report_clock_latency -digits 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3}
tee -file $report -append {report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 3}
tee -file $report -append {report_design_area}

write_checkpoint 5_cts
