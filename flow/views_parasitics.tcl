source flow/common.tcl
source flow/timing.tcl

read_libraries
read_db $out/6_final.odb

# PARASITICS BY CORNER
# The nominal extraction is the typical corner's SPEF.
set prefix $::env(SPEF_PREFIX)
file mkdir [file dirname $prefix]
extract_corners $prefix
file rename -force $prefix.spef $prefix.typ.spef
