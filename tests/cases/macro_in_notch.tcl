read_db $::env(OUT)/4_place.odb

# The odd score macro moves east until it stands in the notch's corner.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[regexp {^u_score_odd[./]u_macro$} [$inst getName]]} {
        set master [$inst getMaster]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$die xMax] - [$master getWidth] - $margin}] [expr {[$die yMax] - [$master getHeight] - $margin}]
        $inst setPlacementStatus FIRM
        puts "moved [$inst getName] to ([$inst getLocation])"
    }
}

write_db $::env(BAD_ODB)
