source flow/common.tcl

read_db $out/4_place.odb
read_libraries
read_constraints $func_sdc
set_parasitics
estimate_parasitics -placement

set report $out/reports/4_place.rpt
file mkdir [file dirname $report]
file delete $report

# TIMING
# Setup binds at the slow corner and hold at the fast one, so the worst
# slack over both corners gives each.
tee -file $report -append {report_worst_slack -max -digits 3}
tee -file $report -append {report_tns -max -digits 3}
tee -file $report -append {report_worst_slack -min -digits 3}
tee -file $report -append {report_tns -min -digits 3}
tee -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3}
tee -file $report -append {report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3}
tee -file $report -append {report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 3}

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set l_area 0.0
for {set i 0} {$i < [$points size]} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % [$points size]}]]
    set l_area [expr {$l_area + (double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]) / 2.0}]
}
set l_area [expr {abs($l_area) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set summary [format "cells %d, cell area %.0f um2, macro area %.0f um2, L %.0f um2, utilization of the L %.1f %%" \
    $cells $cell_area $macro_area $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
tee -file $report -append [list puts $summary]
tee -file $report -append {report_design_area}

# PICTURE
save_image -resolution 2 $out/reports/4_place.png
