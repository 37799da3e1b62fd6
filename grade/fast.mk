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
FAST_PATCHES = $(ECO2_PATCHES) grade/fast_rtl.patch
FAST_ABC_CLOCK_PS = 7500

# bank clock stage: the least lead of each bank's clock over its read-data registers at the slow corner, in ns, the
# most tree levels that it climbs for it, and how far ahead of the tree's latest sink it may come
BANK_CLOCK_LEAD = 0.05
BANK_CLOCK_CLIMBS = 4

# The bank clock stage works on placement estimates, and on the first closing trial the routed tree put a bank
# 0.16 ns further ahead of the latest sink than the estimates had it (0.515 against 0.672 ns, skew limit 0.6 ns).
# A bank may therefore come at most 0.40 ns ahead of the latest sink there.
BANK_CLOCK_SKEW = 0.40
BANK_CLOCK_SETTINGS = BANK_CLOCK_LEAD=$(BANK_CLOCK_LEAD) BANK_CLOCK_CLIMBS=$(BANK_CLOCK_CLIMBS) BANK_CLOCK_SKEW=$(BANK_CLOCK_SKEW)
BANK_CLOCK_VALUES = $(BANK_CLOCK_LEAD) $(BANK_CLOCK_CLIMBS) $(BANK_CLOCK_SKEW)

# setup margin of the repair on the placement, in ns
PLACE_SETUP_MARGIN = 0.1

# The grade keeps release 1.6's die, which CELL_AREA fixed at RTL freeze, so its floorplan check judges the outline
# against that cell area (53% at the start). The grade's own netlist starts at 54.1% on it.
FAST_MAKE = $(MAKE) --no-print-directory $(FAST_MAKE_FLAGS) OUT=$(FAST_OUT) FLIGHT_OUT=$(FAST_FLIGHT_OUT) DESIGN_JSON=$(FAST_JSON) \
	SYNTH_TCL=grade/synth.tcl FUNC_SDC=$(FAST_FUNC_SDC) SDC=$(FAST_FUNC_SDC) FLOORPLAN_DB=$(FAST_OUT)/4_2_spares.odb SDC_FILES='$(FAST_FUNC_SDC) $(FAST_SHIFT_SDC)' ABC_CLOCK_PS=$(FAST_ABC_CLOCK_PS) \
	ECO_TCL=grade/eco_fast.tcl ECO_INPUTS='flow/eco.tcl grade/eco_fast.tcl grade/sizing.tcl' \
	GRT_TCL=grade/global_route_fast.tcl GRT_INPUTS='grade/global_route_fast.tcl grade/sizing.tcl' CTS_IN=$(FAST_OUT)/4_2_spares.odb GRT_IN=$(FAST_OUT)/5_0_repair.odb \
	FLIGHT_TCL=grade/flight_fast.tcl FLIGHT_INPUTS='grade/eco_fast.tcl grade/sizing.tcl' FLIGHT_FUNC_SDC=$(FAST_FLIGHT_FUNC_SDC) \
	FLIGHT_SDC='$(FAST_FLIGHT_FUNC_SDC) $(FAST_FLIGHT_SHIFT_SDC) $(FAST_FUNC_SDC) $(FAST_SHIFT_SDC)' \
	CELL_AREA=$(CELL_AREA)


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
	@$(FAST_MAKE) $(FAST_OUT)/4_2_spares.odb

fast-cts: $(FAST_SRC)/done
	@$(FAST_MAKE) $(FAST_OUT)/5_0_repair.odb

fast-global-route: $(FAST_SRC)/done
	@$(FAST_MAKE) $(FAST_OUT)/5_1_grt.odb

fast-finish: $(FAST_SRC)/done
	@$(FAST_MAKE) $(FAST_OUT)/6_final.odb

flight-fast: $(FAST_SRC)/done
	@$(FAST_MAKE) $(FAST_FLIGHT_OUT)/6_final.odb

ifndef ECO_LEVEL
# setup repair on the placement, against the bank clocks' planned lead
$(OUT)/4_1_repair.stamp: $(OUT)/4_place.odb FORCE
	$(call stamp,$(OUT)/4_place.odb flow/kit.tcl grade/place_repair.tcl $(FUNC_SDC),$(BANK_CLOCK_LEAD) $(PLACE_SETUP_MARGIN))

