OUT ?= build/aligner
PRODUCTS ?= 16
THREADS ?= 8
FUNC_SDC ?= constraints/func.sdc
export OUT PRODUCTS THREADS FUNC_SDC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -no_splash -exit
STAMPS := $(OUT)/stamps
LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports
RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all synth floorplan scan pdn place report cts route eco size final signoff check-floorplan check-floorplan-bad early clean FORCE
.PHONY: ci ci-function ci-flow model-check function

all: report

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
scan: $(OUT)/3_1_scan.odb
pdn: $(OUT)/3_2_pdn.odb
place: $(OUT)/4_place.odb
report: $(REPORTS)/4_place.rpt
cts: $(OUT)/5_cts.odb
route: $(OUT)/6_route.odb
eco: $(OUT)/6_eco.odb
size: $(OUT)/6_size.odb
final: $(OUT)/6_final.gds

# CONTENT STAMPS
# A stage reruns when the md5 of its inputs changes, not when a date does,
# because a fresh checkout dates every source anew while the build folder
# keeps its checkpoints. A stamp is rewritten only when its sum changes.
define stamp
@mkdir -p $(@D) $(LOGS) $(REPORTS)
@{ md5sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo "$(STAMP_SETTINGS)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

$(STAMPS)/synth.md5: STAMP_SETTINGS = PRODUCTS=$(PRODUCTS)
$(STAMPS)/synth.md5: design.json flow/synth.tcl flow/synth_report.tcl $(RTL) FORCE
	$(stamp)

$(STAMPS)/floorplan.md5: STAMP_SETTINGS = FUNC_SDC=$(FUNC_SDC)
$(STAMPS)/floorplan.md5: $(OUT)/1_synth.v $(OUT)/1_synth.stat.txt flow/common.tcl flow/floorplan.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(STAMPS)/scan.md5: $(OUT)/2_floorplan.odb flow/common.tcl flow/scan_swap.tcl FORCE
	$(stamp)

$(STAMPS)/pdn.md5: $(OUT)/3_1_scan.odb flow/common.tcl flow/pdn.tcl FORCE
	$(stamp)

$(STAMPS)/place.md5: STAMP_SETTINGS = FUNC_SDC=$(FUNC_SDC)
$(STAMPS)/place.md5: $(OUT)/3_2_pdn.odb flow/common.tcl flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(STAMPS)/report.md5: STAMP_SETTINGS = FUNC_SDC=$(FUNC_SDC)
$(STAMPS)/report.md5: $(OUT)/4_place.odb flow/common.tcl flow/report_placed.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(STAMPS)/cts.md5: STAMP_SETTINGS = FUNC_SDC=$(FUNC_SDC)
$(STAMPS)/cts.md5: $(OUT)/4_place.odb flow/common.tcl flow/timing.tcl flow/cts.tcl flow/clock_balance.tcl flow/clock_rebuild.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(STAMPS)/route.md5: STAMP_SETTINGS = FUNC_SDC=$(FUNC_SDC)
$(STAMPS)/route.md5: $(OUT)/5_cts.odb flow/common.tcl flow/timing.tcl flow/route.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(STAMPS)/eco.md5: STAMP_SETTINGS = FUNC_SDC=$(FUNC_SDC)
$(STAMPS)/eco.md5: $(OUT)/6_route.odb flow/common.tcl flow/timing.tcl flow/eco.tcl flow/clock_eco.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(STAMPS)/size.md5: STAMP_SETTINGS = FUNC_SDC=$(FUNC_SDC)
$(STAMPS)/size.md5: $(OUT)/6_eco.odb $(OUT)/6_eco.slow.spef $(OUT)/6_eco.fast.spef flow/common.tcl flow/timing.tcl flow/eco_size.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(STAMPS)/final.md5: $(OUT)/6_size.odb flow/common.tcl flow/final.tcl flow/stream_gds.py FORCE
	$(stamp)

# STAGES
$(OUT)/1_synth.v $(OUT)/1_synth.stat.txt &: $(STAMPS)/synth.md5
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(OUT)/3_1_scan.odb: $(STAMPS)/scan.md5
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/3_1_scan.log

$(OUT)/3_2_pdn.odb: $(STAMPS)/pdn.md5
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_2_pdn.log

$(OUT)/4_place.odb: $(STAMPS)/place.md5
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

$(REPORTS)/4_place.rpt: $(STAMPS)/report.md5
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_placed.tcl 2>&1 | tee $(LOGS)/4_report.log

$(OUT)/5_cts.odb: $(STAMPS)/cts.md5
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

$(OUT)/6_route.odb: $(STAMPS)/route.md5
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log

$(OUT)/6_eco.odb $(OUT)/6_eco.slow.spef $(OUT)/6_eco.fast.spef &: $(STAMPS)/eco.md5
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco.log

$(OUT)/6_size.odb: $(STAMPS)/size.md5
	$(OPENROAD) flow/eco_size.tcl 2>&1 | tee $(LOGS)/6_size.log

$(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v $(OUT)/6_final.gds &: $(STAMPS)/final.md5
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log
	klayout -b -r flow/stream_gds.py -rd out=$(OUT) 2>&1 | tee $(LOGS)/6_gds.log

# SIGN-OFF
# The configurations name the databases under build/aligner and
# build/aligner_narrow, so sign-off always builds there. The narrowed
# revision starts from the frozen revision's final database.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) final views OUT=build/aligner
	$(MAKE) narrow
	status=0; \
	signoff run signoff/aligner.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/aligner_narrow.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks OUT=build/aligner || status=1; \
	$(MAKE) -k narrow-own-checks check-narrow-floorplan check-narrow-pins \
		NARROW_PINS_ODB=build/aligner_narrow/6_final.odb || status=1; \
	exit $$status

# EXTRA DRC RULES
# The kit's extra DRC rules, which a release of this size leaves out, run
# once on each revision's built GDS through the sign-off command. The
# configuration is generated here from the revision's own, with
# extra_rules = true and nothing else changed, and the run has its own
# --out, so it stays off the release run's path.
drc-extra-%:
	mkdir -p build/extra_drc
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$*.toml > build/extra_drc/$*.toml
	grep -qx 'extra_rules = true' build/extra_drc/$*.toml
	signoff run build/extra_drc/$*.toml --only drc -j $(THREADS) --out build/signoff/extra_drc_$*

drc-extra: drc-extra-aligner drc-extra-aligner_narrow

# CHECKS
check-floorplan: $(OUT)/4_place.odb
	ODB=$(OUT)/4_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must reject a placed database whose score macro was moved into
# the notch, and name that macro. It must also reject one whose notch is a
# site narrower and a row lower than the share rounded up, and name the
# notch alone.
check-floorplan-bad: $(OUT)/4_place.odb
	@mkdir -p $(OUT)/tests
	BAD_ODB=$(OUT)/tests/macro_in_notch.odb $(OPENROAD) tests/cases/macro_in_notch.tcl > $(LOGS)/macro_in_notch.log 2>&1
	! ODB=$(OUT)/tests/macro_in_notch.odb $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1
	grep -E '^FAIL.*u_score_odd.*notch' $(LOGS)/check_floorplan_bad.log
	BAD_ODB=$(OUT)/tests/notch_rounded_down.odb $(OPENROAD) tests/cases/notch_rounded_down.tcl > $(LOGS)/notch_rounded_down.log 2>&1
	! ODB=$(OUT)/tests/notch_rounded_down.odb $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_notch_bad.log 2>&1
	grep '^FAIL' $(LOGS)/check_floorplan_notch_bad.log
	grep -q '^FAIL notch: north-east yes, 805.44 x 453.60 um from (1879.68, 846.72), ' $(LOGS)/check_floorplan_notch_bad.log
	grep -q '^FAIL: 1 floorplan item' $(LOGS)/check_floorplan_notch_bad.log

early: $(OUT)/4_place.odb
	signoff run signoff/aligner.toml --early $(OUT)/4_place.odb

clean:
	rm -rf $(OUT)

# MODEL AND FUNCTION
model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

function:
	signoff run signoff/aligner.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# CONTINUOUS INTEGRATION
# The function checks and the flow through placement are independent, so CI runs them side by side.
ci-function: model-check function

ci-flow: report check-floorplan check-floorplan-bad early check-antenna-bad

ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow

# OWN CHECKS
include checks/checks.mk
include checks/reset_netlist.mk

# HAND-OFF VIEWS
include flow/views.mk

# NARROWED REVISION
# The narrowed rules call this Makefile again on the narrowed folder, with
# NARROW_STAGE set, to run the frozen build's stages there. The narrowed
# rules are left out of that call, or their own checkpoints' rules would
# call it again without end.
ifndef NARROW_STAGE
include eco/narrow.mk
endif
