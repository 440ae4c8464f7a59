CHECKS_OUT ?= $(OUT)/checks
SCAN_NETLIST ?= $(OUT)/6_final.v
SCAN_CHAINS ?= $(OUT)/scan_chains.txt
CLOCKS_ODB ?= $(OUT)/6_final.odb

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TYPICAL_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_VERILOG := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MASTERS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VERILOG := $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/verilog/$(master).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: own-checks own-checks-bad check-scan check-scan-bad check-reset check-reset-bad check-clocks check-clocks-bad
.PHONY: feed-points check-feed-points check-feed-points-bad check-antenna check-antenna-bad

own-checks: check-scan check-reset check-reset-netlist check-clocks check-feed-points check-lef check-antenna

own-checks-bad: check-scan-bad check-reset-bad check-reset-netlist-bad check-clocks-bad check-feed-points-bad check-lef-bad check-antenna-bad

# SCAN SHIFT
# The models cover only the cell types that the netlist uses. The netlist is
# compiled without optimization, which takes half the time, since the shift
# runs for a few thousand cycles only.
define scan_build
mkdir -p $(2)
python3 checks/liberty_models.py --liberty $(TYPICAL_LIBERTY) --netlist $(1) --hand-models checks/scan_cells.v \
	--macros $(SRAM_MASTERS) --output $(2)/cells.v
verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -DFUNCTIONAL \
	--top-module scan_shift_tb -Mdir $(2)/obj \
	checks/scan_shift_tb.sv $(1) $(2)/cells.v checks/scan_cells.v $(SRAM_VERILOG) > $(2)/build.log 2>&1
endef

SHIFT_ARGUMENTS = +chains=$(SCAN_CHAINS) +verilator+rand+reset+2 +verilator+seed+1

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_build,$(SCAN_NETLIST),$(CHECKS_OUT)/scan)
	$(CHECKS_OUT)/scan/obj/Vscan_shift_tb $(SHIFT_ARGUMENTS) 2>&1 | tee $(CHECKS_OUT)/scan/shift.log
	grep -q '^SCAN PASS' $(CHECKS_OUT)/scan/shift.log

# The check must reject a netlist whose scan inputs 1 and 2 are swapped and
# whose scan input 3 is cut, and name exactly those three chains.
check-scan-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(CHECKS_OUT)/scan_bad
	sed -e 's/(scan_in\[1\])/(scan_in[9])/' -e 's/(scan_in\[2\])/(scan_in[1])/' -e 's/(scan_in\[9\])/(scan_in[2])/' \
		-e "s/(scan_in\[3\])/(1'b0)/" $(SCAN_NETLIST) > $(CHECKS_OUT)/scan_bad/netlist.v
	test $$(diff $(SCAN_NETLIST) $(CHECKS_OUT)/scan_bad/netlist.v | grep -c '^>') -eq 3
	$(call scan_build,$(CHECKS_OUT)/scan_bad/netlist.v,$(CHECKS_OUT)/scan_bad)
	! $(CHECKS_OUT)/scan_bad/obj/Vscan_shift_tb $(SHIFT_ARGUMENTS) > $(CHECKS_OUT)/scan_bad/shift.log 2>&1
	cat $(CHECKS_OUT)/scan_bad/shift.log
	test $$(grep -c '^SCAN FAIL: chain [123]: .* comes out at no length' $(CHECKS_OUT)/scan_bad/shift.log) -eq 3
	grep -q 'SCAN FAIL: 3 of 8 chains' $(CHECKS_OUT)/scan_bad/shift.log

# RESET
# The RTL is read from design.json's list, below the folder given as $(1).
define reset_build
files=$$(python3 -c "import json; print(' '.join('$(1)/' + f for f in json.load(open('design.json'))['files']))") && \
	iverilog -g2012 -DFUNCTIONAL -Preset_tb.PRODUCTS=$(PRODUCTS) -s reset_tb -o $(2)/reset.vvp \
	checks/reset_tb.sv $$files $(SRAM_VERILOG) $(CELL_VERILOG) > $(2)/build.log 2>&1
endef

check-reset: design.json $(RTL)
	mkdir -p $(CHECKS_OUT)/reset
	$(call reset_build,.,$(CHECKS_OUT)/reset)
	vvp -n $(CHECKS_OUT)/reset/reset.vvp 2>&1 | tee $(CHECKS_OUT)/reset/reset.log
	grep -q '^RESET PASS' $(CHECKS_OUT)/reset/reset.log

