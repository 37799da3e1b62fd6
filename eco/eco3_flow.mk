# ECO 3 in metal on ECO 2's final databases of both revisions, from one hand-written change list
# (tests/cases/eco3_changes.json). Each revision's list takes its drivers from that revision's own buffers, and
# each is checked against a synthesis of the ECO 3 RTL. The synthesized netlist with the list applied is ECO 3's
# netlist for the equivalence.
ECO3_START ?= $(ECO2_OUT)
FLIGHT_ECO3_START ?= $(FLIGHT_ECO2_OUT)
ECO3_CHANGES = tests/cases/eco3_changes.json
ECO3_DEV = $(ECO3_OUT)/patch
ECO3_SYNTH = $(ECO3_DEV)/synth
ECO3_DESIGN = $(ECO3_DEV)/design.json
ECO3_PATCH_RUN = $(PYTHON) scripts/eco3_patch.py --reference $(ECO3_SYNTH)/1_synth.v --changes $(ECO3_CHANGES) \
	--liberty $(KIT_LIBERTY)

# The stamp of the Makefile also creates the base's log folders, which this file must not touch.
define eco3_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

.PHONY: eco3 flight-eco3 eco3-patch eco3-patch-bad eco3-route flight-eco3-route eco3-finish flight-eco3-finish

# synthesis of the ECO 3 RTL with the base's script and settings
$(ECO3_DESIGN): $(ECO3_SRC)/done $(ECO3_JSON)
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [os.path.join(sys.argv[2], "rtl", os.path.basename(name)) for name in design["files"]]; \
		design["generator"] = "eco/eco3_flow.mk from " + sys.argv[1]; json.dump(design, sys.stdout, indent=2)' \
		$(ECO3_JSON) $(ECO3_SRC) > $@

$(ECO3_SYNTH)/1_synth.stamp: $(ECO3_DESIGN) FORCE
	$(call eco3_stamp,$(ECO3_DESIGN) $(addprefix $(ECO3_SRC)/,$(RTL_FILES)) flow/synth.tcl,$(NUM_CLASSES) \
		$(STDCELL_SLOW_LIB) $(SRAM_DIR) $(DONT_USE_CELLS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF) $(ABC_CLOCK_PS) \
		$(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS))

$(ECO3_SYNTH)/1_synth.v: $(ECO3_SYNTH)/1_synth.stamp
	@mkdir -p $(ECO3_SYNTH)/logs
	$(call run,env OUT_DIR=$(ECO3_SYNTH) DESIGN_JSON=$(ECO3_DESIGN) yosys -c flow/synth.tcl,$(ECO3_SYNTH)/logs/1_synth.log)

# the list resolved on a revision's routed netlist and placed DEF: $(1) the start's folder, $(2) the level's
define eco3_resolve
	@mkdir -p $(2)/logs $(2)/reports
	$(call run,$(ECO3_PATCH_RUN) --input $(1)/6_final.v --def $(1)/6_final.def --json $@ \
		--report $(2)/reports/patch.txt,$(2)/logs/patch.log)
	@grep -E '^(PASS|FAIL|check)' $(2)/logs/patch.log
endef

$(ECO3_OUT)/patch.stamp: $(ECO3_SYNTH)/1_synth.v $(ECO3_START)/6_final.odb FORCE
	$(call eco3_stamp,$(ECO3_SYNTH)/1_synth.v $(ECO3_START)/6_final.v $(ECO3_START)/6_final.def $(ECO3_CHANGES) \
		scripts/eco3_patch.py scripts/eco2_patch.py scripts/eco_patch.py,$(KIT_LIBERTY))

$(ECO3_OUT)/patch.json: $(ECO3_OUT)/patch.stamp
	$(call eco3_resolve,$(ECO3_START),$(ECO3_OUT))

$(FLIGHT_ECO3_OUT)/patch.stamp: $(ECO3_SYNTH)/1_synth.v $(FLIGHT_ECO3_START)/6_final.odb FORCE
	$(call eco3_stamp,$(ECO3_SYNTH)/1_synth.v $(FLIGHT_ECO3_START)/6_final.v $(FLIGHT_ECO3_START)/6_final.def $(ECO3_CHANGES) \
		scripts/eco3_patch.py scripts/eco2_patch.py scripts/eco_patch.py,$(KIT_LIBERTY))

