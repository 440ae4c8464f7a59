source flow/common.tcl

read_libraries
read_db $out/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_PREFIX).$corner.spef
}

# CONSTRAINTS WITH THE TREE BUILT
# The port delays refer to the register nearest the mean clock arrival at
# both corners, and write_sdc keeps that register's pin.
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(SDC)
