source flow/common.tcl

read_libraries
read_db $out/6_size.odb

# FILLER
# Plain fill cells only, since the kit's decap cells break the Metal1
# spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# CHECKS
global_connect
check_supply 0
if {![design_is_routed]} {
    fail "the design has unrouted nets"
}

# VIEWS
write_checkpoint 6_final
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v

# PICTURE
save_image -resolution 2 $out/reports/6_final.png
