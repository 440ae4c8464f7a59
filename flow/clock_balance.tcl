# CONSTRAINTS ON THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# the SDC measures once the tree is built.
set ::clock_tree_built 1
read_constraints $func_sdc

# Shift paths along the chains need hold repair as well, so the scan
# controls stay free here as in placement.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# DELAY CHAINS
# Even without delay buffers the builder strings sg13g2_buf_16 cells at the
# root of the register tree to match the gated branches, 0.9 ns in all.
# They are removed, and each branch is balanced below with one delay cell.
set chain {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend chain [$inst getName]
    }
}
puts "removing [llength $chain] delay buffers of the tree builder"
if {[llength $chain] > 0} {
    remove_buffers {*}$chain
}
estimate_parasitics -placement

# ROOT BUFFER AT THE PIN
# The builder puts its root buffers at the centre of their sinks, so the
# port net ran half the die from the south pin (180 fF, 0.57 ns of slew). A
# single root buffer is moved beside the pin. Where the port feeds the
# macro and register trees apart, a new root buffer beside the pin drives
# both.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk axil_clk} {
    set loads [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
    set box [[$block findBTerm $port] getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu) + 5.0}]
    if {[llength $loads] == 1} {
        set root [sta::sta_to_db_inst [get_cells -of_objects $loads]]
        $root setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        puts "root buffer [$root getName] of $port moved beside its pin"
    } else {
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $port] -location [list $x $y] \
            -buffer_name ${port}_root -net_name ${port}_root_net
        puts "root buffer ${port}_root inserted beside the pin of $port for [llength $loads] branches"
    }
}
detailed_placement
estimate_parasitics -placement
# ROOT TRUNKS
# From the south pins the root nets run 700 to 1,900 um to the first
# buffers of their trees. Unbuffered, such a net was estimated at 0.7 ns
# from placement and came out at 0.19 ns once routed on the upper layers,
# which left axil_clk 0.6 ns early after routing although it had been
# balanced. Each root net gets a buffer at the centre of its loads and a
# chain of repeaters every 300 um back to the root buffer, so that no
# clock net is long enough for the estimate to be far from its route.
proc inst_xy {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
# Repeaters go in front of the given input pin every 300 um, on the way
# to the point given, until the last is within 400 um of it.
proc repeat_back {pin_name x0 y0 prefix} {
    set previous [get_pins $pin_name]
    lassign [inst_xy [sta::sta_to_db_inst [get_cells -of_objects $previous]]] x y
    set count 0
    while {abs($x - $x0) + abs($y - $y0) > 400} {
        set step 300.0
        set dy [expr {min($step, abs($y0 - $y))}]
        set y [expr {$y + ($y0 > $y ? $dy : -$dy)}]
        set step [expr {$step - $dy}]
        set dx [expr {min($step, abs($x0 - $x))}]
        set x [expr {$x + ($x0 > $x ? $dx : -$dx)}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $previous] -load_pins $previous -location [list $x $y] \
            -buffer_name $prefix -net_name ${prefix}_net
        set previous [get_pins [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $previous] -filter "direction == output"]]]/A]
        incr count
    }
    return $count
}
set tree_top [dict create]
proc trunk_root_net {port} {
    set block [ord::get_db_block]
    set root [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set net [[$root findITerm X] getNet]
    set loads {}
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
            lassign [inst_xy [$iterm getInst]] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
    }
    set centre [list [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]]
    lassign [inst_xy $root] x0 y0
    set distance [expr {abs([lindex $centre 0] - $x0) + abs([lindex $centre 1] - $y0)}]
    if {$distance < 400} {
        dict set ::tree_top $port $root
        puts [format "%s: root net of %s reaches its loads' centre in %.0f um, no trunk" $port [$root getName] $distance]
        return
    }
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins -location $centre \
        -buffer_name ${port}_trunk0 -net_name ${port}_trunk_net0
    set top [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]]
    dict set ::tree_top $port $top
    set count [expr {1 + [repeat_back [$top getName]/A $x0 $y0 ${port}_repeater]}]
    puts [format "%s: trunk of %d buffers over %.0f um from %s to its %d loads" $port $count $distance [$root getName] [llength $loads]]
}
foreach port {clk axil_clk} {
    trunk_root_net $port
}
detailed_placement
estimate_parasitics -placement

# BRANCHES
# A branch is the part of a tree that feeds one group of sinks: the
# registers behind one clock gate, the ungated registers of a clock, or its
# SRAM clock pins. The builder hangs the SRAMs on a short macro tree of
# their own, and the gates among the ungated registers on its register tree.
set macro_clock_pins {}
foreach master $macro_masters {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -quiet [list [get_full_name $cell]/A_CLK [get_full_name $cell]/B_CLK]] {
            lappend macro_clock_pins [get_full_name $pin]
        }
    }
}

