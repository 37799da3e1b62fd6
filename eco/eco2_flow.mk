# ECO 2 in metal on ECO 1's final databases, both revisions with the same change list
ECO2_OUT ?= build/eco2
FLIGHT_ECO2_OUT ?= build/flight_eco2
ECO2_START ?= $(ECO1_OUT)
FLIGHT_ECO2_START ?= $(FLIGHT_ECO1_OUT)
ECO2_PATCH ?= $(ECO2_OUT)/patch.json
SPARE_REACH ?= 150
GDS_MASKS = $(PYTHON_EXE) scripts/gds_masks.py --threads $(THREADS)

.PHONY: eco2-route flight-eco2-route eco2-finish flight-eco2-finish eco2-route-report flight-eco2-route-report \
	eco2-route-bad eco2-masks flight-eco2-masks eco2-masks-bad

eco2-route: $(ECO2_OUT)/5_1_eco2.odb
flight-eco2-route: $(FLIGHT_ECO2_OUT)/5_1_eco2.odb
eco2-finish: $(ECO2_OUT)/6_final.odb
flight-eco2-finish: $(FLIGHT_ECO2_OUT)/6_final.odb

# Reconnections, spares and the route of the changed nets on Metal2 to Metal4 (eco/eco2.tcl): $(1) the start's
# folder, $(2) the level's folder. The finishing stage runs unchanged, since it adds, moves and removes nothing.
define eco2_stage
	@mkdir -p $(2)/logs $(2)/reports
	cp $(1)/6_final.odb $(2)/start.odb
	$(call run,env IN=$(2)/start.odb OUT=$@ PATCH=$(ECO2_PATCH) REPORTS=$(2)/reports WORK=$(2)/scratch \
		SPARE_REACH=$(SPARE_REACH) THREADS=$(THREADS) $(OPENROAD) eco/eco2.tcl,$(2)/logs/5_1_eco2.log)
endef

$(ECO2_OUT)/5_1_eco2.stamp: $(ECO2_START)/6_final.odb $(ECO2_PATCH) FORCE
	$(call stamp,$(ECO2_START)/6_final.odb $(ECO2_PATCH) flow/kit.tcl scripts/checks.tcl eco/eco2.tcl,$(SPARE_REACH))

$(ECO2_OUT)/5_1_eco2.odb: $(ECO2_OUT)/5_1_eco2.stamp
	$(call eco2_stage,$(ECO2_START),$(ECO2_OUT))

$(ECO2_OUT)/6_final.stamp: $(ECO2_OUT)/5_1_eco2.odb FORCE
	$(call stamp,$(ECO2_OUT)/5_1_eco2.odb flow/kit.tcl flow/finish.tcl constraints/gunnison_func.sdc,)

$(ECO2_OUT)/6_final.odb: $(ECO2_OUT)/6_final.stamp
	$(call run,env IN=$(ECO2_OUT)/5_1_eco2.odb OUT=$@ THREADS=$(THREADS) $(OPENROAD) flow/finish.tcl,$(ECO2_OUT)/logs/6_finish.log)

$(FLIGHT_ECO2_OUT)/5_1_eco2.stamp: $(FLIGHT_ECO2_START)/6_final.odb $(ECO2_PATCH) FORCE
	$(call stamp,$(FLIGHT_ECO2_START)/6_final.odb $(ECO2_PATCH) flow/kit.tcl scripts/checks.tcl eco/eco2.tcl,$(SPARE_REACH))

$(FLIGHT_ECO2_OUT)/5_1_eco2.odb: $(FLIGHT_ECO2_OUT)/5_1_eco2.stamp
	$(call eco2_stage,$(FLIGHT_ECO2_START),$(FLIGHT_ECO2_OUT))

$(FLIGHT_ECO2_OUT)/6_final.stamp: $(FLIGHT_ECO2_OUT)/5_1_eco2.odb FORCE
	$(call stamp,$(FLIGHT_ECO2_OUT)/5_1_eco2.odb flow/kit.tcl flow/finish.tcl $(FLIGHT_SDC),)

$(FLIGHT_ECO2_OUT)/6_final.odb: $(FLIGHT_ECO2_OUT)/6_final.stamp
	$(call run,env IN=$(FLIGHT_ECO2_OUT)/5_1_eco2.odb OUT=$@ SDC=constraints/gunnison_flight_func.sdc THREADS=$(THREADS) \
		$(OPENROAD) flow/finish.tcl,$(FLIGHT_ECO2_OUT)/logs/6_finish.log)

