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

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock nets too, so leaves are
# clustered by eight at most and the trunk is buffered every 100 um.
repair_clock_inverters
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -apply_ndr none \
    -repair_clock_nets

# CLOCK FANOUT
# The tree builder can give a small gated tree a root that drives 16
# branches. Such a net is split between buffers of eight loads each, so that
# every branch below it keeps the same depth.
foreach net [get_nets -quiet clknet_*] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= 8} {
        continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set index 0
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        insert_buffer -buffer_cell [get_property $driver ref_name] -net $net \
            -load_pins [lrange $loads $first [expr {$first + 7}]] \
            -buffer_name [get_full_name $net]_split$index
        incr index
    }
}
detailed_placement

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# the SDC measures once the tree is built.
set ::clock_tree_built 1
read_constraints $func_sdc

# Shift paths along the chains need hold repair as well, so the scan
# controls stay free here as in placement.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# MACRO CLOCKS
# The tree builder delays the SRAM clock pins to the registers' latency, but
# an SRAM input needs 0.4 to 0.7 ns of hold, so nearly every address, data
# and mask pin got two delay cells. The builder's delay buffers in front of
# the SRAMs are removed instead until each SRAM is clocked about 1 ns ahead
# of the registers, which also gives the read paths that time.
proc register_mean_arrival {clock} {
    global macro_masters
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[lsearch -exact $macro_masters [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc delay_buffers_before {pin} {
    set buffers {}
    set current $pin
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction == output"]
        if {[llength $driver] == 0} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {[string match delaybuf_* [get_full_name $cell]]} {
            lappend buffers [get_full_name $cell]
        }
        set current [get_pins -quiet [get_full_name $cell]/A]
        if {[llength $current] == 0} {
            break
        }
    }
    return $buffers
}

set names {}
foreach master $macro_masters {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -quiet [list [get_full_name $cell]/A_CLK [get_full_name $cell]/B_CLK]] {
            lappend names [get_full_name $pin]
        }
    }
}
set macro_clock_pins [get_pins [lsort -unique $names]]
set macro_target [expr {[register_mean_arrival clk] - 1.0}]
for {set round 0} {$round < 4} {incr round} {
    set removed {}
    foreach pin $macro_clock_pins {
        set excess [expr {[get_property $pin arrival_max_rise] - $macro_target}]
        set count [expr {int($excess / 0.1)}]
        foreach buffer [delay_buffers_before $pin] {
            if {$count <= 0} {
                break
            }
            if {[lsearch -exact $removed $buffer] < 0} {
                lappend removed $buffer
            }
            incr count -1
        }
    }
    if {[llength $removed] == 0} {
        break
    }
    remove_buffers {*}[get_cells $removed]
    estimate_parasitics -placement
}
set register_mean [register_mean_arrival clk]
foreach pin $macro_clock_pins {
    puts [format "%s at %.3f ns, registers' mean %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise] $register_mean]
}

# CLOCK BALANCE
# The axil_clk tree has 226 sinks against 7,399 for clk, so it came out
# 1.4 ns shorter at the slow corner, which the paths between the two clocks
# pay in setup one way and in hold the other. Delay cells at the axil_clk
# port bring its mean arrival up to that of clk.
set port_box [[[ord::get_db_block] findBTerm axil_clk] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yCenter] / double($dbu) + 10.0}]]
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
for {set index 0} {$index < 12} {incr index} {
    set difference [expr {[register_mean_arrival clk] - [register_mean_arrival axil_clk]}]
    if {$difference < 0.1} {
        break
    }
    insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets axil_clk] -location $location \
        -buffer_name axil_clk_delay$index -net_name axil_clk_delayed$index
    set delay_cell [get_cells -of_objects [get_pins -of_objects [get_nets axil_clk] -filter "direction == input"]]
    foreach cell $delay_cells {
        replace_cell $delay_cell $cell
        estimate_parasitics -placement
        set remaining [expr {[register_mean_arrival clk] - [register_mean_arrival axil_clk]}]
        if {$remaining > -0.05} {
            break
        }
    }
    puts [format "clk minus axil_clk mean arrival %.3f ns, %.3f ns with %s added as %s" $difference $remaining $cell [get_full_name $delay_cell]]
}
puts [format "clk minus axil_clk mean arrival %.3f ns after %d delay cells" [expr {[register_mean_arrival clk] - [register_mean_arrival axil_clk]}] $index]
detailed_placement
estimate_parasitics -placement
report_corner_slack $report "after the tree, before repair"

# TIMING REPAIR
repair_design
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