# SRAM BRANCH
# The builder hangs the SRAMs beside the clock gates, whose own trees give
# them only about 0.7 ns of advance, and taps higher up that tree slowed
# every gate below them: on run I's tree the gates then came 0.1 to 0.45 ns
# late. The SRAM clock pins therefore leave the tree for a short branch of
# their own from its top: one buffer for each group of pins within 600 um
# of each other (a macro of strip 0 with the one above it in strip 1, and
# each score macro), fed by repeaters every 300 um from the trunk's centre
# buffer, which then drives eight loads at most. Buffers of the tree that
# are left without a load go.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [dict get $tree_top clk]
set top_net [[$top findITerm X] getNet]
lassign [inst_xy $top] top_x top_y
set entries {}
foreach name $macro_clock_pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set box [$iterm getBBox]
    lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm]
}
set clusters {}
foreach entry [lsort -real -index 0 $entries] {
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i 0] cx cy
        if {[llength [lindex $clusters $i]] < 8 && abs([lindex $entry 0] - $cx) + abs([lindex $entry 1] - $cy) <= 600} {
            lset clusters $i [concat [lindex $clusters $i] [list $entry]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend clusters [list $entry]
    }
}
set old_nets [dict create]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    set cx [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 0}]] / [llength $cluster]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / [llength $cluster] - 10.0}]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock$index]
    set net [odb::dbNet_create $block sram_clock_net$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $top_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach entry $cluster {
        set iterm [lindex $entry 2]
        dict set old_nets [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $net
    }
    global_connect
    estimate_parasitics -placement
    set repeaters [repeat_back sram_clock$index/A $top_x $top_y sram_clock_repeater]
    puts [format "SRAM branch %d: %d pins near (%.0f, %.0f) um, %d repeaters from %s" $index [llength $cluster] $cx $cy $repeaters [$top getName]]
}
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend pending [$input getName]
    }
}
puts "SRAM branches: [llength $clusters] buffers, $removed tree buffers left without a load removed"
set top_loads [llength [lsearch -all -exact [lmap iterm [$top_net getITerms] {$iterm getIoType}] INPUT]]
if {$top_loads > 8} {
    fail "[$top getName] drives $top_loads loads with the SRAM branches, more than the fanout limit of 8"
}
detailed_placement
estimate_parasitics -placement

# LEVELS
source flow/clock_rebuild.tcl
write_checkpoint 5_1_levels
if {[info exists ::env(TREE_ONLY)] && $::env(TREE_ONLY) eq "levels"} {
    exit
}

proc driver_cell {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 0} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