# The check must reject a copy of the RTL in which s_axil_bvalid has lost
# its reset, and name that output.
check-reset-bad: design.json $(RTL)
	rm -rf $(CHECKS_OUT)/reset_bad
	mkdir -p $(CHECKS_OUT)/reset_bad
	cp -r rtl $(CHECKS_OUT)/reset_bad/
	sed -i "/s_axil_bvalid <= 1'b0;/d" $(CHECKS_OUT)/reset_bad/rtl/axil_regs.sv
	test $$(diff rtl/axil_regs.sv $(CHECKS_OUT)/reset_bad/rtl/axil_regs.sv | grep -c '^<') -eq 1
	$(call reset_build,$(CHECKS_OUT)/reset_bad,$(CHECKS_OUT)/reset_bad)
	! vvp -n $(CHECKS_OUT)/reset_bad/reset.vvp > $(CHECKS_OUT)/reset_bad/reset.log 2>&1
	cat $(CHECKS_OUT)/reset_bad/reset.log
	grep -q '^RESET FAIL: s_axil_bvalid is X or Z' $(CHECKS_OUT)/reset_bad/reset.log

# CLOCK TREE
# Each corner is timed in a session of its own, and both run before the
# verdict so that a failure shows the figures of both.
check-clocks: $(CLOCKS_ODB) $(FUNC_SDC)
	mkdir -p $(CHECKS_OUT)/clocks
	for corner in slow fast; do \
		CORNER=$$corner CLOCKS_ODB=$(CLOCKS_ODB) CHECK_DIR=$(CHECKS_OUT)/clocks $(OPENROAD) checks/clock_tree.tcl \
			> $(CHECKS_OUT)/clocks/$$corner.log 2>&1; \
		grep -E '^(PASS|FAIL|CLOCKS|parasitics|utilization|axil_clk mean|    )' $(CHECKS_OUT)/clocks/$$corner.log; \
	done
	grep -q '^CLOCKS PASS slow' $(CHECKS_OUT)/clocks/slow.log
	grep -q '^CLOCKS PASS fast' $(CHECKS_OUT)/clocks/fast.log

# The check must reject a database in which one score macro's write clock
# pin is open, and name that pin at both corners.
check-clocks-bad: $(CLOCKS_ODB) $(FUNC_SDC)
	mkdir -p $(CHECKS_OUT)/clocks_bad
	CLOCKS_ODB=$(CLOCKS_ODB) BAD_ODB=$(CHECKS_OUT)/clocks_bad/macro_clock_open.odb \
		$(OPENROAD) checks/open_macro_clock.tcl > $(CHECKS_OUT)/clocks_bad/open_macro_clock.log 2>&1
	! CORNER=slow CLOCKS_ODB=$(CHECKS_OUT)/clocks_bad/macro_clock_open.odb CHECK_DIR=$(CHECKS_OUT)/clocks_bad \
		$(OPENROAD) checks/clock_tree.tcl > $(CHECKS_OUT)/clocks_bad/slow.log 2>&1
	! CORNER=fast CLOCKS_ODB=$(CHECKS_OUT)/clocks_bad/macro_clock_open.odb CHECK_DIR=$(CHECKS_OUT)/clocks_bad \
		$(OPENROAD) checks/clock_tree.tcl > $(CHECKS_OUT)/clocks_bad/fast.log 2>&1
	grep -h '^FAIL' $(CHECKS_OUT)/clocks_bad/slow.log $(CHECKS_OUT)/clocks_bad/fast.log
	grep -q '^FAIL: clock pins without a clock: .*u_score_odd.u_macro/B_CLK' $(CHECKS_OUT)/clocks_bad/slow.log
	grep -q '^FAIL: clock pins without a clock: .*u_score_odd.u_macro/B_CLK' $(CHECKS_OUT)/clocks_bad/fast.log

# FEED POINTS
# The chip feeds the block where its TopMetal2 straps cross the TopMetal1
# straps. The sign-off configuration reads those points from a generated
# file, which must match the final database.
FEED_ODB ?= $(OUT)/6_final.odb
FEED_SOURCES ?= signoff/aligner.sources.toml

feed-points: $(FEED_ODB)
	FEED_ODB=$(FEED_ODB) FEED_SOURCES=$(FEED_SOURCES) $(OPENROAD) flow/feed_points.tcl

