source flow/common.tcl

read_db $out/3_2_pdn.odb
read_libraries
set_dont_use $dont_use_cells
read_constraints $func_sdc
set_parasitics

# The chains came stitched from the frozen database, so every scan port is
# already in use here.
check_constrained

# GLOBAL PLACEMENT
# The array band has 109 rows between the strip halos, against 130 in the
# frozen outline. At the frozen density of 0.75 the placer pushed 328 of the
# camera unit's 2,185 named cells through the first strip 1 channel into
# the north band. A partial blockage that leaves a fifth of the sites open,
# over the 150 um above strip 1's west macro, holds the unit in the array
# band. It guides global placement only and is removed after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_macro [[$block findInst u_store1.u_img0.u_macro] getBBox]
set blockage [odb::dbBlockage_create $block [[$block getCoreArea] xMin] [$west_macro yMax] \
    [$west_macro xMax] [expr {[$west_macro yMax] + 150 * $dbu}]]
$blockage setMaxDensity 20
global_placement -density 0.75 -timing_driven -routability_driven
odb::dbBlockage_destroy $blockage

# ELECTRICAL REPAIR
# As in the frozen placement, scan_en and scan_mode are freed so that they
# get their buffer trees.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
buffer_ports
repair_design

# SRAM DIODES
place_macro_diodes 0

# LEGALIZATION
detailed_placement
optimize_mirroring
legalize_macro_diodes 0
check_placement -verbose
file mkdir $out/reports
file delete $out/reports/4_diodes.rpt
check_macro_diodes $out/reports/4_diodes.rpt 0

# CHECKS
global_connect
check_supply 0

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_checkpoint 4_place
