source flow/common.tcl

read_db $out/6_final.odb
file mkdir [file dirname $::env(RAW_LEF)]
write_abstract_lef $::env(RAW_LEF)