$(FLIGHT_ECO3_OUT)/patch.json: $(FLIGHT_ECO3_OUT)/patch.stamp
	$(call eco3_resolve,$(FLIGHT_ECO3_START),$(FLIGHT_ECO3_OUT))

# ECO 2's synthesized netlist with the list applied, for the equivalence of both revisions
$(ECO3_DEV)/netlist.stamp: $(ECO3_SYNTH)/1_synth.v $(ECO2_OUT)/1_synth.v FORCE
	$(call eco3_stamp,$(ECO3_SYNTH)/1_synth.v $(ECO2_OUT)/1_synth.v $(ECO3_CHANGES) scripts/eco3_patch.py \
		scripts/eco2_patch.py scripts/eco_patch.py,$(KIT_LIBERTY))

$(ECO3_OUT)/1_synth.v: $(ECO3_DEV)/netlist.stamp
	@mkdir -p $(ECO3_DEV)/logs
	$(call run,$(ECO3_PATCH_RUN) --input $(ECO2_OUT)/1_synth.v --json $(ECO3_DEV)/synth_patch.json \
		--report $(ECO3_DEV)/synth_patch.txt --write-netlist $@,$(ECO3_DEV)/logs/synth_patch.log)
	@grep -E '^(PASS|FAIL)' $(ECO3_DEV)/logs/synth_patch.log

eco3-patch: $(ECO3_OUT)/patch.json $(ECO3_OUT)/1_synth.v

# Reconnections, spares and the route of the changed nets (ECO 2's stage, eco/eco3.tcl). The finishing stage runs
# unchanged, since it adds, moves and removes nothing. The first round of the route leaves the violations that the
# wires kept on trimmed nets cause beside the pins that those nets lost, and only the second round, which routes
# those nets afresh, clears them, so each round stops after 16 iterations.
ECO3_ROUTE_ITERATIONS = 16
define eco3_stage
	@mkdir -p $(2)/logs $(2)/reports
	cp $(1)/6_final.odb $(2)/start.odb
	$(call run,env IN=$(2)/start.odb OUT=$@ PATCH=$(2)/patch.json REPORTS=$(2)/reports WORK=$(2)/scratch \
		SPARE_REACH=$(SPARE_REACH) ROUTE_END_ITERATION=$(ECO3_ROUTE_ITERATIONS) THREADS=$(THREADS) \
		$(OPENROAD) eco/eco3.tcl,$(2)/logs/5_1_eco3.log)
endef

eco3-route: $(ECO3_OUT)/5_1_eco3.odb
flight-eco3-route: $(FLIGHT_ECO3_OUT)/5_1_eco3.odb
eco3-finish: $(ECO3_OUT)/6_final.odb
flight-eco3-finish: $(FLIGHT_ECO3_OUT)/6_final.odb

$(ECO3_OUT)/5_1_eco3.stamp: $(ECO3_START)/6_final.odb $(ECO3_OUT)/patch.json FORCE
	$(call eco3_stamp,$(ECO3_START)/6_final.odb $(ECO3_OUT)/patch.json flow/kit.tcl scripts/checks.tcl eco/eco2.tcl \
		eco/eco3.tcl,$(SPARE_REACH) $(ECO3_ROUTE_ITERATIONS))

$(ECO3_OUT)/5_1_eco3.odb: $(ECO3_OUT)/5_1_eco3.stamp
	$(call eco3_stage,$(ECO3_START),$(ECO3_OUT))

$(ECO3_OUT)/6_final.stamp: $(ECO3_OUT)/5_1_eco3.odb FORCE
	$(call eco3_stamp,$(ECO3_OUT)/5_1_eco3.odb flow/kit.tcl flow/finish.tcl constraints/gunnison_func.sdc,)

$(ECO3_OUT)/6_final.odb: $(ECO3_OUT)/6_final.stamp
	$(call run,env IN=$(ECO3_OUT)/5_1_eco3.odb OUT=$@ THREADS=$(THREADS) $(OPENROAD) flow/finish.tcl,$(ECO3_OUT)/logs/6_finish.log)

$(FLIGHT_ECO3_OUT)/5_1_eco3.stamp: $(FLIGHT_ECO3_START)/6_final.odb $(FLIGHT_ECO3_OUT)/patch.json FORCE
	$(call eco3_stamp,$(FLIGHT_ECO3_START)/6_final.odb $(FLIGHT_ECO3_OUT)/patch.json flow/kit.tcl scripts/checks.tcl \
		eco/eco2.tcl eco/eco3.tcl,$(SPARE_REACH) $(ECO3_ROUTE_ITERATIONS))

