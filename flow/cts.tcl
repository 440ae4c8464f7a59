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
# register tree. Registers north and south of strip 1 go to different
# copies, since a tree across the strip detours round its macros: in run H
# a lane gate copy's tree crossed it four times. The clones share the
# gate's inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip1_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_store1[./]} [$inst getName]]} {
        lappend strip1_y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    }
}
if {[llength $strip1_y] != 4} {
    fail "expected the four macros of strip 1, found [llength $strip1_y]"
}
set strip1_middle [expr {([tcl::mathfunc::min {*}$strip1_y] + [tcl::mathfunc::max {*}$strip1_y]) / 2}]

# Pieces of one side: at most 400 registers and 600 um each, by x.
proc side_pieces {sinks dbu} {
    set sinks [lsort -integer -index 0 $sinks]
    set span [expr {([lindex $sinks end 0] - [lindex $sinks 0 0]) / double($dbu)}]
    set count [expr {max(1, int(ceil($span / 600.0)), int(ceil([llength $sinks] / 400.0)))}]
    set size [expr {int(ceil([llength $sinks] / double($count)))}]
    set pieces {}
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
        lappend pieces [lrange $sinks $first [expr {$first + $size - 1}]]
    }
    return $pieces
}

proc piece_centre {piece} {
    set x_total 0
    set y_total 0
    foreach member $piece {
        lassign [[[lindex $member 1] getInst] getLocation] x y
        incr x_total $x
        incr y_total $y
    }
    return [list [expr {$x_total / [llength $piece]}] [expr {$y_total / [llength $piece]}]]
}

foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set gate_inst [sta::sta_to_db_inst $gate]
    set output_net [[$gate_inst findITerm GCLK] getNet]
    set sides [dict create south {} north {}]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[$iterm getInst] ne $gate_inst} {
                lassign [[$iterm getInst] getLocation] x y
                dict lappend sides [expr {$y > $strip1_middle ? "north" : "south"}] [list $x $iterm]
            }
        }
    }
    set pieces {}
    set order {south north}
    if {[llength [dict get $sides north]] > [llength [dict get $sides south]]} {
        set order {north south}
    }
    foreach side $order {
        if {[llength [dict get $sides $side]] > 0} {
            lappend pieces {*}[side_pieces [dict get $sides $side] $dbu]
        }
    }
    if {[llength $pieces] < 2} {
        continue
    }
    for {set piece 1} {$piece < [llength $pieces]} {incr piece} {
        set members [lindex $pieces $piece]
        set name "[$gate_inst getName]_clone$piece"
        set clone [odb::dbInst_create $block [$gate_inst getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate_inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach member $members {
            set iterm [lindex $member 1]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[piece_centre $members]
        $clone setPlacementStatus PLACED
        puts [format "%s drives %d registers of %s" $name [llength $members] [$gate_inst getName]]
    }
    $gate_inst setLocation {*}[piece_centre [lindex $pieces 0]]
    puts [format "%s keeps %d registers in %d pieces" [$gate_inst getName] [llength [lindex $pieces 0]] [llength $pieces]]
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
    -dont_use_dummy_load \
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

# GATES AT THEIR TREES
# The tree builder puts a gated tree's root at the centre of its registers,
# where the gate may not stand: in run H a gate's output ran 180 um to its
# root at 0.75 ns of slew, since sg13g2_slgcp_1 is the only gate cell. Each
# gate moves beside the loads of its output, and its input, driven by a
# tree buffer, takes the longer wire.
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set gate_inst [sta::sta_to_db_inst $gate]
    set loads {}
    foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate_inst} {
            lappend loads [list 0 $iterm]
        }
    }
    if {[llength $loads] == 0} {
        fail "clock gate [$gate_inst getName] drives nothing"
    }
    lassign [piece_centre $loads] x y
    lassign [$gate_inst getLocation] gate_x gate_y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > 20.0} {
        $gate_inst setLocation $x $y
        puts [format "%s moved %.0f um to the %d loads of its output" [$gate_inst getName] $distance [llength $loads]]
    }
}
detailed_placement

write_checkpoint 5_1_tree

source flow/clock_balance.tcl
write_checkpoint 5_2_balanced

# A trial of the tree stops here, before timing repair.
if {[info exists ::env(TREE_ONLY)] && $::env(TREE_ONLY)} {
    exit
}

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
