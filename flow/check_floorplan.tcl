read_db $::env(ODB)

# SETTINGS
# These are the frozen outline's. A revision with another outline gives its
# own in a file named by FLOORPLAN_SETTINGS, with the notch as its inner
# corner in um in place of shares of the die.
set notch_share {0.30 0.35}
set notch_corner {}
set south_edge 0.0
set utilization_window {45.0 56.0}
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
    source $::env(FLOORPLAN_SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {item ok detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

proc overlaps {box lx ly ux uy} {
    return [expr {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]}]
}

# OUTLINE
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend vertices [list [$point getX] [$point getY]]
    lappend xs [$point getX]
    lappend ys [$point getY]
}
set vertices [lsort -unique $vertices]
set die_lx [tcl::mathfunc::min {*}$xs]
set die_ly [tcl::mathfunc::min {*}$ys]
set die_ux [tcl::mathfunc::max {*}$xs]
set die_uy [tcl::mathfunc::max {*}$ys]
set width [expr {$die_ux - $die_lx}]
set height [expr {$die_uy - $die_ly}]
set inner {}
foreach vertex $vertices {
    lassign $vertex x y
    if {$x != $die_lx && $x != $die_ux && $y != $die_ly && $y != $die_uy} {
        lappend inner $vertex
    }
}
set is_l [expr {[llength $vertices] == 6 && [llength $inner] == 1}]
verdict outline $is_l "die has [llength $vertices] vertices, [llength $inner] inner corner"
if {!$is_l} {
    puts "FAIL: the die is not an L, so the other items cannot be judged"
    exit 1
}
lassign [lindex $inner 0] notch_x notch_y
set north_east [expr {[lsearch -exact $vertices [list $notch_x $die_uy]] >= 0 && [lsearch -exact $vertices [list $die_ux $notch_y]] >= 0}]
if {$notch_corner ne ""} {
    lassign $notch_corner corner_x corner_y
    verdict notch [expr {$north_east && $notch_x == round($corner_x * $dbu) && $notch_y == round($corner_y * $dbu)}] \
        [format "north-east %s, inner corner at (%s, %s), expected (%.2f, %.2f)" \
            [expr {$north_east ? "yes" : "no"}] [um $notch_x] [um $notch_y] $corner_x $corner_y]
} else {
    # The notch must leave the neighbour's whole share free, and may exceed
    # it by at most one site in width and one row in height, as rounding
    # the share up to whole sites and rows does.
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    lassign $notch_share width_share height_share
    set share_width [expr {$width_share * $width}]
    set share_height [expr {$height_share * $height}]
    set notch_width [expr {$die_ux - $notch_x}]
    set notch_height [expr {$die_uy - $notch_y}]
    verdict notch [expr {$north_east && $notch_width >= $share_width && $notch_width <= $share_width + $site_width
            && $notch_height >= $share_height && $notch_height <= $share_height + $row_height}] \
        [format "north-east %s, %s x %s um from (%s, %s), share %.3f x %.3f um, allowed up to %.3f x %.3f um" \
            [expr {$north_east ? "yes" : "no"}] [um $notch_width] [um $notch_height] [um $notch_x] [um $notch_y] \
            [expr {$share_width / $dbu}] [expr {$share_height / $dbu}] \
            [expr {($share_width + $site_width) / $dbu}] [expr {($share_height + $row_height) / $dbu}]]
}
verdict south_edge [expr {$die_ly == round($south_edge * $dbu)}] \
    [format "die starts at y %s um, expected %.2f um" [um $die_ly] $south_edge]