$(FLIGHT_ECO3_OUT)/5_1_eco3.odb: $(FLIGHT_ECO3_OUT)/5_1_eco3.stamp
	$(call eco3_stage,$(FLIGHT_ECO3_START),$(FLIGHT_ECO3_OUT))

$(FLIGHT_ECO3_OUT)/6_final.stamp: $(FLIGHT_ECO3_OUT)/5_1_eco3.odb FORCE
	$(call eco3_stamp,$(FLIGHT_ECO3_OUT)/5_1_eco3.odb flow/kit.tcl flow/finish.tcl $(FLIGHT_SDC),)

$(FLIGHT_ECO3_OUT)/6_final.odb: $(FLIGHT_ECO3_OUT)/6_final.stamp
	$(call run,env IN=$(FLIGHT_ECO3_OUT)/5_1_eco3.odb OUT=$@ SDC=constraints/gunnison_flight_func.sdc THREADS=$(THREADS) \
		$(OPENROAD) flow/finish.tcl,$(FLIGHT_ECO3_OUT)/logs/6_finish.log)

# Each level with ECO 3 needs the patched synthesized netlist too, which its sign-off compares.
eco3: eco3-finish $(ECO3_OUT)/1_synth.v
flight-eco3: flight-eco3-finish $(ECO3_OUT)/1_synth.v

eco3-route-report: $(ECO3_OUT)/5_1_eco3.odb
	@cat $(ECO3_OUT)/reports/5_1_eco3.txt

flight-eco3-route-report: $(FLIGHT_ECO3_OUT)/5_1_eco3.odb
	@cat $(FLIGHT_ECO3_OUT)/reports/5_1_eco3.txt

# The stage must fail when its route ends with violations, as ECO 2's does: the same list routed for one
# iteration only.
eco3-route-bad: $(ECO3_OUT)/patch.json
	@rm -rf $(ECO3_OUT)/route-bad && mkdir -p $(ECO3_OUT)/route-bad
	cp $(ECO3_START)/6_final.odb $(ECO3_OUT)/route-bad/start.odb
	@if env IN=$(ECO3_OUT)/route-bad/start.odb OUT=$(ECO3_OUT)/route-bad/5_1_eco3.odb PATCH=$(ECO3_OUT)/patch.json \
		REPORTS=$(ECO3_OUT)/route-bad WORK=$(ECO3_OUT)/route-bad/scratch ROUTE_END_ITERATION=1 THREADS=$(THREADS) \
		$(OPENROAD) eco/eco3.tcl > $(ECO3_OUT)/route-bad/run.log 2>&1; then \
		echo "eco/eco3.tcl passed a route stopped after its first iteration"; exit 1; fi
	@grep -E '^FAIL eco3: detailed route left [1-9][0-9]* violations; (rule check found [0-9]+ violations around the change; )?the database' $(ECO3_OUT)/route-bad/run.log && \
		test -f $(ECO3_OUT)/route-bad/5_1_eco3_rejected.odb && test ! -f $(ECO3_OUT)/route-bad/5_1_eco3.odb || \
		{ tail -n 20 $(ECO3_OUT)/route-bad/run.log; echo "eco/eco3.tcl failed, but not on the route's violations alone"; exit 1; }

# masks changed against the start, by XOR of the two GDS
eco3-masks: $(ECO3_OUT)/6_final.odb
	$(call run,$(GDS_MASKS) --start $(ECO3_START)/6_final.gds --eco $(ECO3_OUT)/6_final.gds \
		--report $(ECO3_OUT)/reports/masks.txt,$(ECO3_OUT)/logs/masks.log)
	@grep -vE '^#' $(ECO3_OUT)/reports/masks.txt

flight-eco3-masks: $(FLIGHT_ECO3_OUT)/6_final.odb
	$(call run,$(GDS_MASKS) --start $(FLIGHT_ECO3_START)/6_final.gds --eco $(FLIGHT_ECO3_OUT)/6_final.gds \
		--report $(FLIGHT_ECO3_OUT)/reports/masks.txt,$(FLIGHT_ECO3_OUT)/logs/masks.log)
	@grep -vE '^#' $(FLIGHT_ECO3_OUT)/reports/masks.txt

