read_db $::env(NARROW_ODB)

# The result valid pin moves half a pin pitch east along the notch's edge.
set bterm [[ord::get_db_block] findBTerm m_res_tvalid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set step [expr {round(1.92 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set corners [list [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus $status
puts "moved m_res_tvalid to $corners"

write_db $::env(BAD_ODB)
