# Speed grade at 7.50 ns: ECO 2's function built from patched copies of the released sources, through the
# released stage scripts with the grade's own constraints, a spare-array stage after stitching and a stage after
# the tree that pulls each bank's clock ahead of its read-data registers
FAST_OUT = build/fast
FAST_FLIGHT_OUT = build/flight_fast
FAST_SRC = $(FAST_OUT)/src
FAST_JSON = grade/gunnison_fast.json
FAST_FUNC_SDC = constraints/gunnison_fast_func.sdc
FAST_SHIFT_SDC = constraints/gunnison_fast_shift.sdc
FAST_FLIGHT_FUNC_SDC = constraints/gunnison_flight_fast_func.sdc
FAST_FLIGHT_SHIFT_SDC = constraints/gunnison_flight_fast_shift.sdc
FAST_PATCHES = $(ECO2_PATCHES)
FAST_ABC_CLOCK_PS = 7500

# bank clock stage: the least lead of each bank's clock over its read-data registers at the slow corner, in ns, and
# the most tree levels that it climbs for it
BANK_CLOCK_LEAD = 0.05
BANK_CLOCK_CLIMBS = 4
BANK_CLOCK_SETTINGS = BANK_CLOCK_LEAD=$(BANK_CLOCK_LEAD) BANK_CLOCK_CLIMBS=$(BANK_CLOCK_CLIMBS)
BANK_CLOCK_VALUES = $(BANK_CLOCK_LEAD) $(BANK_CLOCK_CLIMBS)

FAST_MAKE = $(MAKE) --no-print-directory OUT=$(FAST_OUT) FLIGHT_OUT=$(FAST_FLIGHT_OUT) DESIGN_JSON=$(FAST_JSON) \
	FUNC_SDC=$(FAST_FUNC_SDC) SDC_FILES='$(FAST_FUNC_SDC) $(FAST_SHIFT_SDC)' ABC_CLOCK_PS=$(FAST_ABC_CLOCK_PS) \
	CTS_IN=$(FAST_OUT)/4_1_spares.odb GRT_IN=$(FAST_OUT)/5_0_clock.odb \
	FLIGHT_TCL=grade/flight_fast.tcl FLIGHT_FUNC_SDC=$(FAST_FLIGHT_FUNC_SDC) \
	FLIGHT_SDC='$(FAST_FLIGHT_FUNC_SDC) $(FAST_FLIGHT_SHIFT_SDC) $(FAST_FUNC_SDC) $(FAST_SHIFT_SDC)'

# The grade's folders are built with the grade's settings alone.
ifneq ($(filter $(FAST_OUT) $(FAST_FLIGHT_OUT),$(OUT) $(FLIGHT_OUT)),)
ifneq ($(FUNC_SDC),$(FAST_FUNC_SDC))
$(error OUT=$(OUT) is a folder of the speed grade: build it with the fast-* targets)
endif
endif

.PHONY: grade-files grade-files-check fast-src fast-synth fast-place fast-cts fast-global-route fast-finish \
	flight-fast fast-all

# constraints, sign-off settings and design description of the grade, written from the released ones
grade-files:
	$(PYTHON) scripts/make_grade.py

grade-files-check:
	$(PYTHON) scripts/make_grade.py --check

# patched copies of the RTL, bench and model
$(FAST_OUT)/src.stamp: FORCE
	$(call stamp,$(ECO1_SOURCES) $(FAST_PATCHES),)

$(FAST_SRC)/done: $(FAST_OUT)/src.stamp
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC) && cp -r rtl tb model $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

fast-src: $(FAST_SRC)/done

fast-synth: $(FAST_SRC)/done
	@$(FAST_MAKE) $(FAST_OUT)/1_synth.v

fast-place: $(FAST_SRC)/done
	@$(FAST_MAKE) $(FAST_OUT)/4_1_spares.odb

fast-cts: $(FAST_SRC)/done
	@$(FAST_MAKE) $(FAST_OUT)/5_0_clock.odb

fast-global-route: $(FAST_SRC)/done
	@$(FAST_MAKE) $(FAST_OUT)/5_1_grt.odb

fast-finish: $(FAST_SRC)/done
	@$(FAST_MAKE) $(FAST_OUT)/6_final.odb

flight-fast: $(FAST_SRC)/done
	@$(FAST_MAKE) $(FAST_FLIGHT_OUT)/6_final.odb

ifndef ECO_LEVEL
# spare array on the stitched placement, ahead of the tree
$(OUT)/4_1_spares.stamp: $(OUT)/4_place.odb FORCE
	$(call stamp,$(OUT)/4_place.odb flow/kit.tcl grade/spares.tcl eco/spares.tcl,$(SPARE_VALUES))

$(OUT)/4_1_spares.odb: $(OUT)/4_1_spares.stamp
	$(call run,env IN=$(OUT)/4_place.odb OUT=$@ REPORTS=$(REPORTS) $(SPARE_SETTINGS) $(OPENROAD) grade/spares.tcl,$(LOGS)/4_1_spares.log)

# bank clocks ahead of their read-data registers, and the spare flip-flops held again
$(OUT)/5_0_clock.stamp: $(OUT)/5_cts.odb FORCE
	$(call stamp,$(OUT)/5_cts.odb flow/kit.tcl grade/bank_clock.tcl $(FUNC_SDC),$(BANK_CLOCK_VALUES))

$(OUT)/5_0_clock.odb: $(OUT)/5_0_clock.stamp
	$(call run,env IN=$(OUT)/5_cts.odb OUT=$@ SDC=$(FUNC_SDC) REPORTS=$(REPORTS) $(BANK_CLOCK_SETTINGS) \
		$(OPENROAD) grade/bank_clock.tcl,$(LOGS)/5_0_clock.log)
endif