# UTILIZATION
set l_area [expr {double($width) * $height - double($die_ux - $notch_x) * ($die_uy - $notch_y)}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
lassign $utilization_window lowest highest
verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%.1f %% of the L (%.3f mm2 of cells, %.3f mm2 of macros, L %.3f mm2), target %g to %g %%" \
        $utilization [expr {$cell_area / 1e6 / $dbu / $dbu}] [expr {$macro_area / 1e6 / $dbu / $dbu}] [expr {$l_area / 1e6 / $dbu / $dbu}] $lowest $highest]

# NOTCH
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $notch_x $notch_y $die_ux $die_uy]} {
        lappend intruders "cell [$inst getName]"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch_x $notch_y $die_ux $die_uy]} {
        lappend intruders "row [$row getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $notch_x $notch_y $die_ux $die_uy]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $notch_x $notch_y $die_ux $die_uy]} {
                lappend intruders "strap of [$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlaps [$wire getBBox] $notch_x $notch_y $die_ux $die_uy]} {
        set path_iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                if {[overlaps [$path_shape cget -shape] $notch_x $notch_y $die_ux $die_uy]} {
                    lappend intruders "wire of [$net getName]"
                }
            }
        }
    }
}
verdict notch_free [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] == 0 ? "no cell, row, pin, strap or wire" : [join [lrange [lsort -unique $intruders] 0 9] ", "]}]

# The polygon floorplan itself covers the notch with a placement blockage
# and an obstruction on every layer, which keeps the placer and the
# routers out.
set guarded_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $die_ux && [$box yMax] >= $die_uy} {
        lappend guarded_layers [[$box getTechLayer] getName]
    }
}
set guarded_placement 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $die_ux && [$box yMax] >= $die_uy && ![$blockage isSoft]} {
        set guarded_placement 1
    }
}
set unguarded {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {[lsearch -exact $guarded_layers $layer] < 0} {
        lappend unguarded $layer
    }
}
verdict notch_guard [expr {$guarded_placement && [llength $unguarded] == 0}] \
    [expr {$guarded_placement ? "placement blockage" : "no placement blockage"}][expr {[llength $unguarded] == 0 ? " and obstructions on Metal1 to TopMetal2" : ", no obstruction on [join $unguarded {, }]"}]

