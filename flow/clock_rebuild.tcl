# CLOCK TREE REBUILT BY LEVELS (release 1.1)
# The tree builder's register tree is binary: each branching point is a
# buffer of fanout two, with repeaters between, so in release 1.0 the
# ungated registers sat twelve sized levels below the trunk and 1,697
# sg13g2_buf_16 cells drove about 4.6 sinks each, with 445 dummy loads
# for balance. Here the builder's leaf clusters are kept (eight registers
# at most, out of the strips), and every buffer between a tree's top and
# its leaves is removed with the dummy loads. The levels above the leaves
# are then built again, eight loads to a buffer, by splitting the loads of
# each level along the longer side of their extent. A unit joins the level
# of its own height: a leaf buffer at 1, a register hung on an inner buffer
# at 0, and a clock gate at the height of the tree that it drives plus one,
# so every register of a clock lies the same number of cells below the
# trunk, whether gated or not. Each buffer is then sized to its load,
# leaves first. The clock gates' own trees are rebuilt the same way, each
# gate driving the single top buffer of its tree.
#
# Sourced by flow/clock_balance.tcl once the trunks and the SRAM branch
# are built; tree_top names each clock's top buffer.

set rebuild_block [ord::get_db_block]
set rebuild_dbu [$rebuild_block getDbUnitsPerMicron]
set rebuild_index 0
set rebuild_leaves {}

# Macro outlines, widened by 6 um, that no new buffer may stand in.
set rebuild_keepouts {}
foreach inst [$rebuild_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {6 * $rebuild_dbu}]
        lappend rebuild_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set rebuild_core [$rebuild_block getCoreArea]

# The nearest point to (x, y) outside every keep-out and inside the core.
proc rebuild_free_point {x y} {
    global rebuild_keepouts rebuild_core
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $rebuild_keepouts {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set options [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
                set inside [list]
                foreach option $options {
                    lassign $option distance px py
                    if {$px >= [$rebuild_core xMin] && $px <= [$rebuild_core xMax] && $py >= [$rebuild_core yMin] && $py <= [$rebuild_core yMax]} {
                        lappend inside $option
                    }
                }
                lassign [lindex [lsort -real -index 0 $inside] 0] distance x y
                set moved 1
            }
        }
        if {!$moved} {
            break
        }
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

proc rebuild_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc rebuild_is_gate {inst} {
    return [string match *lgcp* [[$inst getMaster] getName]]
}
proc rebuild_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc rebuild_loads {net} {
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}
proc rebuild_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc rebuild_iterm_point {iterm} {
    return [rebuild_centre [$iterm getInst]]
}

# A cell in the tree with no load is a dummy load. Removing one can leave
# its driver without a load, which then goes too.
proc rebuild_remove_dummies {net} {
    set removed 0
    foreach iterm [rebuild_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            continue
        }
        set output [rebuild_output $inst]
        if {$output eq ""} {
            continue
        }
        set out_net [$output getNet]
        if {[llength [rebuild_loads $out_net]] == 0} {
            odb::dbInst_destroy $inst
            if {$out_net ne "NULL"} {
                odb::dbNet_destroy $out_net
            }
            incr removed
        } else {
            incr removed [rebuild_remove_dummies $out_net]
        }
    }
    return $removed
}

# Units below a net: leaf buffers (every load a register or macro),
# registers and gates hung on inner buffers, and the inner buffers, which
# go. Protected cells (the SRAM branch, trunks) stay where they hang.
proc rebuild_collect {net protect units_var inner_var} {
    upvar $units_var units $inner_var inner
    foreach iterm [rebuild_loads $net] {
        set inst [$iterm getInst]
        if {[regexp $protect [$inst getName]]} {
            continue
        }
        if {[rebuild_is_gate $inst]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend units [list gate $iterm]
            }
            continue
        }
        if {![rebuild_is_buffer $inst]} {
            lappend units [list sink $iterm]
            continue
        }
        set out_net [[rebuild_output $inst] getNet]
        set leaf 1
        foreach load [rebuild_loads $out_net] {
            set load_inst [$load getInst]
            if {[rebuild_is_buffer $load_inst] || [rebuild_is_gate $load_inst]} {
                set leaf 0
            }
        }
        if {$leaf} {
            lappend units [list leaf $iterm]
            lappend ::rebuild_leaves $inst
        } else {
            lappend inner $inst
            rebuild_collect $out_net $protect units inner
        }
    }
}

