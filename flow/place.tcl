source flow/common.tcl

read_db $out/3_2_pdn.odb
read_libraries
set_dont_use $dont_use_cells
read_constraints $func_sdc
set_parasitics

# ARRAY BAND
# Both gradient units write the stores of both strips, whose pins face the
# band between them. Left free, the placer split the camera unit's logic
# across strip 1, and its nets detoured through a strip channel (4.2 ns of
# setup lost at global route). The registers of both units are held to the
# band, and their logic follows them.
set block [ord::get_db_block]
set band_bottom 0
set band_top [[$block getBBox] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match u_store0.* [$inst getName]]} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } elseif {[string match u_store1.* [$inst getName]]} {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set dbu [$block getDbUnitsPerMicron]
set halo [expr {20 * $dbu}]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block array_band]
odb::dbBox_create $region [$core xMin] [expr {$band_bottom + $halo}] [$core xMax] [expr {$band_top - $halo}]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_cam.* [$inst getName]] || [string match u_ren.* [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
puts [format "array band %.2f to %.2f um holds %d registers of the gradient units" \
    [expr {($band_bottom + $halo) / double($dbu)}] [expr {($band_top - $halo) / double($dbu)}] $members]

# GLOBAL PLACEMENT
global_placement -density 0.60 -timing_driven -routability_driven

# SCAN CHAINS
source flow/scan_stitch.tcl
check_constrained

# ELECTRICAL REPAIR
# The functional SDC holds scan_en and scan_mode constant, and the repair
# leaves a constant net unbuffered. Both switch in test, so they are freed
# here to get their buffer trees.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
buffer_ports
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supply 0

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_checkpoint 4_place