check-feed-points: $(FEED_ODB) $(FEED_SOURCES)
	mkdir -p $(CHECKS_OUT)/feed_points
	FEED_MODE=check FEED_ODB=$(FEED_ODB) FEED_SOURCES=$(FEED_SOURCES) $(OPENROAD) flow/feed_points.tcl \
		2>&1 | tee $(CHECKS_OUT)/feed_points/check.log

# The check must reject a copy of the sources in which the first VSS point
# has moved 10 um north, and name that line.
check-feed-points-bad: $(FEED_ODB) $(FEED_SOURCES)
	mkdir -p $(CHECKS_OUT)/feed_points_bad
	sed 's/\["TopMetal1", 23.200, 100.000\]/["TopMetal1", 23.200, 110.000]/' $(FEED_SOURCES) \
		> $(CHECKS_OUT)/feed_points_bad/moved.toml
	test $$(diff $(FEED_SOURCES) $(CHECKS_OUT)/feed_points_bad/moved.toml | grep -c '^>') -eq 1
	! FEED_MODE=check FEED_ODB=$(FEED_ODB) FEED_SOURCES=$(CHECKS_OUT)/feed_points_bad/moved.toml $(OPENROAD) flow/feed_points.tcl \
		> $(CHECKS_OUT)/feed_points_bad/check.log 2>&1
	cat $(CHECKS_OUT)/feed_points_bad/check.log
	grep -q "^FAIL: .* at line [0-9]*: expected '.*23.200, 100.000\],', found '.*23.200, 110.000\],'" $(CHECKS_OUT)/feed_points_bad/check.log

# STRICT ANTENNA RULES
# The kit's antenna deck lets a diffusion protect a gate on every layer
# once any metal joins the two, and a gate with a diode then has a limit a
# hundred times higher, so a driver that only an upper metal reaches hides
# a fault. The deck is copied from the kit here with three lines changed:
# a diffusion counts for a layer only when the layers up to it join it to
# the gate, and no gate has the higher limit. It reads the built GDS, with
# the metal and gates inside the SRAMs.
ANTENNA_GDS ?= $(OUT)/6_final.gds
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

define strict_deck
mkdir -p $(dir $(1))
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	-e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(1)
test $$(diff $(KIT_DECKS)/antenna.drc $(1) | grep -c '^>') -eq 4
endef

# The deck writes its report beside the layout unless the path is absolute.
define strict_run
rm -f $(3)
klayout -b -r $(dir $(3))strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3)) \
	-rd threads=$(THREADS) > $(dir $(3))klayout.log 2>&1
endef

check-antenna: $(ANTENNA_GDS)
	$(call strict_deck,$(CHECKS_OUT)/antenna/strict.drc)
	$(call strict_run,$(ANTENNA_GDS),aligner,$(CHECKS_OUT)/antenna/report.lyrdb)
	python3 checks/antenna_markers.py $(CHECKS_OUT)/antenna/report.lyrdb | tee $(CHECKS_OUT)/antenna/markers.txt

# The check must mark the gate whose Metal2 run has no diode and the gate
# whose diode only Metal3 reaches, and pass the gate whose diode is on the
# run's own Metal2.
check-antenna-bad:
	$(call strict_deck,$(CHECKS_OUT)/antenna_bad/strict.drc)
	klayout -b -r tests/cases/antenna_cases.py -rd output=$(CHECKS_OUT)/antenna_bad/cases.gds
	$(call strict_run,$(CHECKS_OUT)/antenna_bad/cases.gds,antenna_cases,$(CHECKS_OUT)/antenna_bad/report.lyrdb)
	! python3 checks/antenna_markers.py $(CHECKS_OUT)/antenna_bad/report.lyrdb > $(CHECKS_OUT)/antenna_bad/markers.txt
	cat $(CHECKS_OUT)/antenna_bad/markers.txt
	grep -q '^GATE (0.90, 0.00) ratio 251.0 on Metal2,' $(CHECKS_OUT)/antenna_bad/markers.txt
	grep -q '^GATE (400.90, 0.00) ratio 251.0 on Metal2,' $(CHECKS_OUT)/antenna_bad/markers.txt
	grep -q '^ANTENNA FAIL: 2 gates over the limit, 0 other markers' $(CHECKS_OUT)/antenna_bad/markers.txt
