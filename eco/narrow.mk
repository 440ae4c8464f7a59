FROZEN_OUT ?= build/aligner
NARROW_OUT ?= build/aligner_narrow
THREADS ?= 8
FUNC_SDC ?= constraints/func.sdc
OPENROAD ?= openroad -no_init -no_splash -exit
export THREADS FUNC_SDC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NARROW_STAMPS := $(NARROW_OUT)/stamps
NARROW_LOGS := $(NARROW_OUT)/logs
NARROW_PINS_ODB ?= $(NARROW_OUT)/4_place.odb

.PHONY: narrow narrow-floorplan narrow-pdn narrow-place narrow-report narrow-cts narrow-route narrow-eco narrow-final narrow-views FORCE
.PHONY: narrow-own-checks
.PHONY: check-narrow-floorplan check-narrow-floorplan-bad check-narrow-pins check-narrow-pins-bad

narrow-floorplan: $(NARROW_OUT)/3_1_scan.odb
narrow-pdn: $(NARROW_OUT)/3_2_pdn.odb
narrow-place: $(NARROW_OUT)/4_place.odb $(NARROW_OUT)/scan_chains.txt

# OWN STAGES
# The narrowed floorplan starts from the frozen final database, and its
# placement keeps the frozen scan chains, so both have scripts of their
# own. Their stamps work as the frozen build's do.
define narrow_stamp
@mkdir -p $(@D) $(NARROW_LOGS)
@{ md5sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo "$(STAMP_SETTINGS)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of narrowed $(basename $(@F)) changed"; fi
endef

$(NARROW_STAMPS)/narrow_floorplan.md5: STAMP_SETTINGS =
$(NARROW_STAMPS)/narrow_floorplan.md5: $(FROZEN_OUT)/6_final.odb $(FROZEN_OUT)/scan_chains.txt flow/common.tcl eco/narrow/floorplan.tcl FORCE
	$(narrow_stamp)

$(NARROW_STAMPS)/narrow_place.md5: STAMP_SETTINGS = FUNC_SDC=$(FUNC_SDC)
$(NARROW_STAMPS)/narrow_place.md5: $(NARROW_OUT)/3_2_pdn.odb flow/common.tcl eco/narrow/place.tcl $(FUNC_SDC) FORCE
	$(narrow_stamp)

$(NARROW_OUT)/3_1_scan.odb: $(NARROW_STAMPS)/narrow_floorplan.md5
	OUT=$(NARROW_OUT) FROZEN_OUT=$(FROZEN_OUT) $(OPENROAD) eco/narrow/floorplan.tcl 2>&1 | tee $(NARROW_LOGS)/3_1_scan.log

$(NARROW_OUT)/4_place.odb: $(NARROW_STAMPS)/narrow_place.md5
	OUT=$(NARROW_OUT) $(OPENROAD) eco/narrow/place.tcl 2>&1 | tee $(NARROW_LOGS)/4_place.log

# The chains keep the frozen order, so the scan shift check reads the
# frozen build's list.
$(NARROW_OUT)/scan_chains.txt: $(FROZEN_OUT)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# FROZEN STAGES
# The power grid and every stage from the placement report on are the
# frozen build's own rules and scripts, run on the narrowed folder. The
# checkpoint before each is taken as it stands (make -o), so that make does
# not go back to synthesis for it.
FROZEN_RULES = $(MAKE) -f Makefile OUT=$(NARROW_OUT) NARROW_STAGE=1

$(NARROW_OUT)/3_2_pdn.odb: $(NARROW_OUT)/3_1_scan.odb FORCE
	$(FROZEN_RULES) -o $< pdn

narrow-report: narrow-place
	$(FROZEN_RULES) -o $(NARROW_OUT)/4_place.odb report

narrow-cts narrow-route narrow-eco narrow-final narrow-views: narrow-place
	$(FROZEN_RULES) -o $(NARROW_OUT)/4_place.odb $(patsubst narrow-%,%,$@)

# One call of make builds both, so that they never build the final stages
# side by side.
narrow: narrow-place
	$(FROZEN_RULES) -o $(NARROW_OUT)/4_place.odb final views

narrow-own-checks: narrow-place
	$(FROZEN_RULES) -o $(NARROW_OUT)/4_place.odb own-checks

# CHECKS
check-narrow-floorplan: $(NARROW_OUT)/4_place.odb
	ODB=$< FLOORPLAN_SETTINGS=eco/narrow/floorplan_check.tcl $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(NARROW_LOGS)/check_floorplan.log

# The narrowed settings must reject the frozen placed database, whose die
# still starts at y = 0, and name the south edge alone.
check-narrow-floorplan-bad: $(FROZEN_OUT)/4_place.odb
	@mkdir -p $(NARROW_LOGS)
	! ODB=$< FLOORPLAN_SETTINGS=eco/narrow/floorplan_check.tcl $(OPENROAD) flow/check_floorplan.tcl > $(NARROW_LOGS)/check_floorplan_bad.log 2>&1
	grep '^FAIL' $(NARROW_LOGS)/check_floorplan_bad.log
	grep -q '^FAIL south_edge: die starts at y 0.00 um, expected 79.38 um' $(NARROW_LOGS)/check_floorplan_bad.log
	grep -q '^FAIL: 1 floorplan item' $(NARROW_LOGS)/check_floorplan_bad.log

check-narrow-pins: $(FROZEN_OUT)/6_final.odb $(NARROW_PINS_ODB)
	FROZEN_ODB=$(FROZEN_OUT)/6_final.odb NARROW_ODB=$(NARROW_PINS_ODB) $(OPENROAD) eco/narrow/check_pins.tcl 2>&1 | tee $(NARROW_LOGS)/check_pins.log

# The check must reject a database in which the result valid pin was moved
# along the notch's edge, and name that pin alone.
check-narrow-pins-bad: $(FROZEN_OUT)/6_final.odb $(NARROW_PINS_ODB)
	@mkdir -p $(NARROW_OUT)/tests $(NARROW_LOGS)
	NARROW_ODB=$(NARROW_PINS_ODB) BAD_ODB=$(NARROW_OUT)/tests/moved_pin.odb $(OPENROAD) eco/narrow/moved_pin.tcl > $(NARROW_LOGS)/moved_pin.log 2>&1
	! FROZEN_ODB=$(FROZEN_OUT)/6_final.odb NARROW_ODB=$(NARROW_OUT)/tests/moved_pin.odb $(OPENROAD) eco/narrow/check_pins.tcl > $(NARROW_LOGS)/check_pins_bad.log 2>&1
	grep '^FAIL' $(NARROW_LOGS)/check_pins_bad.log
	grep -q '^FAIL m_res_tvalid: ' $(NARROW_LOGS)/check_pins_bad.log
	grep -q '^PINS FAIL: 1 of ' $(NARROW_LOGS)/check_pins_bad.log
