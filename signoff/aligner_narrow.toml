include = ["signoff/aligner.limits.toml", "signoff/aligner.sources.toml"]
design = "design.json"

# The narrowed revision is placed and routed anew from the frozen final
# database without synthesis, so equivalence is proved against the frozen
# netlist.
[files]
synth = "build/aligner/1_synth.v"
odb = "build/aligner_narrow/6_final.odb"
gds = "build/aligner_narrow/6_final.gds"

[[goal]]
figure = "die_area_um2"
max = 3282024

# CLOCK POWER (release 1.1)
# The plan's section "Clock power (release 1.1)" budgets the clock network
# at 13 mW and the block at 62 mW, typical corner, workload activity.
[[goal]]
figure = "clock_power_mw"
max = 13

[[goal]]
figure = "power_mw"
max = 62

# The start is the frozen netlist: the frozen revision's final database,
# as make builds it (signed off last in run V, on a clean build of 3c8ebd9).
# Clock trees, repair buffers, diodes and routes are made anew,
# which [frozen] logic allows. Only the south pins move, to the new south edge
# at y = 79.38 um, each keeping its x, layer, shape and order.
[frozen]
start = "build/aligner/6_final.odb"
keep = ["logic", "pins", "pin_order"]
except = ["clk", "axil_clk", "rst_n", "axil_rst_n", "scan_en", "scan_mode", "scan_in*", "scan_out*"]
reason = "the frame-store controller takes the south 79.38 um of the frozen outline, so the clock, reset and scan pins move north with the south edge"

# The flow platform's copy of the 256x48 view gives the read data a load
# limit of 6.4e-14 pF, so both macros take every view from the kit.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The kit's extra DRC rules took over 20 minutes a deck on the development
# database. A release of this size leaves them out, so the runs do too.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and replace the tied-low scan outputs of the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "wstrb is ignored, so every write writes the whole register (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register has a writable bit above bit 8, and a write ignores unused bits (interface, Registers)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2) (interface, Registers)"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "no register has a 1 in these bits: ID is 0x414C4E01 and every other register uses bits 15:0 at most, and unused bits read 0 (interface, Registers)"
