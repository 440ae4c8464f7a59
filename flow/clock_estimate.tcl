# CLOCK NETWORK ESTIMATE
# Counts the clock tree of a database and estimates its power before
# routing, so that each trial of the tree is judged against the release 1.0
# baseline at the tree stage and at global route. This is an estimate for
# trials, not a check: sign-off's power check judges the routed database.
#
#   ESTIMATE_ODB       the database (a tree-stage, global-route or final one)
#   ESTIMATE_REPORT    the report to write
#   ESTIMATE_WIRES     placement, global_route or a SPEF file
#   ESTIMATE_ACTIVITY  a workload activity file written by a sign-off run
#                      (build/signoff/NAME/activity/activity.tcl); the gated
#                      branches toggle only as often as their enables let
#                      them, so without the workload the clock power is
#                      not estimated and the script fails.
#
# Power is read at the typical corner, and arrivals at the slow corner.
source flow/common.tcl

foreach name {ESTIMATE_ODB ESTIMATE_REPORT ESTIMATE_WIRES ESTIMATE_ACTIVITY} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set database $::env(ESTIMATE_ODB)
set report $::env(ESTIMATE_REPORT)
set wires $::env(ESTIMATE_WIRES)
set activity $::env(ESTIMATE_ACTIVITY)
foreach file [list $database $activity] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

define_corners slow typ
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner typ $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# The typical corner takes the nominal wire values, the slow corner the
# flow's values scaled as in the flow's own stages.
set_parasitics
foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
} {
    set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.12}]
}
set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * 1.12}]
set_wire_rc -corner slow -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * 1.12}]
if {$wires eq "placement"} {
    estimate_parasitics -placement
} elseif {$wires eq "global_route"} {
    estimate_parasitics -global_routing
} elseif {[file exists $wires]} {
    read_spef $wires
} else {
    fail "ESTIMATE_WIRES is neither placement, global_route nor a SPEF file: $wires"
}

set lines {}
proc line {text} {
    global lines
    lappend lines $text
    puts $text
}

# TREE STRUCTURE
# Walk each clock from its port. A cell with an output on the tree is a tree
# cell: buffer, inverter, delay cell or clock gate. A tree cell whose output
# drives nothing is a dummy load. A buffer whose output drives only one or
# two tree cells is a repeater. Registers and macros are sinks, at the depth
# of tree cells above them.
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set cells_by_master [dict create]
set tree_insts [dict create]
set dummies 0
set repeaters 0
set depths [dict create]
set fanouts [dict create]
set nets 0
set seen [dict create]
foreach port {clk axil_clk} {
    set front [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $front] > 0} {
        lassign [lindex $front 0] net depth
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        incr nets
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set output [output_iterm $inst]
            set master [[$inst getMaster] getName]
            set tree_cell [expr {$output ne "" && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] \
                || [string match sg13g2_dlygate* $master] || [string match *lgcp* $master])}]
            if {$tree_cell && [[$iterm getMTerm] getName] ne "GATE"} {
                dict incr cells_by_master $master
                if {![string match *lgcp* $master]} {
                    dict set tree_insts [$inst getName] 1
                }
                set out_net [$output getNet]
                set out_loads 0
                set tree_loads 0
                if {$out_net ne "NULL"} {
                    foreach load [$out_net getITerms] {
                        if {[$load isInputSignal]} {
                            incr out_loads
                        }
                    }
                }
                if {$out_loads == 0} {
                    incr dummies
                    continue
                }
                dict incr fanouts $out_loads
                if {[string match sg13g2_buf_* $master] && $out_loads <= 2} {
                    incr repeaters
                }
                lappend front [list $out_net [expr {$depth + 1}]]
            } elseif {!$tree_cell} {
                dict lappend depths $port $depth
            }
        }
    }
}
# WORKLOAD ACTIVITY
# The file sets the activity of every pin and port that the workload
# simulation saw on the netlist that it simulated. Names of tree buffers
# and delay cells recur from one tree to another for other cells (a delay
# cell that stood in front of a gate in release 1.0 has the name of one
# behind a gate now), so their pins take no activity from the file: the
# timer propagates it through them from the clock and the gates, whose
# enables and outputs the file gives.
set text [read [set channel [open $activity]]]
close $channel
array set workload {}
foreach {-> name values} [regexp -all -inline -line {^set "::so::activity\((.+)\)" \{([^\}]*)\}$} $text] {
    set workload([string map {\\ {}} $name]) $values
}
if {[array size workload] == 0} {
    fail "$activity sets no activity"
}
set applied 0
foreach pin [get_pins -hierarchical *] {
    set full [get_full_name $pin]
    if {[dict exists $tree_insts [string range $full 0 [expr {[string last / $full] - 1}]]]} {
        continue
    }
    set name [string map {\\ {} / .} $full]
    if {[info exists workload($name)]} {
        sta::set_power_pin_activity $pin {*}$workload($name)
        incr applied
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists workload($name)]} {
        sta::set_power_input_port_activity $port {*}$workload($name)
        incr applied
    }
}
puts "workload activity set on $applied pins and ports, tree cells left to propagation"

