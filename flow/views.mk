VIEWS := $(OUT)/views
VIEWS_WORK := $(OUT)/views_work
VIEW_CORNERS := slow typ fast
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: views check-lef check-lef-bad
.PRECIOUS: $(STAMPS)/views_liberty_%.md5

views: $(VIEWS)/aligner.gds $(VIEWS)/aligner.lef $(VIEWS)/aligner.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aligner_$(corner).lib $(VIEWS)/aligner.$(corner).spef) \
	$(VIEWS)/aligner.func.sdc $(VIEWS)/aligner.shift.sdc

# LAYOUT AND NETLIST
$(VIEWS)/aligner.gds: $(OUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/aligner.v: $(OUT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
$(STAMPS)/views_parasitics.md5: $(OUT)/6_final.odb flow/common.tcl flow/timing.tcl flow/views_parasitics.tcl FORCE
	$(stamp)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aligner.$(corner).spef) &: $(STAMPS)/views_parasitics.md5
	SPEF_PREFIX=$(VIEWS)/aligner $(OPENROAD) flow/views_parasitics.tcl 2>&1 | tee $(LOGS)/views_parasitics.log

# CONSTRAINTS BY MODE
$(STAMPS)/views_sdc_func.md5: private STAMP_SETTINGS = FUNC_SDC=$(FUNC_SDC)
$(STAMPS)/views_sdc_func.md5: $(OUT)/6_final.odb $(VIEWS)/aligner.slow.spef $(VIEWS)/aligner.fast.spef \
		flow/common.tcl flow/views_sdc.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(STAMPS)/views_sdc_shift.md5: $(OUT)/6_final.odb $(VIEWS)/aligner.slow.spef $(VIEWS)/aligner.fast.spef \
		flow/common.tcl flow/views_sdc.tcl constraints/shift.sdc FORCE
	$(stamp)

$(VIEWS)/aligner.func.sdc: $(STAMPS)/views_sdc_func.md5
	MODE_SDC=$(FUNC_SDC) SDC=$@ SPEF_PREFIX=$(VIEWS)/aligner $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_sdc_func.log

$(VIEWS)/aligner.shift.sdc: $(STAMPS)/views_sdc_shift.md5
	MODE_SDC=constraints/shift.sdc SDC=$@ SPEF_PREFIX=$(VIEWS)/aligner $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_sdc_shift.log

# LIBERTY BY CORNER
# The models are written from the functional constraints, one session a
# corner.
$(STAMPS)/views_liberty_%.md5: $(OUT)/6_final.odb $(VIEWS)/aligner.func.sdc $(VIEWS)/aligner.%.spef \
		flow/common.tcl flow/views_liberty.tcl FORCE
	$(stamp)

$(VIEWS)/aligner_%.lib: $(STAMPS)/views_liberty_%.md5
	CORNER=$* SPEF=$(VIEWS)/aligner.$*.spef FUNC_VIEW_SDC=$(VIEWS)/aligner.func.sdc MODEL_SDC=$(VIEWS_WORK)/aligner_$*.sdc \
		LIBERTY=$@ $(OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(LOGS)/views_liberty_$*.log

# ABSTRACT
$(STAMPS)/views_lef.md5: $(OUT)/6_final.odb flow/common.tcl flow/views_lef.tcl flow/fix_lef.py FORCE
	$(stamp)

$(VIEWS)/aligner.lef: $(STAMPS)/views_lef.md5
	@mkdir -p $(@D)
	RAW_LEF=$(VIEWS_WORK)/aligner.raw.lef $(OPENROAD) flow/views_lef.tcl 2>&1 | tee $(LOGS)/views_lef.log
	$(OPENROAD) -python flow/fix_lef.py $(OUT)/6_final.odb $(VIEWS_WORK)/aligner.raw.lef $@ 2>&1 | tee -a $(LOGS)/views_lef.log

# LEF CHECK
check-lef: $(VIEWS)/aligner.lef $(OUT)/6_final.odb
	$(OPENROAD) -python checks/check_lef.py --database $(OUT)/6_final.odb --lef $(VIEWS)/aligner.lef --tech-lef $(TECH_LEF) \
		2>&1 | tee $(LOGS)/check_lef.log

# The check must reject a copy of the LEF in which the notch is obstructed
# again, as the abstract writer does, and name nothing but those shapes.
check-lef-bad: $(VIEWS)/aligner.lef $(OUT)/6_final.odb
	@mkdir -p $(VIEWS_WORK)
	python3 flow/fix_lef.py --plant-notch-obstruction $(VIEWS)/aligner.lef $(VIEWS_WORK)/notch_obstruction.lef
	test $$(diff $(VIEWS)/aligner.lef $(VIEWS_WORK)/notch_obstruction.lef | grep -c '^<') -eq 0
	! $(OPENROAD) -python checks/check_lef.py --database $(OUT)/6_final.odb --lef $(VIEWS_WORK)/notch_obstruction.lef \
		--tech-lef $(TECH_LEF) > $(LOGS)/check_lef_bad.log 2>&1
	cat $(LOGS)/check_lef_bad.log
	grep -q '^FAIL: OBS TopMetal2 RECT .* lies in the notch' $(LOGS)/check_lef_bad.log
	! grep '^FAIL' $(LOGS)/check_lef_bad.log | grep -v 'lies in the notch'