# Split points into groups of eight at most, along the longer side of
# their extent, so that each group is as compact as the count allows.
proc rebuild_partition {points {size 8} {span 0}} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && ($span == 0 || $count == 1 || $width + $height <= $span)} {
        return [list $points]
    }
    set groups [expr {max(2, int(ceil($count / double($size))))}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first_groups [expr {$groups / 2}]
    set first [expr {int(round($count * double($first_groups) / $groups))}]
    return [concat [rebuild_partition [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
        [rebuild_partition [lrange $sorted $first end] $size $span]]
}

# Build the levels above the units until at most `slots` nodes remain,
# all of the same height, and hang those on the net given. A node is
# {x y height iterm}; iterm is the input pin that the level above drives.
# Below height 2 a group keeps to one side of strip 1.
proc rebuild_levels {nodes top_net slots prefix} {
    global rebuild_block rebuild_index strip1_middle
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set height 0
    set created {}
    if {[llength $nodes] == 0} {
        fail "$prefix: no loads to build a tree for"
    }
    while {1} {
        set here [lsearch -all -inline -index 2 -integer $nodes $height]
        set above [lsearch -all -inline -index 2 -integer -not $nodes $height]
        set higher 0
        foreach node $above {
            if {[lindex $node 2] > $height} {
                set higher 1
            }
        }
        if {[llength $here] == 0} {
            incr height
            continue
        }
        if {!$higher && [llength $here] <= min($slots, 7)} {
            foreach node $here {
                [lindex $node 3] connect $top_net
            }
            return $created
        }
        set sides [list $here]
        if {$height < 2} {
            set south {}
            set north {}
            foreach node $here {
                if {[lindex $node 1] > $strip1_middle} {
                    lappend north $node
                } else {
                    lappend south $node
                }
            }
            set sides [list $south $north]
        }
        set next $above
        foreach side $sides {
            if {[llength $side] == 0} {
                continue
            }
            # A net above the leaves' parents runs up to 1.4 mm, and the
            # antenna repair put a diode on such nets in trial 3 (one on a
            # net of eight loads, which broke the fanout limit). Those
            # levels take seven loads, leaving room for one diode.
            # Registers left at height 0 lie apart (a leaf of six of them
            # carried 341 fF in trial 4), so their groups also span at most
            # 120 um, half-perimeter, like a leaf cluster of the builder.
            set span [expr {$height == 0 ? 120 * $::rebuild_dbu : 0}]
            foreach group [rebuild_partition $side [expr {$height >= 2 ? 7 : 8}] $span] {
                set x 0
                set y 0
                foreach node $group {
                    incr x [lindex $node 0]
                    incr y [lindex $node 1]
                }
                lassign [rebuild_free_point [expr {$x / double([llength $group])}] [expr {$y / double([llength $group])}]] x y
                set name "${prefix}_h[expr {$height + 1}]_$rebuild_index"
                incr rebuild_index
                set buffer [odb::dbInst_create $rebuild_block $master $name]
                set net [odb::dbNet_create $rebuild_block "${name}_net"]
                $net setSigType CLOCK
                [$buffer findITerm X] connect $net
                foreach node $group {
                    set iterm [lindex $node 3]
                    if {[$iterm getNet] ne "NULL"} {
                        $iterm disconnect
                    }
                    $iterm connect $net
                }
                $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
                $buffer setPlacementStatus PLACED
                lappend created $buffer
                lappend next [list $x $y [expr {$height + 1}] [$buffer findITerm A]]
            }
        }
        set nodes $next
        incr height
    }
}

# The height of a unit: a sink is 0, a leaf buffer 1, a gate one more than
# the top of its own tree.
set gate_heights [dict create]
proc rebuild_node {unit} {
    global gate_heights
    lassign $unit kind iterm
    lassign [rebuild_iterm_point $iterm] x y
    switch $kind {
        sink {set height 0}
        leaf {set height 1}
        gate {set height [dict get $gate_heights [[$iterm getInst] getName]]}
    }
    return [list $x $y $height $iterm]
}

proc rebuild_tree {driver protect slots prefix} {
    set top_net [$driver getNet]
    set removed [rebuild_remove_dummies $top_net]
    set units {}
    set inner {}
    rebuild_collect $top_net $protect units inner
    # Inner buffers go through the resizer, which keeps its estimate of the
    # merged nets; nets destroyed by odb left the estimate without wires.
    # Names hold escaped brackets, which get_cells reads as a pattern, and
    # an unmatched name would make remove_buffers strip every buffer, so
    # each cell is found by its exact name.
    if {[llength $inner] > 0} {
        set cells {}
        foreach inst $inner {
            set cell [sta::find_instance [$inst getName]]
            if {$cell eq "NULL" || $cell eq ""} {
                fail "$prefix: inner buffer [$inst getName] not found by name"
            }
            lappend cells $cell
        }
        remove_buffers {*}$cells
    }
    set top_net [$driver getNet]
    foreach unit $units {
        [lindex $unit 1] disconnect
    }
    # A register that hung on an inner buffer joins the nearest leaf within
    # 60 um that has room: grouped among themselves, such registers made
    # leaf nets of up to 346 fF across a unit in trial 3.
    set leaves {}
    foreach unit $units {
        if {[lindex $unit 0] eq "leaf"} {
            lappend leaves [[lindex $unit 1] getInst]
        }
    }
    set kept {}
    set joined 0
    foreach unit $units {
        if {[lindex $unit 0] ne "sink"} {
            lappend kept $unit
            continue
        }
        lassign [rebuild_iterm_point [lindex $unit 1]] x y
        set best ""
        set best_distance [expr {60 * $::rebuild_dbu}]
        foreach leaf $leaves {
            lassign [rebuild_centre $leaf] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance <= $best_distance && [llength [rebuild_loads [[rebuild_output $leaf] getNet]]] < 8} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend kept $unit
        } else {
            [lindex $unit 1] connect [[rebuild_output $best] getNet]
            incr joined
        }
    }
    set units $kept
    set nodes [lmap unit $units {rebuild_node $unit}]
    set created [rebuild_levels $nodes $top_net $slots $prefix]
    set heights [lsort -integer -unique [lmap node $nodes {lindex $node 2}]]
    puts [format "%s: %d dummy loads and %d inner buffers removed, %d registers joined to leaves, %d units of heights %s, %d buffers built" \
        $prefix $removed [llength $inner] $joined [llength $units] [join $heights ,] [llength $created]]
    return $created
}

# GATED TREES
# Each gate's tree is rebuilt to a single top buffer, and the gate moves
# beside it.
set rebuilt_buffers {}
set gate_number 0
foreach gate_inst [$rebuild_block getInsts] {
    if {![rebuild_is_gate $gate_inst]} {
        continue
    }
    set created [rebuild_tree [$gate_inst findITerm GCLK] {^$} 1 ctree_g$gate_number]
    set gclk [[$gate_inst findITerm GCLK] getNet]
    lappend rebuilt_buffers {*}$created
    set loads [rebuild_loads $gclk]
    # Height of the gate: one more than its tree's top.
    set top_height 0
    foreach load $loads {
        set inst [$load getInst]
        if {[regexp {_h([0-9]+)_[0-9]+$} [$inst getName] -> h]} {
            set top_height [expr {max($top_height, $h)}]
        } elseif {[rebuild_is_buffer $inst]} {
            set top_height [expr {max($top_height, 1)}]
        }
    }
    dict set gate_heights [$gate_inst getName] [expr {$top_height + 1}]
    if {[llength $loads] == 1} {
        lassign [rebuild_centre [[lindex $loads 0] getInst]] x y
        $gate_inst setLocation [expr {$x + 3 * $rebuild_dbu}] $y
    }
    incr gate_number
}

# REGISTER TREES
# The top buffer of each clock keeps any SRAM branch that no hub takes
# over, and the register tree takes the slots left under the fanout limit.
foreach port {clk axil_clk} {
    set top [dict get $tree_top $port]
    set top_net [[$top findITerm X] getNet]
    set kept 0
    foreach iterm [rebuild_loads $top_net] {
        if {[regexp {^sram_clock} [[$iterm getInst] getName]]} {
            incr kept
        }
    }
    # With the SRAM branch on six of the top's eight loads, the register
    # tree had to narrow to two nodes, a level more than its loads need.
    # The SRAM branch therefore leaves the top for a hub buffer beside it,
    # on the top's input net, so that the SRAM pins do not pay the top's
    # own delay (about 0.2 ns at the slow corner): the farthest pins, which
    # have no delay cell of their own, need it to reach their lead.
    if {$kept > 1} {
        set top_input [[$top findITerm A] getNet]
        if {$top_input eq "NULL"} {
            fail "[$top getName] has no input net for the SRAM hub"
        }
        set hub_net [odb::dbNet_create $rebuild_block sram_clock_hub_net]
        $hub_net setSigType CLOCK
        set hub [odb::dbInst_create $rebuild_block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_hub]
        [$hub findITerm X] connect $hub_net
        foreach iterm [rebuild_loads $top_net] {
            if {[regexp {^sram_clock} [[$iterm getInst] getName]]} {
                $iterm disconnect
                $iterm connect $hub_net
            }
        }
        [$hub findITerm A] connect $top_input
        lassign [rebuild_centre $top] x y
        lassign [rebuild_free_point $x [expr {$y + 10 * $rebuild_dbu}]] x y
        $hub setLocation $x $y
        $hub setPlacementStatus PLACED
        puts "$port: the SRAM branch's $kept loads of [$top getName] moved to sram_clock_hub, beside it on [$top_input getName]"
        set kept 0
    }
    set created [rebuild_tree [$top findITerm X] {^sram_clock} [expr {8 - $kept}] ctree_$port]
    lappend rebuilt_buffers {*}$created
}

# SIZES
# Each buffer, leaves first, takes the smallest of sg13g2_buf_2 (up to
# 70 fF of load), sg13g2_buf_4 (150 fF), sg13g2_buf_8 (300 fF) and
# sg13g2_buf_16 that drives its load, read from the placement estimate.
# At the typical corner sg13g2_buf_2 drives 70 fF with about 150 ps of
# slew, the sign-off limit at register clock pins, and each larger cell
# drives twice the load of the one before it in the same time.
global_connect
detailed_placement
estimate_parasitics -placement
proc rebuild_load_ff {buffer} {
    set net [[$buffer findITerm X] getNet]
    tee -quiet -variable text [list report_net -digits 5 [$net getName]]
    if {![regexp -line {^\s*Total capacitance:\s*([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text -> low high]} {
        fail "no load read for clock buffer [$buffer getName]"
    }
    return [expr {($high ne "" ? $high : $low) * 1000.0}]
}
set leaves [lsort -unique $rebuild_leaves]
# The estimate must see the new nets' wires: a rebuilt net whose loads
# spread over more than 50 um must read some wire.
foreach buffer $rebuilt_buffers {
    set net [[$buffer findITerm X] getNet]
    set xs {}
    foreach iterm [rebuild_loads $net] {
        lappend xs [lindex [rebuild_centre [$iterm getInst]] 0]
    }
    if {[llength $xs] > 1 && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) > 50 * $rebuild_dbu} {
        tee -quiet -variable text [list report_net -digits 5 [$net getName]]
        if {![regexp -line {^\s*Wire capacitance:\s*([0-9.]+)} $text -> wire] || $wire <= 0} {
            fail "the estimate gives rebuilt clock net [$net getName] no wire"
        }
        break
    }
}
# A resized cell leaves the estimate of its nets stale until the next
# estimate, so each level is read in full, then sized, then estimated
# again before the level above it.
set levels [dict create]
foreach buffer $leaves {
    dict lappend levels 1 $buffer
}
foreach buffer $rebuilt_buffers {
    regexp {_h([0-9]+)_[0-9]+$} [$buffer getName] -> height
    dict lappend levels $height $buffer
}
set sized [dict create]
foreach height [lsort -integer [dict keys $levels]] {
    set choices {}
    foreach buffer [dict get $levels $height] {
        set load [rebuild_load_ff $buffer]
        if {$load <= 70} {
            set master sg13g2_buf_2
        } elseif {$load <= 150} {
            set master sg13g2_buf_4
        } elseif {$load <= 300} {
            set master sg13g2_buf_8
        } else {
            set master sg13g2_buf_16
        }
        lappend choices $buffer $master
        dict incr sized $master
    }
    foreach {buffer master} $choices {
        if {[[$buffer getMaster] getName] ne $master} {
            replace_cell [sta::find_instance [$buffer getName]] $master
        }
    }
    estimate_parasitics -placement
}
puts "clock buffers sized: [join [lmap {master count} $sized {format "%s %d" $master $count}] ", "]"
detailed_placement
estimate_parasitics -placement