set total_cells [tcl::mathop::+ {*}[dict values $cells_by_master]]
line [format "tree cells %d on %d clock nets: %s" $total_cells $nets \
    [join [lmap {master count} [lsort -stride 2 -index 0 $cells_by_master] {format "%s %d" $master $count}] ", "]]
line "dummy loads $dummies"
line "buffers driving one or two loads $repeaters"
line "fanout of tree cells: [join [lmap {fanout count} [lsort -stride 2 -integer -index 0 $fanouts] {format "%d:%d" $fanout $count}] " "]"
dict for {port values} $depths {
    set histogram [dict create]
    foreach value $values {
        dict incr histogram $value
    }
    line [format "%s sinks %d by depth: %s" $port [llength $values] \
        [join [lmap {depth count} [lsort -stride 2 -integer -index 0 $histogram] {format "%d:%d" $depth $count}] " "]]
}

# CLOCK NET CAPACITANCE
# Wire and pin capacitance of every clock net at the typical corner.
set wire_total 0.0
set pin_total 0.0
foreach name [dict keys $seen] {
    if {[catch {tee -quiet -variable text [list report_net -scene typ -digits 5 $name]} message]} {
        fail "report_net failed on clock net $name: $message"
    }
    if {![regexp -line {^\s*Pin capacitance:\s*([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text -> pin_low pin_high]
        || ![regexp -line {^\s*Wire capacitance:\s*([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text -> wire_low wire_high]} {
        fail "no capacitance read for clock net $name"
    }
    set pin_total [expr {$pin_total + ($pin_high ne "" ? $pin_high : $pin_low)}]
    set wire_total [expr {$wire_total + ($wire_high ne "" ? $wire_high : $wire_low)}]
}
line [format "clock net capacitance: wire %.2f pF, pins %.2f pF" $wire_total $pin_total]

# POWER
tee -quiet -variable text {report_power -scene typ -digits 5}
puts $text
foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        fail "no $group row in the power report"
    }
    line [format "power %-13s %7.2f mW (internal %.2f, switching %.2f)" $group [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
}

# ARRIVALS AT THE SLOW CORNER
foreach clock {clk axil_clk} {
    set values {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[regexp {/[AB]_CLK$} [get_full_name $pin]]
            || [lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend values $arrival
        }
    }
    set values [lsort -real $values]
    line [format "%s slow arrivals at %d register clock pins: min %.3f mean %.3f max %.3f ns" $clock [llength $values] \
        [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# LEVEL BY LEVEL
# The clock path to the latest register of each clock, from the register
# back to the port: each tree cell with its fanout, the wire and pin load
# of the net that it drives, and the slow-corner arrival at its output.
proc net_load {name} {
    tee -quiet -variable text [list report_net -scene slow -digits 5 $name]
    set number {[0-9.]+(?:[eE][+-]?[0-9]+)?}
    if {![regexp -line "^\\s*Wire capacitance:\\s*($number)" $text -> wire]
        || ![regexp -line "^\\s*Pin capacitance:\\s*($number)(?:-($number))?" $text -> low high]} {
        fail "no load read for clock net $name"
    }
    return [list [expr {$wire * 1000}] [expr {($high ne "" ? $high : $low) * 1000}]]
}
foreach clock {clk axil_clk} {
    set latest ""
    set latest_arrival -1e9
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < 1e6 && $arrival > $latest_arrival} {
            set latest $pin
            set latest_arrival $arrival
        }
    }
    line [format "%s latest register %s at %.3f ns, slow corner, from the register up:" $clock [get_full_name $latest] $latest_arrival]
    set pin $latest
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        lassign [net_load [get_full_name $net]] wire pins
        line [format "  %-40s %-16s fanout %d, wire %6.1f fF, pins %5.1f fF, output at %.3f ns" [get_full_name $cell] \
            [get_property $cell ref_name] $fanout $wire $pins [get_property $driver arrival_max_rise]]
        set next [get_pins -quiet [get_full_name $cell]/A]
        if {[llength $next] == 0} {
            set next [get_pins -quiet [get_full_name $cell]/CLK]
        }
        if {[llength $next] == 0} {
            break
        }
        set pin $next
    }
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "clock network estimate of $database, wires from $wires, activity from $activity"
puts $channel [join $lines "\n"]
close $channel