$(OUT)/4_1_repair.odb: $(OUT)/4_1_repair.stamp
	$(call run,env IN=$(OUT)/4_place.odb OUT=$@ SDC=$(FUNC_SDC) REPORTS=$(REPORTS) BANK_CLOCK_LEAD=$(BANK_CLOCK_LEAD) \
		PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN) $(OPENROAD) grade/place_repair.tcl,$(LOGS)/4_1_repair.log)

# spare array on the stitched and repaired placement, ahead of the tree
$(OUT)/4_2_spares.stamp: $(OUT)/4_1_repair.odb FORCE
	$(call stamp,$(OUT)/4_1_repair.odb flow/kit.tcl grade/spares.tcl eco/spares.tcl,$(SPARE_VALUES))

$(OUT)/4_2_spares.odb: $(OUT)/4_2_spares.stamp
	$(call run,env IN=$(OUT)/4_1_repair.odb OUT=$@ REPORTS=$(REPORTS) $(SPARE_SETTINGS) $(OPENROAD) grade/spares.tcl,$(LOGS)/4_2_spares.log)

# bank clocks ahead of their read-data registers, and the spare flip-flops held again
$(OUT)/5_0_clock.stamp: $(OUT)/5_cts.odb FORCE
	$(call stamp,$(OUT)/5_cts.odb flow/kit.tcl grade/bank_clock.tcl $(FUNC_SDC),$(BANK_CLOCK_VALUES))

$(OUT)/5_0_clock.odb: $(OUT)/5_0_clock.stamp
	$(call run,env IN=$(OUT)/5_cts.odb OUT=$@ SDC=$(FUNC_SDC) REPORTS=$(REPORTS) $(BANK_CLOCK_SETTINGS) \
		$(OPENROAD) grade/bank_clock.tcl,$(LOGS)/5_0_clock.log)

# rebuffer rows out, and setup and hold repaired against the tree
$(OUT)/5_0_repair.stamp: $(OUT)/5_0_clock.odb FORCE
	$(call stamp,$(OUT)/5_0_clock.odb flow/kit.tcl grade/tree_repair.tcl $(FUNC_SDC),)

$(OUT)/5_0_repair.odb: $(OUT)/5_0_repair.stamp
	$(call run,env IN=$(OUT)/5_0_clock.odb OUT=$@ SDC=$(FUNC_SDC) REPORTS=$(REPORTS) $(OPENROAD) grade/tree_repair.tcl,$(LOGS)/5_0_repair.log)
endif

# trial reports on the placed grade: the worst path of each unit and bank at the slow corner with the bank
# clocks' planned lead, the congestion map of a trial global route, and the placed picture
FAST_PLACED = $(FAST_OUT)/4_2_spares.odb
FAST_REPORTS = $(FAST_OUT)/reports
FAST_LOGS = $(FAST_OUT)/logs
FAST_PATHS = env DB=$(FAST_PLACED) SDC=$(FAST_FUNC_SDC) BANK_LEAD=$(BANK_CLOCK_LEAD) $(OPENROAD) scripts/unit_paths.tcl

.PHONY: fast-paths fast-paths-bad fast-congestion fast-map

fast-paths: $(FAST_PLACED)
	$(call run,env REPORT=$(FAST_REPORTS)/unit_paths_placed.rpt $(FAST_PATHS),$(FAST_LOGS)/unit_paths_placed.log)
	@grep -E '^(slow|unit|bank|PASS|FAIL)' $(FAST_LOGS)/unit_paths_placed.log | tee $(FAST_REPORTS)/unit_paths_placed.txt

# a limit above every path's slack must fail
fast-paths-bad: $(FAST_PLACED)
	@if env REPORT=$(FAST_REPORTS)/unit_paths_bad.rpt SLACK_LIMIT=50 $(FAST_PATHS) > $(FAST_LOGS)/unit_paths_bad.log 2>&1; then \
		echo "unit_paths passed with a slack limit of 50 ns"; exit 1; fi
	@grep -E '^FAIL paths: [0-9]+ units or banks below 50' $(FAST_LOGS)/unit_paths_bad.log || \
		{ tail -n 20 $(FAST_LOGS)/unit_paths_bad.log; echo "unit_paths failed, but not on the limit"; exit 1; }

