read_db $::env(OUT)/4_place.odb

# The notch's inner corner moves one site east and one row north, and the
# result pins on its edges move with it. On the frozen outline that puts the
# corner at (1,879.68, 846.72), where rounding the stage-correction block's
# share to the nearest site and row drew it, and the L then takes a strip
# of that share.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set step_x [$site getWidth]
set step_y [$site getHeight]
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set moved {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x != [$die xMin] && $x != [$die xMax]} {
        set notch_x $x
        set x [expr {$x + $step_x}]
    }
    if {$y != [$die yMin] && $y != [$die yMax]} {
        set notch_y $y
        set y [expr {$y + $step_y}]
    }
    lappend moved $x $y
}
$points clear
foreach {x y} $moved {
    $points push [odb::new_Point $x $y]
}
$block setDieArea [odb::new_Polygon $points]
puts "die polygon now $moved"

# A pin whose east side lies on the notch's west-facing edge moves east, and
# one whose north side lies on its south-facing edge moves north.
set pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
            set dx $step_x
            set dy 0
        } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
            set dx 0
            set dy $step_y
        } else {
            continue
        }
        set layer [$box getTechLayer]
        set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$corners
        $bpin setPlacementStatus $status
        incr pins
    }
}
puts "moved $pins pins with the notch's edges"

write_db $::env(BAD_ODB)
