source flow/common.tcl

read_db $out/3_2_pdn.odb
read_libraries
set_dont_use $dont_use_cells
read_constraints $func_sdc
set_parasitics

# GLOBAL PLACEMENT
# The placer does not see that strip 1 blocks Metal2 to Metal4. At a target
# density of 0.60 it spread the camera unit over both sides of the strip,
# and global route found its nets detouring through the strip's channels
# (setup -6.2 ns before repair). At 0.75 the camera unit stays in the array
# band, and setup before repair at global route is -0.82 ns.
global_placement -density 0.75 -timing_driven -routability_driven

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
