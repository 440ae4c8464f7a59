source flow/common.tcl

read_technology
read_libraries
read_verilog $out/1_synth.v
link_design aligner
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# MACROS BY ROLE
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_store([01])[./]u_(img[012]|tpl)[./]u_macro$} $name -> store memory]} {
        dict set macros strip$store $memory $inst
    } elseif {[regexp {^u_score_(even|odd)[./]u_macro$} $name -> parity]} {
        dict set macros score $parity $inst
    } else {
        fail "macro $name has no place in the floorplan"
    }
}
foreach {group count} {strip0 4 strip1 4 score 2} {
    if {![dict exists $macros $group] || [dict size [dict get $macros $group]] != $count} {
        fail "expected $count macros in $group"
    }
}

set macro_area 0.0
foreach group [dict keys $macros] {
    dict for {role inst} [dict get $macros $group] {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set store_master [[dict get $macros strip0 img0] getMaster]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set score_master [[dict get $macros score even] getMaster]
set score_width [expr {[$score_master getWidth] / double($dbu)}]
set score_height [expr {[$score_master getHeight] / double($dbu)}]

# CELL AREA FROM SYNTHESIS
# Yosys counts a macro in the chip area only when its Liberty gave an area.
set stat_file [open $out/1_synth.stat.txt]
set stat [read $stat_file]
close $stat_file
if {![regexp {Chip area for (?:top )?module '\\?aligner': ([0-9.eE+]+)} $stat -> chip_area]} {
    fail "no chip area in $out/1_synth.stat.txt"
}
set cell_area $chip_area
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![regexp "Area for cell type \\\\?[$master getName] is unknown" $stat]} {
        set cell_area [expr {$cell_area - [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# Scan insertion swaps every flop for its larger scan twin after this
# stage, so the outline is sized for the swapped cells.
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "cell area %.0f um2 from synthesis and %.0f um2 for scan, macro area %.0f um2" $cell_area $scan_growth $macro_area]
set cell_area [expr {$cell_area + $scan_growth}]

# OUTLINE
# The L is sized for 50 % utilization at an aspect of 2,720 to 1,400. The
# notch takes 0.3 W by 0.35 H, so the L is 0.895 of its bounding box.
set utilization 0.50
set aspect [expr {2720.0 / 1400.0}]
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {sqrt($l_area / (0.895 * $aspect))}]
set die_width [expr {$aspect * $die_height}]

set core_margin_x [expr {20 * $site_width}]
set core_margin_y [expr {3 * $row_height}]
set notch_clearance 60.0
set strip_gap 100.0
set pair_channel 60.0
set east_column 60.0
set macro_spacing [expr {10 * $site_width}]
set strip_width [expr {4 * $store_width + 2 * $pair_channel + $strip_gap}]
set min_width [expr {2 * $core_margin_x + $strip_width + $east_column}]
if {$die_width < $min_width} {
    puts [format "width %.1f um is below the %.1f um that the macro strips need, height follows" $die_width $min_width]
    set die_width $min_width
    set die_height [expr {$l_area / (0.895 * $die_width)}]
}
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

# The outline was frozen with the RTL, at the size that the rule above gave
# for that netlist. A later netlist that keeps every register is 0.7 % larger
# and would grow the die by a row, past the specification's limit on the
# bounding box, so the rule's figure is only reported.
puts [format "the sizing rule gives %.2f x %.2f um; the frozen outline is kept" $die_width $die_height]
set die_width 2685.12
set die_height 1300.32
# The notch is the stage-correction block's share, 0.30 of the width by
# 0.35 of the height, rounded up to whole sites and rows so that the L
# leaves the whole share free.
set notch_width [expr {int(ceil(0.30 * $die_width / $site_width - 1e-9)) * $site_width}]
set notch_height [expr {int(ceil(0.35 * $die_height / $row_height - 1e-9)) * $row_height}]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
puts [format "die %.2f x %.2f um, notch %.2f x %.2f um from (%.2f, %.2f)" \
    $die_width $die_height $notch_width $notch_height $notch_x $notch_y]

set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]

initialize_floorplan -site CoreSite -die_area $die_polygon -core_area $core_polygon

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO PLACEMENT
# Strip 0 lies on the south edge with its pins facing north, strip 1 hangs
# 60 um below the notch with its pins facing south, and both leave the same
# 100 um gap so that clock, scan and partial sums run straight north.
# Strip 1 blocks Metal1 to Metal4 between the array and the north band, so
# each pair is also split by a 60 um routing channel, and a column is left
# east of the strips. Without them, nets across strip 1 ran up to 500 um
# out of their way at global routing.
proc place_strip {strip_macros bottom orientation} {
    global core_left store_width pair_channel strip_gap site_width
    set x $core_left
    foreach role {img0 img1 img2 tpl} {
        set inst [dict get $strip_macros $role]
        place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
        set x [expr {$x + $store_width + ($role eq "img1" ? $strip_gap : $pair_channel)}]
        set x [expr {ceil($x / $site_width - 1e-9) * $site_width}]
    }
}

place_strip [dict get $macros strip0] $core_bottom MX
set strip1_bottom [expr {$core_bottom + [snap [expr {$notch_y - $notch_clearance - $store_height - $core_bottom}] $row_height]}]
place_strip [dict get $macros strip1] $strip1_bottom R0

set score_bottom [expr {$core_bottom + [snap [expr {$core_top - $score_height - $core_bottom}] $row_height]}]
set score_odd_left [snap [expr {$core_notch_x - $notch_clearance - $score_width}] $site_width]
set score_even_left [snap [expr {$score_odd_left - $macro_spacing - $score_width}] $site_width]
place_macro -macro_name [[dict get $macros score odd] getName] -location [list $score_odd_left $score_bottom] -orientation R0 -exact
place_macro -macro_name [[dict get $macros score even] getName] -location [list $score_even_left $score_bottom] -orientation R0 -exact

set strip0_top [expr {$core_bottom + $store_height}]
set array_band [expr {$strip1_bottom - $strip0_top}]
set north_band [expr {$score_bottom - $strip1_bottom - $store_height}]
puts [format "array band %.1f um, north band %.1f um" $array_band $north_band]
if {$array_band < 200.0 || $north_band < 200.0 || $score_even_left < $core_left + 100.0} {
    fail "the macro strips do not leave room for the logic bands"
}

# MACRO CHECKS
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ly [expr {[$box yMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    set uy [expr {[$box yMax] / double($dbu)}]
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    if {$lx < $core_left || $ly < $core_bottom || $ux > $core_right || $uy > $core_top} {
        fail "[$inst getName] leaves the core"
    }
    if {$ux > $core_notch_x && $uy > $core_notch_y} {
        fail "[$inst getName] enters the notch"
    }
    foreach other $macro_boxes {
        lassign $other other_name olx oly oux ouy
        if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
            fail "[$inst getName] overlaps $other_name"
        }
    }
    lappend macro_boxes [list [$inst getName] $lx $ly $ux $uy]
    $inst setPlacementStatus FIRM
    puts [format "%-28s %-4s (%8.2f, %8.2f) to (%8.2f, %8.2f)" [$inst getName] [$inst getOrient] $lx $ly $ux $uy]
}

# KEEP-OUTS
cut_rows -halo_width_x 20 -halo_width_y 20

# PINS
# Each group is spread from a start point along one edge, centred on the
# tracks of its layer.
set pin_length 1.0
set pin_width 0.24
set placed_pins {}

proc place_pin_row {names layer start_x start_y step_x step_y} {
    global pin_length pin_width placed_pins
    set x $start_x
    set y $start_y
    foreach name $names {
        if {$layer eq "Metal3"} {
            set size [list $pin_length $pin_width]
            set y [expr {round($y / 0.42) * 0.42}]
        } else {
            set size [list $pin_width $pin_length]
            set x [expr {round($x / 0.48) * 0.48}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        lappend placed_pins $name
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    set names [lsort -dictionary $names]
    if {$names eq ""} {
        fail "no port matches $pattern"
    }
    return $names
}

set stream_pins [concat [port_names s_cam_*] [port_names s_ren_*]]
set pitch 8.4
set start [expr {($strip0_top + $strip1_bottom) / 2.0 - $pitch * ([llength $stream_pins] - 1) / 2.0}]
place_pin_row $stream_pins Metal3 [expr {$pin_length / 2.0}] $start 0 $pitch

set axil_pins [port_names s_axil_*]
set span [expr {$score_even_left - 20.0 - ($core_left + 20.0)}]
set pitch [expr {max(0.96, floor($span / [llength $axil_pins] / 0.48) * 0.48)}]
place_pin_row $axil_pins Metal4 [expr {$core_left + 20.0}] [expr {$die_height - $pin_length / 2.0}] $pitch 0

# Half of the result pins go on the notch's west-facing edge and half on its
# south-facing edge, both starting at the inner corner.
set result_pins [port_names m_res_*]
set half [expr {([llength $result_pins] + 1) / 2}]
place_pin_row [lrange $result_pins 0 [expr {$half - 1}]] Metal3 \
    [expr {$notch_x - $pin_length / 2.0}] [expr {$notch_y + 10.0}] 0 4.2
place_pin_row [lrange $result_pins $half end] Metal4 \
    [expr {$notch_x + 10.0}] [expr {$notch_y - $pin_length / 2.0}] 3.84 0

set south_pins [concat [port_names scan_in*] scan_en scan_mode rst_n clk axil_clk axil_rst_n [port_names scan_out*]]
set gap_left [expr {[[[dict get $macros strip0 img1] getBBox] xMax] / double($dbu) + 25.0}]
set gap_right [expr {[[[dict get $macros strip0 img2] getBBox] xMin] / double($dbu) - 25.0}]
set pitch [expr {floor(($gap_right - $gap_left) / ([llength $south_pins] - 1) / 0.48) * 0.48}]
set start [expr {($gap_left + $gap_right) / 2.0 - $pitch * ([llength $south_pins] - 1) / 2.0}]
place_pin_row $south_pins Metal4 $start [expr {$pin_length / 2.0}] $pitch 0

foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
        fail "port [$bterm getName] belongs to no pin group"
    }
}

# NETLIST CLEAN-UP
set buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*"]
if {[llength $buffers] > 0} {
    remove_buffers
}
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

write_checkpoint 2_floorplan
