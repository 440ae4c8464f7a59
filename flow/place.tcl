source flow/common.tcl

read_db $out/3_2_pdn.odb
read_libraries
set_dont_use $dont_use_cells
read_constraints $func_sdc
set_parasitics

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