proc sink_group {pin clock} {
    global macro_clock_pins
    if {[lsearch -exact $macro_clock_pins [get_full_name $pin]] >= 0} {
        return macros
    }
    set current $pin
    while {1} {
        set cell [driver_cell $current]
        if {$cell eq ""} {
            return ungated
        }
        if {[string match *lgcp* [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
        set current [get_pins -quiet [get_full_name $cell]/A]
        if {[llength $current] == 0} {
            return ungated
        }
    }
}

proc clock_groups {clock} {
    global macro_clock_pins
    set groups [dict create]
    set names [concat [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {get_full_name $pin}] $macro_clock_pins]
    foreach name [lsort -unique $names] {
        set pin [get_pins $name]
        if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] < 0} {
            continue
        }
        dict lappend groups [sink_group $pin $clock] $name
    }
    return $groups
}

proc group_mean {pins} {
    set total 0.0
    foreach name $pins {
        set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Delay cells go in front of the given pins until the group that they
# lead to ends within 50 ps of its target. Each cell is the slowest of the
# list that does not overshoot, and one that would leave the group further
# from its target than without it is taken out again. Each inserted cell
# is timed on a new estimate, since nets that were joined by odb read
# without wires until then: run I's trials overshot by up to 0.25 ns.
# A swapped cell leaves the estimate of its input net stale until the next
# estimate, and the tree net then reads without its wire, so the whole
# group read early and the swaps chose too slow a cell: in run K the step's
# estimate read up to 0.155 ns above the target that a swap had met, and on
# the first trial of release 1.1's tree a gate's registers ended 0.24 ns
# late. The group's mean is therefore read once, on a new estimate, with
# the first cell in place, and each other cell's mean is predicted from it
# by the difference of the cells' own delays from input to output, which
# the stale wire upstream shifts alike.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set delay_index 0

proc cell_delay {cell} {
    set input [get_pins [get_full_name $cell]/A]
    set output [get_pins [get_full_name $cell]/X]
    return [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
}

proc delay_pins {label pins group target} {
    global delay_cells delay_index
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set step 0} {$step < 4} {incr step} {
        set before [group_mean $group]
        if {$target - $before <= 0.05} {
            break
        }
        set first [get_pins [lindex $pins 0]]
        set net [get_nets -of_objects $first]
        # The cell stands at the pin: the origin of an SRAM lies 300 to
        # 440 um from its clock pin, and a small cell there drove that wire.
        set box [[sta::sta_to_db_pin $first] getBBox]
        insert_buffer -buffer_cell [lindex $delay_cells 0] -net $net -load_pins [get_pins $pins] \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -buffer_name clock_delay$delay_index -net_name clock_delay_net$delay_index
        incr delay_index
        estimate_parasitics -placement
        set cell [driver_cell $first]
        set first_mean [group_mean $group]
        set first_delay [cell_delay $cell]
        foreach master $delay_cells {
            replace_cell $cell $master
            set predicted [expr {$first_mean - $first_delay + [cell_delay $cell]}]
            if {$target - $predicted > -0.05} {
                break
            }
        }
        estimate_parasitics -placement
        set after [group_mean $group]
        # A cell whose input hangs on a long net reads a sharper slew on the
        # stale estimate, and its prediction came 60 ps short in trial 6; a
        # cell that overshoots on the new estimate gives way to the next
        # faster one while that lands nearer the target.
        set index [lsearch -exact $delay_cells $master]
        while {$after - $target > 0.05 && $index < [llength $delay_cells] - 1} {
            set faster [lindex $delay_cells [expr {$index + 1}]]
            replace_cell $cell $faster
            estimate_parasitics -placement
            set trial [group_mean $group]
            if {abs($trial - $target) >= abs($after - $target)} {
                replace_cell $cell $master
                estimate_parasitics -placement
                break
            }
            set master $faster
            set after $trial
            incr index
        }
        if {$after - $target > $target - $before} {
            puts [format "%s: no cell fits, mean stays %.3f ns, target %.3f ns" $label $before $target]
            if {[llength [get_cells -quiet [get_full_name $cell]]] != 1} {
                fail "delay cell [get_full_name $cell] not found for removal"
            }
            remove_buffers [get_full_name $cell]
            estimate_parasitics -placement
            break
        }
        puts [format "%s: %s in front of %d pins, mean %.3f ns (predicted %.3f), target %.3f ns" $label $master [llength $pins] $after $predicted $target]
    }
}

proc register_mean_arrival {clock} {
    set pins {}
    dict for {group members} [clock_groups $clock] {
        if {$group ne "macros"} {
            lappend pins {*}$members
        }
    }
    return [group_mean $pins]
}

# REGISTER BRANCHES
# The ungated registers sit on leaves all over the register tree, which has
# no branch root of their own, so they set the target. A gate whose
# registers arrive earlier takes a delay cell behind its output, and one
# that arrives later is reported. The delay cell went in front of the
# gate's clock pin until release 1.1; since the levels were rebuilt a gate
# hangs on a net of the upper levels, up to 1.4 mm long, and in trial 3 the
# small input of a delay cell there took an antenna diode, five on one
# net, which broke the fanout limit of eight. Behind the gate the delay
# cell drives the gate's one top buffer beside it, and it toggles only
# while the gate is open.
set groups [clock_groups clk]
dict for {group pins} $groups {
    if {$group ne "macros"} {
        puts [format "clk %s: %d sinks, mean %.3f ns before balancing" $group [llength $pins] [group_mean $pins]]
    }
}
set target [group_mean [dict get $groups ungated]]

# UNGATED BRANCHES
# The ungated registers are balanced by their levels alone, and in trial 5
# of release 1.1 their arrivals spread over 0.45 ns at the slow corner on
# the placed database, against the bound of 0.5 ns: branches under long
# nets of the upper levels came late, those under short ones early. A
# buffer of the second level whose registers arrive more than 0.1 ns before
# the ungated registers' mean takes a delay cell in front of it, chosen as
# a gate's is, so the early end of the spread moves up to the mean.
proc registers_below {cell} {
    set result {}
    set front [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set load [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_(buf|dlygate)} [get_property $load ref_name]]} {
                lappend front [get_nets -of_objects [get_pins -of_objects $load -filter "direction == output"]]
            } else {
                lappend result [get_full_name $pin]
            }
        }
    }
    return $result
}
set ungated_pins [dict create]
foreach pin [dict get $groups ungated] {
    dict set ungated_pins $pin 1
}
set lifted 0
foreach cell [get_cells -quiet ctree_clk_h2_*] {
    set members {}
    foreach pin [registers_below $cell] {
        if {[dict exists $ungated_pins $pin]} {
            lappend members $pin
        }
    }
    if {[llength $members] == 0 || $target - [group_mean $members] <= 0.1} {
        continue
    }
    delay_pins "clk ungated [get_full_name $cell]" [list [get_full_name $cell]/A] $members $target
    incr lifted
}
estimate_parasitics -placement
set target [group_mean [dict get $groups ungated]]
puts [format "clk ungated: %d second-level branches lifted, mean %.3f ns" $lifted $target]

