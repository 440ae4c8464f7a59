read_db $::env(CLOCKS_ODB)

# The odd score macro's write port loses its clock, as after a broken edit
# of the tree.
set macro [[ord::get_db_block] findInst u_score_odd.u_macro]
if {$macro eq "NULL"} {
    puts "FAIL: no instance u_score_odd.u_macro"
    exit 1
}
[$macro findITerm B_CLK] disconnect
write_db $::env(BAD_ODB)
