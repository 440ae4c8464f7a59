source flow/common.tcl

read_db $::env(FROZEN_OUT)/6_final.odb
read_libraries

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

# FROZEN LAYOUT
# Fill, diodes and every wire go, and with them the clock tree, the port
# buffers and the repair and hold buffers, which the frozen flow added after
# synthesis. Gates that repair resized or cloned stay as they are.
remove_fillers

set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        odb::dbInst_destroy $inst
        incr diodes
    }
}

foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearGuides
}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        odb::dbBPin_destroy $bpin
    }
}

set cells_before [llength [$block getInsts]]
remove_buffers

# The tree builder's dummy loads drive nothing, and remove_buffers leaves
# those that are inverters.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]] && [string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
            fail "dummy load [$inst getName] drives [$output getName]"
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        fail "remove_buffers left [$inst getName] ($master)"
    }
}
puts "removed $diodes diodes and [expr {$cells_before - [llength [$block getInsts]]}] buffers and dummy loads"

# CLOCK GATE CLONES
# The frozen tree stage cloned each large clock gate by the registers'
# places in the frozen outline. The clones are merged back into their
# gate, whose registers they take again, so that the tree stage clones the
# gates afresh for the narrowed placement under the same names.
set merged 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> base] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set gate [$block findInst $base]
    if {$gate eq "NULL" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        fail "clock gate clone [$inst getName] has no gate $base"
    }
    foreach pin {CLK GATE SCE} {
        if {[[$inst findITerm $pin] getNet] ne [[$gate findITerm $pin] getNet]} {
            fail "clock gate clone [$inst getName] differs from $base at $pin"
        }
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    set clone_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$clone_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $gate_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
    incr merged
}
puts "merged $merged clock gate clones into their gates"

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

# SCAN CHAINS
# The chains stay stitched as the frozen flow left them. With the buffers
# gone every chain runs straight from Q to SCD, and it must list the same
# flops in the same order as the frozen build's chain file.
set chain_file [open $::env(FROZEN_OUT)/scan_chains.txt]
set frozen_chains [dict create]
foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set frozen_chains $chain {}
    } elseif {$line ne "" && ![string match "#*" $line]} {
        dict lappend frozen_chains $chain $line
    }
}
close $chain_file

proc scan_successor {net} {
    set next {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend next [$iterm getInst]
        }
    }
    return $next
}

dict for {chain flops} $frozen_chains {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set index 0
    while {[$net getId] != [[$scan_out getNet] getId]} {
        set next [scan_successor $net]
        if {[llength $next] != 1 || [[lindex $next 0] getName] ne [lindex $flops $index]} {
            fail "chain $chain leaves the frozen order after $index flops"
        }
        set net [[[lindex $next 0] findITerm Q] getNet]
        incr index
    }
    if {$index != [llength $flops]} {
        fail "chain $chain reaches scan_out\[$chain\] after $index of [llength $flops] flops"
    }
    puts "chain $chain keeps its $index flops in the frozen order"
}

# OUTLINE
# The frame-store controller takes 6 % of the frozen height along the south
# edge, rounded up to whole rows. The die and core keep the frozen frame and
# lose that strip, so every coordinate north of it stays as it was.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [$site getHeight]
set die [$block getDieArea]
set core [$block getCoreArea]
set shift [expr {int(ceil(0.06 * ([$die yMax] - [$die yMin]) / $row_height - 1e-9)) * $row_height}]
set south_y [expr {[$die yMin] + $shift}]
puts "south edge moves north by [um $shift] um ([expr {$shift / $row_height}] rows)"

set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    if {[$point getX] != [$die xMin] && [$point getX] != [$die xMax] && [$point getY] != [$die yMin] && [$point getY] != [$die yMax]} {
        set notch_x [$point getX]
        set notch_y [$point getY]
    }
}
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set west [$die xMin]
set east [$die xMax]
set north [$die yMax]
set frozen_south [$die yMin]

proc microns {coordinates} {
    global dbu
    return [lmap value $coordinates {expr {$value / double($dbu)}}]
}
set die_polygon [microns [list $west $south_y $east $south_y $east $notch_y $notch_x $notch_y $notch_x $north $west $north]]
set core_polygon [microns [list \
    [expr {$west + $margin_x}] [expr {$south_y + $margin_y}] \
    [expr {$east - $margin_x}] [expr {$south_y + $margin_y}] \
    [expr {$east - $margin_x}] [expr {$notch_y - $margin_y}] \
    [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
    [expr {$notch_x - $margin_x}] [expr {$north - $margin_y}] \
    [expr {$west + $margin_x}] [expr {$north - $margin_y}]]]

foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
initialize_floorplan -site CoreSite -die_area $die_polygon -core_area $core_polygon
puts "die polygon $die_polygon"
puts "core polygon $core_polygon"

# TRACKS
# make_tracks counts its offsets from the die's corner, so the frozen
# offsets are moved by the new south edge to keep every track where it was.
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
proc frozen_offset {offset pitch} {
    global south_y dbu
    set dbu_pitch [expr {round($pitch * $dbu)}]
    set moved [expr {(round($offset * $dbu) - $south_y) % $dbu_pitch}]
    return [expr {$moved / double($dbu)}]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset [frozen_offset 0 0.42] -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset [frozen_offset 1.46 2.28] -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset [frozen_offset 2.0 4.0] -y_pitch 4.0

# MACROS
# Strip 0 moves north with the south edge. Strip 1 and the score pair keep
# their frozen places.
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[regexp {^u_store0[./]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $shift}]
        incr moved
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        fail "[$inst getName] leaves the core"
    }
    puts [format "%-28s %-4s (%8s, %8s)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
if {$moved != 4} {
    fail "found $moved strip 0 macros, expected 4"
}

# KEEP-OUTS
cut_rows -halo_width_x 20 -halo_width_y 20

# SOUTH PINS
# A pin on the frozen south edge moves north by the same distance and keeps
# its x, layer and size. All other pins keep their frozen shapes.
set south_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        if {[$box yMin] != $frozen_south} {
            continue
        }
        set layer [[$box getTechLayer] getName]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax] + 2 * $shift) / 2.0 / $dbu}]
        set expected [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
        place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] \
            -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
        set placed [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] ne $expected} {
            fail "[$bterm getName] landed at [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax], expected $expected"
        }
        incr south_pins
    }
}
puts "moved $south_pins south pins to y [um $south_y] um"

# The frozen flow's next checkpoint after the floorplan is the scan swap,
# and the power grid stage reads that name.
write_checkpoint 3_1_scan