fast-congestion: $(FAST_PLACED)
	$(call run,env DB=$(FAST_PLACED) OUT=$(FAST_REPORTS)/congestion_placed.tsv $(OPENROAD) scripts/congestion_map.tcl,$(FAST_LOGS)/congestion_placed.log)
	@grep -E '^gcells|GRT-0096|overflow' $(FAST_LOGS)/congestion_placed.log | tail -n 12
	$(PYTHON_EXE) scripts/spare_map.py $(FAST_REPORTS)/congestion_placed.tsv --congestion --out $(FAST_REPORTS)/congestion_placed.png

fast-map: $(FAST_PLACED)
	$(call run,env DB=$(FAST_PLACED) OUT=$(FAST_REPORTS)/placed_map.tsv $(OPENROAD) scripts/spare_map.tcl,$(FAST_LOGS)/placed_map.log)
	$(PYTHON_EXE) scripts/spare_map.py $(FAST_REPORTS)/placed_map.tsv --relief '$(SPARE_RELIEF)' --out $(FAST_REPORTS)/placed_map.png

# bank clocks against their read-data registers, at every corner: on the final database with its extracted
# parasitics, or on another database with placement estimates (BANK_CLOCK_DB=build/fast/5_0_clock.odb
# BANK_CLOCK_SPEF=)
BANK_CLOCK_DB ?= $(FAST_OUT)/6_final.odb
BANK_CLOCK_SPEF ?= SPEF_SLOW=$(FAST_OUT)/6_final_slow.spef SPEF_TYP=$(FAST_OUT)/6_final.spef SPEF_FAST=$(FAST_OUT)/6_final_fast.spef
BANK_CLOCK_BAD = $(FAST_OUT)/damaged/late_bank.odb
BANK_CLOCK_BAD_BANK = u_train_accum.bank\[3\].u_sram.u_macro

.PHONY: fast-bank-clock fast-bank-clock-bad

fast-bank-clock:
	$(call run,env DB=$(BANK_CLOCK_DB) $(BANK_CLOCK_SPEF) SDC=$(FAST_FUNC_SDC) THREADS=$(THREADS) $(OPENROAD) scripts/bank_clock_report.tcl,$(FAST_LOGS)/bank_clock.log)
	@grep -E '^(PASS|FAIL)|^  |corner' $(FAST_LOGS)/bank_clock.log

# bank 3's clock behind three more buffers must fail on that bank alone, at every corner
fast-bank-clock-bad:
	@mkdir -p $(dir $(BANK_CLOCK_BAD))
	$(call run,env IN=$(BANK_CLOCK_DB) OUT=$(BANK_CLOCK_BAD) BANK='$(BANK_CLOCK_BAD_BANK)' $(OPENROAD) scripts/late_bank.tcl,$(BANK_CLOCK_BAD).log)
	@if env DB=$(BANK_CLOCK_BAD) $(BANK_CLOCK_SPEF) SDC=$(FAST_FUNC_SDC) THREADS=$(THREADS) $(OPENROAD) scripts/bank_clock_report.tcl \
		> $(BANK_CLOCK_BAD).report.log 2>&1; then echo "bank_clock_report passed $(BANK_CLOCK_BAD)"; exit 1; fi
	@grep -E '^FAIL' $(BANK_CLOCK_BAD).report.log
	@test "$$(grep -Ec '^FAIL (slow|typ|fast) bank clock after its read-data registers: u_train_accum.bank\[3\].u_sram.u_macro$$' $(BANK_CLOCK_BAD).report.log)" = \
		"$$(grep -Ec '^FAIL (slow|typ|fast) ' $(BANK_CLOCK_BAD).report.log)" && \
		test "$$(grep -Ec '^FAIL (slow|typ|fast) ' $(BANK_CLOCK_BAD).report.log)" -ge 2 || \
		{ echo "bank_clock_report failed, but not on bank 3 alone at every corner"; exit 1; }

# own checks of both revisions of the grade, each run whatever an earlier one gave
FAST_CHECKS = check-floorplan check-floorplan-bad scan-shift scan-shift-bad four-state-routed four-state-routed-bad \
	clock-report clock-report-bad clock-layers clock-layers-bad read-data read-data-bad eco-budget eco-budget-bad \
	fast-bank-clock fast-bank-clock-bad fast-spare-report
FLIGHT_FAST_CHECKS = flight-checks four-state-flight four-state-flight-bad flight-fast-bank-clock flight-fast-spare-report views
FAST_FLIGHT_SPEF = SPEF_SLOW=$(FAST_FLIGHT_OUT)/6_final_slow.spef SPEF_TYP=$(FAST_FLIGHT_OUT)/6_final.spef \
	SPEF_FAST=$(FAST_FLIGHT_OUT)/6_final_fast.spef