# spare report with the spares of ECO 2 and ECO 3 counted as used
eco3-spare-report: $(ECO3_OUT)/6_final.odb
	cat $(ECO3_START)/reports/spares_used.txt $(ECO3_OUT)/reports/spares_used.txt > $(ECO3_OUT)/reports/spares_used_all.txt
	$(call spare_report,$(ECO3_OUT)/6_final.odb,$(ECO3_OUT)/logs,USED=$(ECO3_OUT)/reports/spares_used_all.txt)

flight-eco3-spare-report: $(FLIGHT_ECO3_OUT)/6_final.odb
	cat $(FLIGHT_ECO3_START)/reports/spares_used.txt $(FLIGHT_ECO3_OUT)/reports/spares_used.txt \
		> $(FLIGHT_ECO3_OUT)/reports/spares_used_all.txt
	$(call spare_report,$(FLIGHT_ECO3_OUT)/6_final.odb,$(FLIGHT_ECO3_OUT)/logs,USED=$(FLIGHT_ECO3_OUT)/reports/spares_used_all.txt)

# Requires the run of $(1) to fail with exactly one FAIL line, and that line to match $(2).
define eco3_patch_fails
	@grep -E '^FAIL' $(1) || { tail -n 20 $(1); echo "$(1): no FAIL line"; exit 1; }
	@test "$$(grep -c '^FAIL' $(1))" = 1 && grep -qE '$(2)' $(1) || { echo "$(1): the run failed, but not on its intended cause alone"; exit 1; }
endef

# The list without its first spare gate, which resets the pending clears from the register port, must fail the
# check on the pending clears alone, ECO 2's netlist given as the reference must fail as a reference that the
# list does not reach, and the list resolved on the routed netlist with a fanout limit of 4 must fail on fanout.
ECO3_PATCH_BAD = $(ECO3_DEV)/bad
eco3-patch-bad: $(ECO3_SYNTH)/1_synth.v $(ECO3_OUT)/1_synth.v $(ECO3_START)/6_final.odb
	@rm -rf $(ECO3_PATCH_BAD) && mkdir -p $(ECO3_PATCH_BAD)
	$(PYTHON) -c 'import json, sys; changes = json.load(open(sys.argv[1])); first = changes["new_gates"].pop(0); \
		assert all(load.endswith("/RESET_B") for load in first["loads"]), first; json.dump(changes, sys.stdout, indent=1)' \
		$(ECO3_CHANGES) > $(ECO3_PATCH_BAD)/short.json
	@if $(PYTHON) scripts/eco3_patch.py --reference $(ECO3_SYNTH)/1_synth.v --changes $(ECO3_PATCH_BAD)/short.json \
		--liberty $(KIT_LIBERTY) --input $(ECO2_OUT)/1_synth.v --json $(ECO3_PATCH_BAD)/short_out.json \
		--report $(ECO3_PATCH_BAD)/short.txt > $(ECO3_PATCH_BAD)/short.log 2>&1; then \
		echo "eco3_patch passed a change list without its first spare gate"; exit 1; fi
	$(call eco3_patch_fails,$(ECO3_PATCH_BAD)/short.log,^FAIL check: 6 registers or outputs of the patched input differ from the reference: u_train_accum\.pending \(6\)$$)
	@if $(PYTHON) scripts/eco3_patch.py --reference $(ECO2_OUT)/1_synth.v --changes $(ECO3_CHANGES) \
		--liberty $(KIT_LIBERTY) --input $(ECO2_OUT)/1_synth.v --json $(ECO3_PATCH_BAD)/same_out.json \
		--report $(ECO3_PATCH_BAD)/same.txt > $(ECO3_PATCH_BAD)/same.log 2>&1; then \
		echo "eco3_patch passed ECO 2's netlist as its reference"; exit 1; fi
	$(call eco3_patch_fails,$(ECO3_PATCH_BAD)/same.log,^FAIL vectors: the input does not differ from the reference at )
	@if $(ECO3_PATCH_RUN) --input $(ECO3_START)/6_final.v --def $(ECO3_START)/6_final.def --max-fanout 4 \
		--json $(ECO3_PATCH_BAD)/fanout_out.json --report $(ECO3_PATCH_BAD)/fanout.txt > $(ECO3_PATCH_BAD)/fanout.log 2>&1; then \
		echo "eco3_patch passed a fanout limit of 4"; exit 1; fi
	$(call eco3_patch_fails,$(ECO3_PATCH_BAD)/fanout.log,^FAIL fanout: )

