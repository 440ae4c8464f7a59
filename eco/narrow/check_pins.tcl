set frozen_database [odb::dbDatabase_create]
odb::read_db $frozen_database $::env(FROZEN_ODB)
set frozen [[$frozen_database getChip] getBlock]
set narrow_database [odb::dbDatabase_create]
odb::read_db $narrow_database $::env(NARROW_ODB)
set narrow [[$narrow_database getChip] getBlock]
set dbu [$narrow getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

# Supply pins are the TopMetal1 straps, which the power grid draws anew for
# each outline, so only signal pins are compared.
proc pin_shapes {block} {
    set shapes [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$bterm getName] [lsort $boxes]
    }
    return $shapes
}

set was [pin_shapes $frozen]
set now [pin_shapes $narrow]
set frozen_south [[$frozen getDieArea] yMin]
set narrow_die [$narrow getDieArea]
set shift [expr {[$narrow_die yMin] - $frozen_south}]
puts "south edge at [um $frozen_south] um frozen, [um [$narrow_die yMin]] um narrowed"

set failures {}
proc failure {name message} {
    global failures
    puts "FAIL $name: $message"
    lappend failures $name
}

# SHAPES
# A pin on the frozen south edge must have moved north by the shift of that
# edge and nothing else. Every other pin keeps its frozen layer and shape.
set south_pins {}
dict for {name boxes} $was {
    if {![dict exists $now $name]} {
        failure $name "missing from the narrowed database"
        continue
    }
    if {[llength $boxes] == 0} {
        failure $name "unplaced in the frozen database"
        continue
    }
    set south [expr {[lindex $boxes 0 2] == $frozen_south}]
    set expected {}
    foreach box $boxes {
        lassign $box layer lx ly ux uy
        if {$south} {
            lappend expected [list $layer $lx [expr {$ly + $shift}] $ux [expr {$uy + $shift}]]
        } else {
            lappend expected $box
        }
    }
    set found [dict get $now $name]
    if {$found ne [lsort $expected]} {
        set where [lmap box $found {format "%s (%s, %s) to (%s, %s)" [lindex $box 0] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] [um [lindex $box 4]]}]
        set want [lmap box $expected {format "%s (%s, %s) to (%s, %s)" [lindex $box 0] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] [um [lindex $box 4]]}]
        failure $name "at [join $where {, }], expected [join $want {, }]"
    }
    if {$south} {
        lappend south_pins [list $name [lindex $boxes 0 1]]
    }
}
dict for {name boxes} $now {
    if {![dict exists $was $name]} {
        failure $name "not in the frozen database"
    }
    foreach box $boxes {
        lassign $box layer lx ly ux uy
        if {$lx < [$narrow_die xMin] || $ly < [$narrow_die yMin] || $ux > [$narrow_die xMax] || $uy > [$narrow_die yMax]} {
            failure $name "lies outside the narrowed die"
        }
    }
}

# SOUTH ORDER
set frozen_order [lmap pin [lsort -integer -index 1 $south_pins] {lindex $pin 0}]
set narrow_pins {}
foreach name $frozen_order {
    if {[dict exists $now $name] && [llength [dict get $now $name]] > 0} {
        lappend narrow_pins [list $name [lindex [dict get $now $name] 0 1]]
    }
}
set narrow_order [lmap pin [lsort -integer -index 1 $narrow_pins] {lindex $pin 0}]
if {$narrow_order ne $frozen_order} {
    failure south_order "west to east [join $narrow_order { }], frozen [join $frozen_order { }]"
}

set failed [lsort -unique $failures]
if {[llength $failed] > 0} {
    puts "PINS FAIL: [llength $failed] of [dict size $was] pins"
    exit 1
}
puts "PINS PASS: [dict size $was] signal pins, [llength $south_pins] of them moved to the south edge at [um [$narrow_die yMin]] um in their frozen order"