# MACROS
# Strip 0 faces its pins north, strip 1 and the score macros face theirs
# south. The kit's macros carry their pins on the bottom edge.
set keep_out [expr {20 * $dbu}]
set placement_rules {
    {^u_store0[./]u_(img[012]|tpl)[./]u_macro$} MX north
    {^u_store1[./]u_(img[012]|tpl)[./]u_macro$} R0 south
    {^u_score_(even|odd)[./]u_macro$} R0 south
}
set macro_names {}
foreach inst $macros {
    set name [$inst getName]
    lappend macro_names $name
    set box [$inst getBBox]
    set expected ""
    foreach {pattern orientation facing} $placement_rules {
        if {[regexp $pattern $name]} {
            set expected $orientation
            set expected_facing $facing
        }
    }
    set orient [$inst getOrient]
    set facing_ok 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {($expected_facing eq "north" && [$pin_box yMax] != [$box yMax]) || ($expected_facing ne "north" && [$pin_box yMin] != [$box yMin])} {
            set facing_ok 0
        }
    }
    verdict macro_orientation [expr {$expected ne "" && $orient eq $expected && $facing_ok}] \
        "$name is $orient, expected $expected with pins facing $expected_facing"

    set inside [expr {[$box xMin] >= $die_lx && [$box yMin] >= $die_ly && [$box xMax] <= $die_ux && [$box yMax] <= $die_uy
        && ![overlaps $box $notch_x $notch_y $die_ux $die_uy]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set status [$inst getPlacementStatus]
    verdict macro_placement [expr {$inside && $on_grid && $status in {FIRM LOCKED COVER}}] \
        "$name at ([um [$box xMin]], [um [$box yMin]]) [expr {$inside ? "inside the L" : "outside the L or in the notch"}], [expr {$on_grid ? "on" : "off"}] the manufacturing grid, $status"

    set crowding {}
    set lx [expr {[$box xMin] - $keep_out}]
    set ly [expr {[$box yMin] - $keep_out}]
    set ux [expr {[$box xMax] + $keep_out}]
    set uy [expr {[$box yMax] + $keep_out}]
    foreach other [$block getInsts] {
        if {$other ne $inst && [overlaps [$other getBBox] $lx $ly $ux $uy]} {
            if {[[$other getMaster] isBlock]} {
                if {[overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    lappend crowding "macro [$other getName]"
                }
            } else {
                lappend crowding "cell [$other getName]"
            }
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $lx $ly $ux $uy]} {
            lappend crowding "row [$row getName]"
        }
    }
    verdict macro_keep_out [expr {[llength $crowding] == 0}] \
        "$name: [expr {[llength $crowding] == 0 ? "nothing within 20 um" : [join [lrange $crowding 0 4] ", "]}]"
}
verdict macro_count [expr {[llength $macro_names] == 10}] "[llength $macro_names] macros"

# PIN SIDES
set strip0_boxes {}
foreach inst $macros {
    if {[regexp {^u_store0[./]} [$inst getName]]} {
        lappend strip0_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set strip0_boxes [lsort -integer -index 0 $strip0_boxes]
set gap_lx 0
set gap_ux 0
for {set i 1} {$i < [llength $strip0_boxes]} {incr i} {
    set lx [lindex $strip0_boxes [expr {$i - 1}] 1]
    set ux [lindex $strip0_boxes $i 0]
    if {$ux - $lx > $gap_ux - $gap_lx} {
        set gap_lx $lx
        set gap_ux $ux
    }
}
verdict south_gap [expr {$gap_ux - $gap_lx >= 100 * $dbu}] "strip 0 leaves [um [expr {$gap_ux - $gap_lx}]] um from [um $gap_lx] um"

proc pin_side {box} {
    global die_lx die_ly die_ux die_uy notch_x notch_y gap_lx gap_ux
    if {[$box xMin] == $die_lx} {
        return west
    } elseif {[$box yMax] == $die_uy && [$box xMax] <= $notch_x} {
        return north
    } elseif {[$box yMin] == $die_ly && [$box xMin] >= $gap_lx && [$box xMax] <= $gap_ux} {
        return south_gap
    } elseif {([$box xMax] == $notch_x && [$box yMin] >= $notch_y) || ([$box yMax] == $notch_y && [$box xMin] >= $notch_x)} {
        return notch
    }
    return elsewhere
}

set pin_groups {
    {^s_(cam|ren)_} west
    {^s_axil_} north
    {^m_res_} notch
    {^(clk|axil_clk|rst_n|axil_rst_n|scan_en|scan_mode|scan_in\[\d\]|scan_out\[\d\])$} south_gap
}
set misplaced {}
set counted [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side} $pin_groups {
        if {[regexp $pattern $name]} {
            set expected $side
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    foreach box $boxes {
        set side [pin_side $box]
        if {$side ne $expected} {
            lappend misplaced "$name on $side, expected [expr {$expected eq "" ? "a known group" : $expected}]"
        }
    }
    dict incr counted $expected
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] == 0 ? "[dict get $counted west] west, [dict get $counted north] north, [dict get $counted notch] on the notch, [dict get $counted south_gap] in the south gap" : [join [lrange $misplaced 0 9] ", "]}]

# LAYERS
set layer_levels [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_levels [$layer getName] [$layer getRoutingLevel]
    }
}
set top_signal [dict get $layer_levels Metal5]
set high_signal {}
set wrong_supply {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    lappend wrong_supply "pin [$bterm getName] on $layer"
                }
            } elseif {[dict get $layer_levels $layer] > $top_signal} {
                lappend high_signal "pin [$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer eq "TopMetal2"} {
                lappend wrong_supply "[$net getName] on TopMetal2"
            }
            if {[$net getSigType] ni {POWER GROUND} && [dict exists $layer_levels $layer] && [dict get $layer_levels $layer] > $top_signal} {
                lappend high_signal "special wire of [$net getName] on $layer"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set path_iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set layer [[$path_shape cget -layer] getName]
                if {[dict exists $layer_levels $layer] && [dict get $layer_levels $layer] > $top_signal} {
                    lappend high_signal "wire of [$net getName] on $layer"
                }
            }
        }
    }
}
verdict signal_layers [expr {[llength $high_signal] == 0}] \
    [expr {[llength $high_signal] == 0 ? "no signal pin or wire above Metal5" : [join [lrange [lsort -unique $high_signal] 0 9] ", "]}]