# own checks of both revisions with ECO 3, which leaves ECO 1's chains, scan order and clock tree as they are
ECO3_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 OUT=$(ECO3_OUT) FLIGHT_OUT=$(FLIGHT_ECO3_OUT) ECO1_BASE=$(ECO1_BASE)
ECO3_CLOCK_SPEF = SPEF_SLOW=$(ECO3_OUT)/6_final_slow.spef SPEF_TYP=$(ECO3_OUT)/6_final.spef SPEF_FAST=$(ECO3_OUT)/6_final_fast.spef
FLIGHT_ECO3_CLOCK_SPEF = SPEF_SLOW=$(FLIGHT_ECO3_OUT)/6_final_slow.spef SPEF_TYP=$(FLIGHT_ECO3_OUT)/6_final.spef \
	SPEF_FAST=$(FLIGHT_ECO3_OUT)/6_final_fast.spef SDC=constraints/gunnison_flight_func.sdc

ECO3_CHECKS = eco3-route-report eco3-route-bad eco3-masks eco3-spare-report eco3-patch-bad eco3-bench eco3-bench-bad \
	eco3-floorplan eco3-scan-shift eco3-clock-report eco3-clock-layers eco3-four-state eco3-four-state-bad eco3-read-data
FLIGHT_ECO3_CHECKS = flight-eco3-route-report flight-eco3-masks flight-eco3-spare-report flight-eco3-checks flight-eco3-scan-shift \
	flight-eco3-clock-report flight-eco3-four-state flight-eco3-four-state-bad flight-eco3-views

.PHONY: eco3-checks flight-eco3-all-checks $(ECO3_CHECKS) $(FLIGHT_ECO3_CHECKS)

eco3-floorplan: $(ECO3_OUT)/6_final.odb
	$(call run,env DB=$(ECO3_OUT)/6_final.odb CHAIN_LENGTHS='$(ECO1_CHAIN_LENGTHS)' $(CHECK_FLOORPLAN),$(ECO3_OUT)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL|note)' $(ECO3_OUT)/logs/check_floorplan.log

eco3-clock-report: $(ECO3_OUT)/6_final.odb
	$(call clock_report,$(ECO3_OUT)/6_final.odb,$(ECO3_CLOCK_SPEF) NEW_REGISTERS='$(ECO1_NEW_REGISTERS)',$(ECO3_OUT)/logs/clock_report.log)

flight-eco3-clock-report: $(FLIGHT_ECO3_OUT)/6_final.odb
	$(call clock_report,$(FLIGHT_ECO3_OUT)/6_final.odb,$(FLIGHT_ECO3_CLOCK_SPEF) NEW_REGISTERS='$(ECO1_NEW_REGISTERS)',$(FLIGHT_ECO3_OUT)/logs/clock_report.log)

eco3-clock-layers eco3-read-data: $(ECO3_OUT)/6_final.odb
	@$(ECO3_MAKE) $(patsubst eco3-%,%,$@)

eco3-scan-shift: $(ECO3_OUT)/6_final.odb
	@$(ECO3_MAKE) SCAN_ORDER=$(ECO1_ORDER) scan-shift

flight-eco3-scan-shift: $(FLIGHT_ECO3_OUT)/6_final.odb
	@$(MAKE) --no-print-directory ECO_LEVEL=1 OUT=$(FLIGHT_ECO3_OUT) SCAN_ORDER=$(ECO1_ORDER) scan-shift

eco3-four-state eco3-four-state-bad: $(ECO3_OUT)/6_final.odb
	@$(ECO3_MAKE) $(patsubst eco3-four-state%,four-state-routed%,$@)

flight-eco3-checks flight-eco3-four-state flight-eco3-four-state-bad flight-eco3-views: $(FLIGHT_ECO3_OUT)/6_final.odb
	@$(ECO3_MAKE) $(patsubst flight-eco3-%,%,$(subst flight-eco3-four-state,four-state-flight,$(subst flight-eco3-checks,flight-checks,$@)))

# Every check runs, whatever an earlier one gave.
eco3-checks:
	@status=0; for check in $(ECO3_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

flight-eco3-all-checks:
	@status=0; for check in $(FLIGHT_ECO3_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status