# A gate hangs on a leaf of the macro tree, so its registers come after
# the ungated ones by the gate and its own tree. A gate that is later by
# more than 50 ps may take its clock from a buffer higher up the tree, one
# with room for one more load under the fanout limit of eight, below the
# trunk. Each such buffer is tried on the placement estimate, since the
# wire to a buffer further up can cost more than the levels that it saves.
# The gate keeps the tap that leaves its registers within 30 ps below and
# 50 ps above the target, else the latest tap that leaves them early, since
# the delay cells below can bring an early group to the target but nothing
# mends a late one, else the earliest tap.
proc retap_pin {pin_name group target} {
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    set original [$iterm getNet]
    set candidates [list $original]
    set current $pin
    while {[llength $candidates] < 6} {
        set cell [driver_cell $current]
        if {$cell eq "" || ![string match sg13g2_buf_* [get_property $cell ref_name]]} {
            break
        }
        set input [get_pins [get_full_name $cell]/A]
        set driver [driver_cell $input]
        if {$driver eq "" || [regexp {_trunk|_root} [get_full_name $driver]]} {
            break
        }
        set loads [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"]
        if {[llength $loads] < 8} {
            lappend candidates [sta::sta_to_db_net [get_nets -of_objects $input]]
        }
        set current $input
    }
    set results {}
    foreach net $candidates {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
            estimate_parasitics -placement
        }
        lappend results [list [group_mean $group] $net]
    }
    set best ""
    foreach entry [lsort -real -index 0 $results] {
        set offset [expr {[lindex $entry 0] - $target}]
        if {$offset >= -0.03 && $offset <= 0.05 && ($best eq "" || abs($offset) < abs([lindex $best 0] - $target))} {
            set best $entry
        }
    }
    if {$best eq ""} {
        foreach entry [lsort -real -index 0 $results] {
            if {[lindex $entry 0] < $target} {
                set best $entry
            }
        }
    }
    if {$best eq ""} {
        set best [lindex [lsort -real -index 0 $results] 0]
    }
    set net [lindex $best 1]
    if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
    }
    estimate_parasitics -placement
    puts [format "%s: clock from %s of %d taps tried, group at %.3f ns (%s), target %.3f ns" $pin_name [$net getName] \
        [llength $candidates] [lindex $best 0] [join [lmap entry $results {format %.3f [lindex $entry 0]}] " "] $target]
}

dict for {group pins} $groups {
    if {$group ne "macros" && $group ne "ungated"} {
        if {[group_mean $pins] - $target > 0.05} {
            retap_pin $group/CLK $pins $target
        }
    }
}
estimate_parasitics -placement
dict for {group pins} $groups {
    if {$group ne "macros" && $group ne "ungated"} {
        set gate_loads [get_pins -of_objects [get_nets -of_objects [get_pins $group/GCLK]] -filter "direction == input"]
        delay_pins "clk $group" [lmap pin $gate_loads {get_full_name $pin}] $pins $target
    }
}
detailed_placement
estimate_parasitics -placement
dict for {group pins} [clock_groups clk] {
    if {$group ne "macros"} {
        set mean [group_mean $pins]
        puts [format "clk %s: %d sinks, mean %.3f ns after balancing%s" $group [llength $pins] $mean \
            [expr {$mean - $target > 0.1 ? ", later than the registers" : ""}]]
    }
}

# SRAM ADVANCE
# SRAM inputs need 0.85 to 1.08 ns of hold at the slow corner, and the
# read paths are the tightest in the block, so the SRAMs are clocked 1.0 ns
# ahead of the registers' mean. Their branch above reaches them earlier than
# that, and each SRAM clock pin gets its own delay cell to its target.
set macro_target [expr {[register_mean_arrival clk] - 1.0}]
foreach pin $macro_clock_pins {
    delay_pins "clk $pin" [list $pin] [list $pin] $macro_target
}
detailed_placement
estimate_parasitics -placement
set register_mean [register_mean_arrival clk]
foreach pin $macro_clock_pins {
    puts [format "%s at %.3f ns, registers' mean %.3f ns" $pin [get_property [get_pins $pin] arrival_max_rise] $register_mean]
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