eco2-route-report: $(ECO2_OUT)/5_1_eco2.odb
	@cat $(ECO2_OUT)/reports/5_1_eco2.txt

flight-eco2-route-report: $(FLIGHT_ECO2_OUT)/5_1_eco2.odb
	@cat $(FLIGHT_ECO2_OUT)/reports/5_1_eco2.txt

# The stage must fail when its route ends with violations. Stopped after its first iteration, the route of
# tests/cases/eco2_label_clear.json (the label count's clear term) left 5 violations in development, and the
# stage's rule check on the spliced wires found 3 of them.
eco2-route-bad: $(ECO2_START)/6_final.odb
	@rm -rf $(ECO2_OUT)/route-bad && mkdir -p $(ECO2_OUT)/route-bad
	cp $(ECO2_START)/6_final.odb $(ECO2_OUT)/route-bad/start.odb
	@if env IN=$(ECO2_OUT)/route-bad/start.odb OUT=$(ECO2_OUT)/route-bad/5_1_eco2.odb PATCH=tests/cases/eco2_label_clear.json \
		REPORTS=$(ECO2_OUT)/route-bad WORK=$(ECO2_OUT)/route-bad/scratch ROUTE_END_ITERATION=1 THREADS=$(THREADS) \
		$(OPENROAD) eco/eco2.tcl > $(ECO2_OUT)/route-bad/run.log 2>&1; then \
		echo "eco/eco2.tcl passed a route stopped after its first iteration"; exit 1; fi
	@grep -E '^FAIL eco2: detailed route left [1-9][0-9]* violations; (rule check found [0-9]+ violations around the change; )?the database' $(ECO2_OUT)/route-bad/run.log && \
		test -f $(ECO2_OUT)/route-bad/5_1_eco2_rejected.odb && test ! -f $(ECO2_OUT)/route-bad/5_1_eco2.odb || \
		{ tail -n 20 $(ECO2_OUT)/route-bad/run.log; echo "eco/eco2.tcl failed, but not on the route's violations alone"; exit 1; }

# masks changed against the start, by XOR of the two GDS
eco2-masks: $(ECO2_OUT)/6_final.odb
	$(call run,$(GDS_MASKS) --start $(ECO2_START)/6_final.gds --eco $(ECO2_OUT)/6_final.gds \
		--report $(ECO2_OUT)/reports/masks.txt,$(ECO2_OUT)/logs/masks.log)
	@grep -vE '^#' $(ECO2_OUT)/reports/masks.txt

flight-eco2-masks: $(FLIGHT_ECO2_OUT)/6_final.odb
	$(call run,$(GDS_MASKS) --start $(FLIGHT_ECO2_START)/6_final.gds --eco $(FLIGHT_ECO2_OUT)/6_final.gds \
		--report $(FLIGHT_ECO2_OUT)/reports/masks.txt,$(FLIGHT_ECO2_OUT)/logs/masks.log)
	@grep -vE '^#' $(FLIGHT_ECO2_OUT)/reports/masks.txt

# The start's GDS with one logic cell moved by a site must fail on base layers, and on no held layer.
ECO2_MASKS_BAD = $(ECO2_OUT)/masks-bad
eco2-masks-bad: $(ECO2_START)/6_final.odb
	@rm -rf $(ECO2_MASKS_BAD) && mkdir -p $(ECO2_MASKS_BAD)
	$(call run,$(PYTHON_EXE) scripts/gds_move_cell.py --in $(ECO2_START)/6_final.gds --out $(ECO2_MASKS_BAD)/moved.gds,$(ECO2_MASKS_BAD)/move.log)
	@cat $(ECO2_MASKS_BAD)/move.log
	@if $(GDS_MASKS) --start $(ECO2_START)/6_final.gds --eco $(ECO2_MASKS_BAD)/moved.gds --report $(ECO2_MASKS_BAD)/masks.txt \
		> $(ECO2_MASKS_BAD)/masks.log 2>&1; then echo "gds_masks passed a GDS with a moved cell"; exit 1; fi
	@grep -E '^FAIL masks: .*Activ\.drawing \(base\)' $(ECO2_MASKS_BAD)/masks.log && ! grep -qE '^FAIL masks: .*\(held\)' $(ECO2_MASKS_BAD)/masks.log || \
		{ tail -n 20 $(ECO2_MASKS_BAD)/masks.log; echo "gds_masks failed, but not on the moved cell's base layers alone"; exit 1; }