verdict supply_layers [expr {[llength $wrong_supply] == 0}] \
    [expr {[llength $wrong_supply] == 0 ? "supply pins on TopMetal1, nothing on TopMetal2" : [join [lrange [lsort -unique $wrong_supply] 0 9] ", "]}]

# The flow's own routing range must stay within the same layers.
set settings_file [open flow/common.tcl]
set settings [read $settings_file]
close $settings_file
set range_ok [regexp {set_routing_layers -signal Metal(\d)-Metal(\d) -clock Metal(\d)-Metal(\d)} $settings -> signal_bottom signal_top clock_bottom clock_top]
verdict routing_settings [expr {$range_ok && $signal_top <= 5 && $clock_top <= 5}] \
    [expr {$range_ok ? "signals Metal$signal_bottom to Metal$signal_top, clocks Metal$clock_bottom to Metal$clock_top" : "no set_routing_layers line in flow/common.tcl"}]

# SCAN CHAINS
# The chains are followed from each scan input through scan data pins and
# any repair buffers, and every flop's clock is followed from its port.
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $scan_masters $master] >= 0} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $master] || [string match sg13g2_sdf* $master]} {
        lappend plain_flops [$inst getName]
    }
}
verdict scan_flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] flops outside scan"

proc follow_buffers {net pin_name} {
    global scan_masters
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[lsearch -exact $scan_masters $master] >= 0 && [[$iterm getMTerm] getName] eq $pin_name} {
                lappend found [list pin $inst]
            } elseif {[string match sg13g2_buf_* $master] || ($pin_name eq "CLK" && [string match sg13g2_*gcp_* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
    }
    return $found
}

set domain [dict create]
foreach clock {clk axil_clk} {
    foreach reached [follow_buffers [[$block findBTerm $clock] getNet] CLK] {
        lassign $reached kind inst
        if {$kind eq "pin" && [lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
            dict set domain [$inst getName] $clock
        }
    }
}
verdict scan_clocks [expr {[dict size $domain] == [llength $scan_flops]}] \
    "[dict size $domain] of [llength $scan_flops] scan flops clocked from clk or axil_clk"

set enabled 0
foreach reached [follow_buffers [[$block findBTerm scan_en] getNet] SCE] {
    if {[lindex $reached 0] eq "pin"} {
        incr enabled
    }
}
verdict scan_enable [expr {$enabled == [llength $scan_flops]}] "scan_en reaches $enabled of [llength $scan_flops] scan enables"

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        verdict chain_$chain 0 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
        continue
    }
    set clocks [dict create]
    set length 0
    set net [$scan_in getNet]
    set ended ""
    while {$length <= [llength $scan_flops]} {
        set next {}
        foreach reached [follow_buffers $net SCD] {
            lassign $reached kind object
            if {$kind eq "pin" || [$object getName] eq [$scan_out getName]} {
                lappend next $reached
            }
        }
        if {[llength $next] != 1} {
            set ended "a branch or break after $length flops"
            break
        }
        lassign [lindex $next 0] kind next
        if {$kind eq "port"} {
            set ended ""
            break
        }
        incr length
        dict incr clocks [expr {[dict exists $domain [$next getName]] ? [dict get $domain [$next getName]] : "no clock"}]
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            set ended "an open Q after $length flops"
            break
        }
    }
    set expected_clock [expr {$chain == 7 ? "axil_clk" : "clk"}]
    set one_clock [expr {[dict keys $clocks] eq $expected_clock}]
    incr chained $length
    verdict chain_$chain [expr {$ended eq "" && $length > 0 && $one_clock}] \
        "$length flops on [join [dict keys $clocks] { and }], expected $expected_clock[expr {$ended eq "" ? "" : ", ends at $ended"}]"
}
verdict chain_cover [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops lie on a chain"

if {$failures > 0} {
    puts "FAIL: $failures floorplan item(s)"
    exit 1
}
puts "PASS: floorplan and scan checks"