.PHONY: fast-checks flight-fast-checks fast-spare-report flight-fast-spare-report flight-fast-bank-clock

fast-checks: $(FAST_SRC)/done
	@status=0; for check in $(FAST_CHECKS); do \
		echo "=== $$check"; $(FAST_MAKE) $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

flight-fast-checks: $(FAST_SRC)/done
	@status=0; for check in $(FLIGHT_FAST_CHECKS); do \
		echo "=== $$check"; $(FAST_MAKE) $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

# The own checks name no database as a prerequisite, so that a check never rebuilds a level, and a missing
# database fails the check.
fast-spare-report:
	$(call spare_report,$(FAST_OUT)/6_final.odb,$(FAST_LOGS),)

flight-fast-spare-report:
	$(call spare_report,$(FAST_FLIGHT_OUT)/6_final.odb,$(FAST_FLIGHT_OUT)/logs,)

flight-fast-bank-clock:
	@$(MAKE) --no-print-directory fast-bank-clock BANK_CLOCK_DB=$(FAST_FLIGHT_OUT)/6_final.odb BANK_CLOCK_SPEF='$(FAST_FLIGHT_SPEF)' \
		FAST_LOGS=$(FAST_FLIGHT_OUT)/logs FAST_FUNC_SDC=$(FAST_FLIGHT_FUNC_SDC)

# Both levels of the grade from one make, once its base is finished: the flight ECO and the base's sign-off and
# checks side by side, then the flight's sign-off and checks. The counts never add up to more than 15 cores:
#   fast                 synthesis to the grade's final database (8, alone)
#   flight-fast-db       the flight ECO on it (6)
#   branch-fast          sign-off and own checks of gunnison_fast (5)
#   branch-flight-fast   sign-off and own checks of gunnison_flight_fast (6, once the flight ECO has ended)
# Every step runs, whatever another gave, and records its name, start, end and status in
# build/signoff_fast_times.txt, and the target fails if any step failed. SIGNOFF_ARGS can add --record or --release.
FAST_TIMES = build/signoff_fast_times.txt

.PHONY: signoff-fast flight-fast-db branch-fast branch-flight-fast

signoff-fast:
	@mkdir -p build && : > $(FAST_TIMES)
	@$(call fast_timed,fast,$(MAKE) --no-print-directory THREADS=8 fast-finish) || { cat $(FAST_TIMES); exit 1; }
	@$(MAKE) --no-print-directory -k -j 4 branch-fast branch-flight-fast || true
	@for log in $(FAST_LOGS)/signoff.log $(FAST_FLIGHT_OUT)/logs/signoff.log; do echo "=== $$log"; tail -n 30 $$log; done
	@cat $(FAST_TIMES)
	@awk '$$4 != 0 { print "FAIL step " $$1; failed = 1 } END { exit failed }' $(FAST_TIMES)

define fast_timed
	start=$$(date +%s); $(2) && code=0 || code=$$?; echo "$(1) $$start $$(date +%s) $$code" >> $(FAST_TIMES); test $$code = 0
endef

flight-fast-db:
	@$(call fast_timed,flight-fast,$(MAKE) --no-print-directory THREADS=6 flight-fast)

branch-fast:
	@mkdir -p $(FAST_LOGS); echo "=== signoff gunnison_fast, into $(FAST_LOGS)/signoff.log"; \
	$(call fast_timed,signoff-fast,signoff run signoff/gunnison_fast.toml -j 5 $(SIGNOFF_ARGS) > $(FAST_LOGS)/signoff.log 2>&1) || true; \
	$(call fast_timed,fast-checks,$(MAKE) --no-print-directory THREADS=5 fast-checks) || true

branch-flight-fast: flight-fast-db
	@mkdir -p $(FAST_FLIGHT_OUT)/logs; echo "=== signoff gunnison_flight_fast, into $(FAST_FLIGHT_OUT)/logs/signoff.log"; \
	$(call fast_timed,signoff-flight-fast,signoff run signoff/gunnison_flight_fast.toml -j 6 $(SIGNOFF_ARGS) > $(FAST_FLIGHT_OUT)/logs/signoff.log 2>&1) || true; \
	$(call fast_timed,flight-fast-checks,$(MAKE) --no-print-directory THREADS=6 flight-fast-checks) || true