# own checks of both revisions with ECO 2
# The base's own checks run in a make with ECO_LEVEL set on ECO 2's folders, as ECO 1's do. ECO 2 leaves the scan
# chains, their order and the clock tree of ECO 1 as they are, so the chain lengths and the scan order are ECO 1's.
ECO2_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 OUT=$(ECO2_OUT) FLIGHT_OUT=$(FLIGHT_ECO2_OUT) ECO1_BASE=$(ECO1_BASE)
ECO2_CLOCK_SPEF = SPEF_SLOW=$(ECO2_OUT)/6_final_slow.spef SPEF_TYP=$(ECO2_OUT)/6_final.spef SPEF_FAST=$(ECO2_OUT)/6_final_fast.spef
FLIGHT_ECO2_CLOCK_SPEF = SPEF_SLOW=$(FLIGHT_ECO2_OUT)/6_final_slow.spef SPEF_TYP=$(FLIGHT_ECO2_OUT)/6_final.spef \
	SPEF_FAST=$(FLIGHT_ECO2_OUT)/6_final_fast.spef SDC=constraints/gunnison_flight_func.sdc

ECO2_CHECKS = eco2-route-report eco2-route-bad eco2-masks eco2-masks-bad eco2-spare-report eco2-patch-bad eco2-bench eco2-bench-bad \
	eco2-floorplan eco2-scan-shift eco2-clock-report eco2-clock-layers eco2-four-state eco2-four-state-bad eco2-read-data
FLIGHT_ECO2_CHECKS = flight-eco2-route-report flight-eco2-masks flight-eco2-spare-report flight-eco2-checks flight-eco2-scan-shift \
	flight-eco2-clock-report flight-eco2-four-state flight-eco2-four-state-bad flight-eco2-views

.PHONY: eco2-checks flight-eco2-all-checks $(ECO2_CHECKS) $(FLIGHT_ECO2_CHECKS)

eco2-floorplan: $(ECO2_OUT)/6_final.odb
	$(call run,env DB=$(ECO2_OUT)/6_final.odb CHAIN_LENGTHS='$(ECO1_CHAIN_LENGTHS)' $(CHECK_FLOORPLAN),$(ECO2_OUT)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL|note)' $(ECO2_OUT)/logs/check_floorplan.log

eco2-clock-report: $(ECO2_OUT)/6_final.odb
	$(call clock_report,$(ECO2_OUT)/6_final.odb,$(ECO2_CLOCK_SPEF) NEW_REGISTERS='$(ECO1_NEW_REGISTERS)',$(ECO2_OUT)/logs/clock_report.log)

flight-eco2-clock-report: $(FLIGHT_ECO2_OUT)/6_final.odb
	$(call clock_report,$(FLIGHT_ECO2_OUT)/6_final.odb,$(FLIGHT_ECO2_CLOCK_SPEF) NEW_REGISTERS='$(ECO1_NEW_REGISTERS)',$(FLIGHT_ECO2_OUT)/logs/clock_report.log)

eco2-clock-layers eco2-read-data: $(ECO2_OUT)/6_final.odb
	@$(ECO2_MAKE) $(patsubst eco2-%,%,$@)

eco2-scan-shift: $(ECO2_OUT)/6_final.odb
	@$(ECO2_MAKE) SCAN_ORDER=$(ECO1_ORDER) scan-shift

flight-eco2-scan-shift: $(FLIGHT_ECO2_OUT)/6_final.odb
	@$(MAKE) --no-print-directory ECO_LEVEL=1 OUT=$(FLIGHT_ECO2_OUT) SCAN_ORDER=$(ECO1_ORDER) scan-shift

eco2-four-state eco2-four-state-bad: $(ECO2_OUT)/6_final.odb
	@$(ECO2_MAKE) $(patsubst eco2-four-state%,four-state-routed%,$@)

flight-eco2-checks flight-eco2-four-state flight-eco2-four-state-bad flight-eco2-views: $(FLIGHT_ECO2_OUT)/6_final.odb
	@$(ECO2_MAKE) $(patsubst flight-eco2-%,%,$(subst flight-eco2-four-state,four-state-flight,$(subst flight-eco2-checks,flight-checks,$@)))

# Every check runs, whatever an earlier one gave.
eco2-checks:
	@status=0; for check in $(ECO2_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

flight-eco2-all-checks:
	@status=0; for check in $(FLIGHT_ECO2_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

# Each level with ECO 2 needs the patched synthesized netlist too, which its sign-off compares.
.PHONY: eco2 flight-eco2
eco2: eco2-finish eco2-patch
flight-eco2: flight-eco2-finish eco2-patch
