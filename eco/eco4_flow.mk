# ECO 4 in metal on ECO 3's final databases of both revisions, from one hand-written change list
# (tests/cases/eco4_changes.json). Each revision's list takes its drivers from that revision's own buffers, and
# each is checked against a synthesis of the ECO 4 RTL. The synthesized netlist with the list applied is ECO 4's
# netlist for the equivalence.
ECO4_START ?= $(ECO3_OUT)
FLIGHT_ECO4_START ?= $(FLIGHT_ECO3_OUT)
ECO4_CHANGES = tests/cases/eco4_changes.json
ECO4_DEV = $(ECO4_OUT)/patch
ECO4_SYNTH = $(ECO4_DEV)/synth
ECO4_DESIGN = $(ECO4_DEV)/design.json
ECO4_PATCH_RUN = $(PYTHON) scripts/eco4_patch.py --reference $(ECO4_SYNTH)/1_synth.v --changes $(ECO4_CHANGES) \
	--liberty $(KIT_LIBERTY)

.PHONY: eco4 flight-eco4 eco4-patch eco4-patch-bad eco4-route flight-eco4-route eco4-finish flight-eco4-finish

# synthesis of the ECO 4 RTL with the base's script and settings
$(ECO4_DESIGN): $(ECO4_SRC)/done $(ECO4_JSON)
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [os.path.join(sys.argv[2], "rtl", os.path.basename(name)) for name in design["files"]]; \
		design["generator"] = "eco/eco4_flow.mk from " + sys.argv[1]; json.dump(design, sys.stdout, indent=2)' \
		$(ECO4_JSON) $(ECO4_SRC) > $@

$(ECO4_SYNTH)/1_synth.stamp: $(ECO4_DESIGN) FORCE
	$(call eco3_stamp,$(ECO4_DESIGN) $(addprefix $(ECO4_SRC)/,$(RTL_FILES)) flow/synth.tcl,$(NUM_CLASSES) \
		$(STDCELL_SLOW_LIB) $(SRAM_DIR) $(DONT_USE_CELLS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF) $(ABC_CLOCK_PS) \
		$(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS))

$(ECO4_SYNTH)/1_synth.v: $(ECO4_SYNTH)/1_synth.stamp
	@mkdir -p $(ECO4_SYNTH)/logs
	$(call run,env OUT_DIR=$(ECO4_SYNTH) DESIGN_JSON=$(ECO4_DESIGN) yosys -c flow/synth.tcl,$(ECO4_SYNTH)/logs/1_synth.log)

# the list resolved on a revision's routed netlist and placed DEF: $(1) the start's folder, $(2) the level's
define eco4_resolve
	@mkdir -p $(2)/logs $(2)/reports
	$(call run,$(ECO4_PATCH_RUN) --input $(1)/6_final.v --def $(1)/6_final.def --json $@ \
		--report $(2)/reports/patch.txt,$(2)/logs/patch.log)
	@grep -E '^(PASS|FAIL|check)' $(2)/logs/patch.log
endef

$(ECO4_OUT)/patch.stamp: $(ECO4_SYNTH)/1_synth.v $(ECO4_START)/6_final.odb FORCE
	$(call eco3_stamp,$(ECO4_SYNTH)/1_synth.v $(ECO4_START)/6_final.v $(ECO4_START)/6_final.def $(ECO4_CHANGES) \
		scripts/eco4_patch.py scripts/eco3_patch.py scripts/eco2_patch.py scripts/eco_patch.py,$(KIT_LIBERTY))

$(ECO4_OUT)/patch.json: $(ECO4_OUT)/patch.stamp
	$(call eco4_resolve,$(ECO4_START),$(ECO4_OUT))

$(FLIGHT_ECO4_OUT)/patch.stamp: $(ECO4_SYNTH)/1_synth.v $(FLIGHT_ECO4_START)/6_final.odb FORCE
	$(call eco3_stamp,$(ECO4_SYNTH)/1_synth.v $(FLIGHT_ECO4_START)/6_final.v $(FLIGHT_ECO4_START)/6_final.def $(ECO4_CHANGES) \
		scripts/eco4_patch.py scripts/eco3_patch.py scripts/eco2_patch.py scripts/eco_patch.py,$(KIT_LIBERTY))

$(FLIGHT_ECO4_OUT)/patch.json: $(FLIGHT_ECO4_OUT)/patch.stamp
	$(call eco4_resolve,$(FLIGHT_ECO4_START),$(FLIGHT_ECO4_OUT))

# ECO 3's synthesized netlist with the list applied, for the equivalence of both revisions
$(ECO4_DEV)/netlist.stamp: $(ECO4_SYNTH)/1_synth.v $(ECO3_OUT)/1_synth.v FORCE
	$(call eco3_stamp,$(ECO4_SYNTH)/1_synth.v $(ECO3_OUT)/1_synth.v $(ECO4_CHANGES) scripts/eco4_patch.py \
		scripts/eco3_patch.py scripts/eco2_patch.py scripts/eco_patch.py,$(KIT_LIBERTY))

$(ECO4_OUT)/1_synth.v: $(ECO4_DEV)/netlist.stamp
	@mkdir -p $(ECO4_DEV)/logs
	$(call run,$(ECO4_PATCH_RUN) --input $(ECO3_OUT)/1_synth.v --json $(ECO4_DEV)/synth_patch.json \
		--report $(ECO4_DEV)/synth_patch.txt --write-netlist $@,$(ECO4_DEV)/logs/synth_patch.log)
	@grep -E '^(PASS|FAIL)' $(ECO4_DEV)/logs/synth_patch.log

eco4-patch: $(ECO4_OUT)/patch.json $(ECO4_OUT)/1_synth.v

# Reconnections, spares and the route of the changed nets (ECO 3's stage, eco/eco4.tcl). The finishing stage runs
# unchanged, since it adds, moves and removes nothing. The first round of the route leaves the violations that the
# wires kept on trimmed nets cause beside the pins that those nets lost, and only the second round, which routes
# those nets afresh, clears them, so each round stops after 16 iterations.
ECO4_ROUTE_ITERATIONS = 16

# Spares whose pins wires of unchanged nets cover on Metal2, so that the route of the change shorts to them:
# spare_c13_nor2_1 (a clock leaf of the accumulator), spare_c13_inv_1 (u_factor_engine.op_a[14]) and
# spare_c19_mux2_0 (net10987), spare_c13_o21ai_0 (a clock net of the accumulator) and spare_c19_o21ai_0
# (net17800), each seen on both revisions. With spare_c13_inv_0 taken as well, the second round left the rerouted
# tie net spare_c13_tie1 too close to spare_c13_tie0 on Metal2, on both revisions.
ECO4_SPARE_EXCLUDE = spare_c13_nor2_1 spare_c13_inv_1 spare_c19_mux2_0 spare_c13_o21ai_0 spare_c19_o21ai_0 \
	spare_c13_inv_0

define eco4_stage
	@mkdir -p $(2)/logs $(2)/reports
	cp $(1)/6_final.odb $(2)/start.odb
	$(call run,env IN=$(2)/start.odb OUT=$@ PATCH=$(2)/patch.json REPORTS=$(2)/reports WORK=$(2)/scratch \
		SPARE_REACH=$(SPARE_REACH) SPARE_EXCLUDE='$(ECO4_SPARE_EXCLUDE)' ROUTE_END_ITERATION=$(ECO4_ROUTE_ITERATIONS) \
		THREADS=$(THREADS) \
		$(OPENROAD) eco/eco4.tcl,$(2)/logs/5_1_eco4.log)
endef

eco4-route: $(ECO4_OUT)/5_1_eco4.odb
flight-eco4-route: $(FLIGHT_ECO4_OUT)/5_1_eco4.odb
eco4-finish: $(ECO4_OUT)/6_final.odb
flight-eco4-finish: $(FLIGHT_ECO4_OUT)/6_final.odb

$(ECO4_OUT)/5_1_eco4.stamp: $(ECO4_START)/6_final.odb $(ECO4_OUT)/patch.json FORCE
	$(call eco3_stamp,$(ECO4_START)/6_final.odb $(ECO4_OUT)/patch.json flow/kit.tcl scripts/checks.tcl eco/eco2.tcl \
		eco/eco3.tcl eco/eco4.tcl,$(SPARE_REACH) $(ECO4_ROUTE_ITERATIONS) $(ECO4_SPARE_EXCLUDE))

$(ECO4_OUT)/5_1_eco4.odb: $(ECO4_OUT)/5_1_eco4.stamp
	$(call eco4_stage,$(ECO4_START),$(ECO4_OUT))

$(ECO4_OUT)/6_final.stamp: $(ECO4_OUT)/5_1_eco4.odb FORCE
	$(call eco3_stamp,$(ECO4_OUT)/5_1_eco4.odb flow/kit.tcl flow/finish.tcl constraints/gunnison_func.sdc,)

$(ECO4_OUT)/6_final.odb: $(ECO4_OUT)/6_final.stamp
	$(call run,env IN=$(ECO4_OUT)/5_1_eco4.odb OUT=$@ THREADS=$(THREADS) $(OPENROAD) flow/finish.tcl,$(ECO4_OUT)/logs/6_finish.log)

$(FLIGHT_ECO4_OUT)/5_1_eco4.stamp: $(FLIGHT_ECO4_START)/6_final.odb $(FLIGHT_ECO4_OUT)/patch.json FORCE
	$(call eco3_stamp,$(FLIGHT_ECO4_START)/6_final.odb $(FLIGHT_ECO4_OUT)/patch.json flow/kit.tcl scripts/checks.tcl \
		eco/eco2.tcl eco/eco3.tcl eco/eco4.tcl,$(SPARE_REACH) $(ECO4_ROUTE_ITERATIONS) $(ECO4_SPARE_EXCLUDE))

$(FLIGHT_ECO4_OUT)/5_1_eco4.odb: $(FLIGHT_ECO4_OUT)/5_1_eco4.stamp
	$(call eco4_stage,$(FLIGHT_ECO4_START),$(FLIGHT_ECO4_OUT))

$(FLIGHT_ECO4_OUT)/6_final.stamp: $(FLIGHT_ECO4_OUT)/5_1_eco4.odb FORCE
	$(call eco3_stamp,$(FLIGHT_ECO4_OUT)/5_1_eco4.odb flow/kit.tcl flow/finish.tcl $(FLIGHT_SDC),)

$(FLIGHT_ECO4_OUT)/6_final.odb: $(FLIGHT_ECO4_OUT)/6_final.stamp
	$(call run,env IN=$(FLIGHT_ECO4_OUT)/5_1_eco4.odb OUT=$@ SDC=constraints/gunnison_flight_func.sdc THREADS=$(THREADS) \
		$(OPENROAD) flow/finish.tcl,$(FLIGHT_ECO4_OUT)/logs/6_finish.log)

# Each level with ECO 4 needs the patched synthesized netlist too, which its sign-off compares.
eco4: eco4-finish $(ECO4_OUT)/1_synth.v
flight-eco4: flight-eco4-finish $(ECO4_OUT)/1_synth.v

eco4-route-report: $(ECO4_OUT)/5_1_eco4.odb
	@cat $(ECO4_OUT)/reports/5_1_eco4.txt

flight-eco4-route-report: $(FLIGHT_ECO4_OUT)/5_1_eco4.odb
	@cat $(FLIGHT_ECO4_OUT)/reports/5_1_eco4.txt

# The stage must fail when its route ends with violations, as ECO 3's does: the same list routed for one
# iteration only.
eco4-route-bad: $(ECO4_OUT)/patch.json
	@rm -rf $(ECO4_OUT)/route-bad && mkdir -p $(ECO4_OUT)/route-bad
	cp $(ECO4_START)/6_final.odb $(ECO4_OUT)/route-bad/start.odb
	@if env IN=$(ECO4_OUT)/route-bad/start.odb OUT=$(ECO4_OUT)/route-bad/5_1_eco4.odb PATCH=$(ECO4_OUT)/patch.json \
		REPORTS=$(ECO4_OUT)/route-bad WORK=$(ECO4_OUT)/route-bad/scratch ROUTE_END_ITERATION=1 THREADS=$(THREADS) \
		$(OPENROAD) eco/eco4.tcl > $(ECO4_OUT)/route-bad/run.log 2>&1; then \
		echo "eco/eco4.tcl passed a route stopped after its first iteration"; exit 1; fi
	@grep -E '^FAIL eco4: detailed route left [1-9][0-9]* violations; (rule check found [0-9]+ violations around the change; )?the database' $(ECO4_OUT)/route-bad/run.log && \
		test -f $(ECO4_OUT)/route-bad/5_1_eco4_rejected.odb && test ! -f $(ECO4_OUT)/route-bad/5_1_eco4.odb || \
		{ tail -n 20 $(ECO4_OUT)/route-bad/run.log; echo "eco/eco4.tcl failed, but not on the route's violations alone"; exit 1; }

# masks changed against the start, by XOR of the two GDS
eco4-masks: $(ECO4_OUT)/6_final.odb
	$(call run,$(GDS_MASKS) --start $(ECO4_START)/6_final.gds --eco $(ECO4_OUT)/6_final.gds \
		--report $(ECO4_OUT)/reports/masks.txt,$(ECO4_OUT)/logs/masks.log)
	@grep -vE '^#' $(ECO4_OUT)/reports/masks.txt

flight-eco4-masks: $(FLIGHT_ECO4_OUT)/6_final.odb
	$(call run,$(GDS_MASKS) --start $(FLIGHT_ECO4_START)/6_final.gds --eco $(FLIGHT_ECO4_OUT)/6_final.gds \
		--report $(FLIGHT_ECO4_OUT)/reports/masks.txt,$(FLIGHT_ECO4_OUT)/logs/masks.log)
	@grep -vE '^#' $(FLIGHT_ECO4_OUT)/reports/masks.txt

# spare report with the spares of ECO 2, ECO 3 and ECO 4 counted as used
eco4-spare-report: $(ECO4_OUT)/6_final.odb
	cat $(ECO2_OUT)/reports/spares_used.txt $(ECO3_OUT)/reports/spares_used.txt $(ECO4_OUT)/reports/spares_used.txt \
		> $(ECO4_OUT)/reports/spares_used_all.txt
	$(call spare_report,$(ECO4_OUT)/6_final.odb,$(ECO4_OUT)/logs,USED=$(ECO4_OUT)/reports/spares_used_all.txt)

flight-eco4-spare-report: $(FLIGHT_ECO4_OUT)/6_final.odb
	cat $(FLIGHT_ECO2_OUT)/reports/spares_used.txt $(FLIGHT_ECO3_OUT)/reports/spares_used.txt \
		$(FLIGHT_ECO4_OUT)/reports/spares_used.txt > $(FLIGHT_ECO4_OUT)/reports/spares_used_all.txt
	$(call spare_report,$(FLIGHT_ECO4_OUT)/6_final.odb,$(FLIGHT_ECO4_OUT)/logs,USED=$(FLIGHT_ECO4_OUT)/reports/spares_used_all.txt)

# The list without its last spare gate, which resets the pending clears from both resets, must fail the check on
# the pending clears alone, ECO 3's netlist given as the reference must fail as a reference that the
# list does not reach, and the list resolved on the routed netlist with a fanout limit of 4 must fail on fanout.
ECO4_PATCH_BAD = $(ECO4_DEV)/bad
eco4-patch-bad: $(ECO4_SYNTH)/1_synth.v $(ECO4_OUT)/1_synth.v $(ECO4_START)/6_final.odb
	@rm -rf $(ECO4_PATCH_BAD) && mkdir -p $(ECO4_PATCH_BAD)
	$(PYTHON) -c 'import json, sys; changes = json.load(open(sys.argv[1])); last = changes["new_gates"].pop(); \
		assert all(load.endswith("/RESET_B") for load in last["loads"]), last; json.dump(changes, sys.stdout, indent=1)' \
		$(ECO4_CHANGES) > $(ECO4_PATCH_BAD)/short.json
	@if $(PYTHON) scripts/eco4_patch.py --reference $(ECO4_SYNTH)/1_synth.v --changes $(ECO4_PATCH_BAD)/short.json \
		--liberty $(KIT_LIBERTY) --input $(ECO3_OUT)/1_synth.v --json $(ECO4_PATCH_BAD)/short_out.json \
		--report $(ECO4_PATCH_BAD)/short.txt > $(ECO4_PATCH_BAD)/short.log 2>&1; then \
		echo "eco4_patch passed a change list without its last spare gate"; exit 1; fi
	$(call eco3_patch_fails,$(ECO4_PATCH_BAD)/short.log,^FAIL check: 6 registers or outputs of the patched input differ from the reference: u_train_accum\.pending \(6\)$$)
	@if $(PYTHON) scripts/eco4_patch.py --reference $(ECO3_OUT)/1_synth.v --changes $(ECO4_CHANGES) \
		--liberty $(KIT_LIBERTY) --input $(ECO3_OUT)/1_synth.v --json $(ECO4_PATCH_BAD)/same_out.json \
		--report $(ECO4_PATCH_BAD)/same.txt > $(ECO4_PATCH_BAD)/same.log 2>&1; then \
		echo "eco4_patch passed ECO 3's netlist as its reference"; exit 1; fi
	$(call eco3_patch_fails,$(ECO4_PATCH_BAD)/same.log,^FAIL vectors: the input does not differ from the reference at )
	@if $(ECO4_PATCH_RUN) --input $(ECO4_START)/6_final.v --def $(ECO4_START)/6_final.def --max-fanout 4 \
		--json $(ECO4_PATCH_BAD)/fanout_out.json --report $(ECO4_PATCH_BAD)/fanout.txt > $(ECO4_PATCH_BAD)/fanout.log 2>&1; then \
		echo "eco4_patch passed a fanout limit of 4"; exit 1; fi
	$(call eco3_patch_fails,$(ECO4_PATCH_BAD)/fanout.log,^FAIL fanout: )

# ECO 4 links clear_issued into chain 1 between state[0] and state[2], so each revision's scan order is ECO 1's
# with the spare that the stage took for it inserted there, and chain 1 is one flop longer than in ECO 1.
ECO4_CHAIN_LENGTHS = 742 723 716 715 715 715 716 80
ECO4_ORDER = $(ECO4_OUT)/reports/scan_chains_order.txt
FLIGHT_ECO4_ORDER = $(FLIGHT_ECO4_OUT)/reports/scan_chains_order.txt

$(ECO4_ORDER): $(ECO4_OUT)/6_final.odb $(ECO1_ORDER) $(ECO4_CHANGES) scripts/scan_order_eco.py
	$(PYTHON) scripts/scan_order_eco.py --order $(ECO1_ORDER) --changes $(ECO4_CHANGES) \
		--spares $(ECO4_OUT)/reports/spares_used.txt --out $@

$(FLIGHT_ECO4_ORDER): $(FLIGHT_ECO4_OUT)/6_final.odb $(ECO1_ORDER) $(ECO4_CHANGES) scripts/scan_order_eco.py
	$(PYTHON) scripts/scan_order_eco.py --order $(ECO1_ORDER) --changes $(ECO4_CHANGES) \
		--spares $(FLIGHT_ECO4_OUT)/reports/spares_used.txt --out $@

# own checks of both revisions with ECO 4, which leaves ECO 1's clock tree as it is and adds one flop to chain 1
ECO4_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 OUT=$(ECO4_OUT) FLIGHT_OUT=$(FLIGHT_ECO4_OUT) ECO1_BASE=$(ECO1_BASE)
ECO4_CLOCK_SPEF = SPEF_SLOW=$(ECO4_OUT)/6_final_slow.spef SPEF_TYP=$(ECO4_OUT)/6_final.spef SPEF_FAST=$(ECO4_OUT)/6_final_fast.spef
FLIGHT_ECO4_CLOCK_SPEF = SPEF_SLOW=$(FLIGHT_ECO4_OUT)/6_final_slow.spef SPEF_TYP=$(FLIGHT_ECO4_OUT)/6_final.spef \
	SPEF_FAST=$(FLIGHT_ECO4_OUT)/6_final_fast.spef SDC=constraints/gunnison_flight_func.sdc

ECO4_CHECKS = eco4-route-report eco4-route-bad eco4-masks eco4-spare-report eco4-patch-bad eco4-bench eco4-bench-bad \
	eco4-floorplan eco4-scan-shift eco4-scan-bad eco4-clock-report eco4-clock-layers eco4-four-state eco4-four-state-bad eco4-read-data
FLIGHT_ECO4_CHECKS = flight-eco4-route-report flight-eco4-masks flight-eco4-spare-report flight-eco4-checks flight-eco4-floorplan \
	flight-eco4-scan-shift \
	flight-eco4-clock-report flight-eco4-four-state flight-eco4-four-state-bad flight-eco4-views

.PHONY: eco4-checks flight-eco4-all-checks $(ECO4_CHECKS) $(FLIGHT_ECO4_CHECKS)

eco4-floorplan: $(ECO4_OUT)/6_final.odb
	$(call run,env DB=$(ECO4_OUT)/6_final.odb CHAIN_LENGTHS='$(ECO4_CHAIN_LENGTHS)' $(CHECK_FLOORPLAN),$(ECO4_OUT)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL|note)' $(ECO4_OUT)/logs/check_floorplan.log

flight-eco4-floorplan: $(FLIGHT_ECO4_OUT)/6_final.odb
	$(call run,env DB=$(FLIGHT_ECO4_OUT)/6_final.odb CHAIN_LENGTHS='$(ECO4_CHAIN_LENGTHS)' $(CHECK_FLOORPLAN),$(FLIGHT_ECO4_OUT)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL|note)' $(FLIGHT_ECO4_OUT)/logs/check_floorplan.log

# A copy of the base with clear_issued taken off chain 1 again, as a spare flop in use but on no chain, must fail
# the floorplan and scan check on that flop alone, and the scan shift on chain 1 alone. ECO 1's order, which does
# not list clear_issued, must fail the scan shift on the base itself before its simulation.
ECO4_SCAN_BAD = $(ECO4_OUT)/scan-bad
eco4-scan-bad: $(ECO4_OUT)/6_final.odb $(ECO4_ORDER)
	@rm -rf $(ECO4_SCAN_BAD) && mkdir -p $(ECO4_SCAN_BAD)
	$(call run,env IN=$(ECO4_OUT)/6_final.odb OUT=$(ECO4_SCAN_BAD)/6_final.odb NETLIST=$(ECO4_SCAN_BAD)/6_final.v \
		INST=$$(awk '$$2 == "clear_issued" {print $$1}' $(ECO4_OUT)/reports/spares_used.txt) \
		$(OPENROAD) scripts/unlink_scan_flop.tcl,$(ECO4_SCAN_BAD)/unlink.log)
	@if env DB=$(ECO4_SCAN_BAD)/6_final.odb CHAIN_LENGTHS='$(ECO4_CHAIN_LENGTHS)' $(CHECK_FLOORPLAN) \
		> $(ECO4_SCAN_BAD)/check_floorplan.log 2>&1; then echo "check_floorplan passed clear_issued off the chains"; exit 1; fi
	@grep -E '^FAIL' $(ECO4_SCAN_BAD)/check_floorplan.log
	@grep -Eq '^FAIL chains: 1 of 5122 scan flops on no chain: spare_c[0-9]+_flop_[0-9]+$$' $(ECO4_SCAN_BAD)/check_floorplan.log && \
		grep -Eq '^FAIL chains: SCE pins off scan_en, 1 of 5122: spare_c[0-9]+_flop_[0-9]+$$' $(ECO4_SCAN_BAD)/check_floorplan.log && \
		grep -Eq '^FAIL chains: chain lengths 742 722 716 715 715 715 716 80, where the ECO states ' $(ECO4_SCAN_BAD)/check_floorplan.log && \
		test "$$(grep -Ec '^FAIL' $(ECO4_SCAN_BAD)/check_floorplan.log)" = 4 || \
		{ echo "check_floorplan failed, but not on clear_issued alone"; exit 1; }
	@if $(PYTHON) scripts/scan_shift.py $(ECO4_SCAN_BAD)/6_final.v $(ECO4_SCAN_BAD)/shift --order $(ECO4_ORDER) \
		> $(ECO4_SCAN_BAD)/scan_shift.log 2>&1; then echo "scan shift passed clear_issued off the chains"; exit 1; fi
	@grep -E '^FAIL' $(ECO4_SCAN_BAD)/scan_shift.log
	@test "$$(grep -Ec '^FAIL chain' $(ECO4_SCAN_BAD)/scan_shift.log)" = 1 && grep -Eq '^FAIL chain 1:' $(ECO4_SCAN_BAD)/scan_shift.log || \
		{ echo "scan shift failed, but not on chain 1 alone"; exit 1; }
	@if $(PYTHON) scripts/scan_shift.py $(ECO4_OUT)/6_final.v $(ECO4_SCAN_BAD)/shift-order --order $(ECO1_ORDER) \
		> $(ECO4_SCAN_BAD)/scan_shift_order.log 2>&1; then echo "scan shift passed ECO 1's order on ECO 4"; exit 1; fi
	@grep -E '^FAIL' $(ECO4_SCAN_BAD)/scan_shift_order.log
	@grep -Eq '^FAIL scan shift: \S+ lists 5121 flops, \S+ has 5122 scan flops$$' $(ECO4_SCAN_BAD)/scan_shift_order.log || \
		{ echo "scan shift failed, but not on the order's count"; exit 1; }

eco4-clock-report: $(ECO4_OUT)/6_final.odb
	$(call clock_report,$(ECO4_OUT)/6_final.odb,$(ECO4_CLOCK_SPEF) NEW_REGISTERS='$(ECO1_NEW_REGISTERS)',$(ECO4_OUT)/logs/clock_report.log)

flight-eco4-clock-report: $(FLIGHT_ECO4_OUT)/6_final.odb
	$(call clock_report,$(FLIGHT_ECO4_OUT)/6_final.odb,$(FLIGHT_ECO4_CLOCK_SPEF) NEW_REGISTERS='$(ECO1_NEW_REGISTERS)',$(FLIGHT_ECO4_OUT)/logs/clock_report.log)

eco4-clock-layers eco4-read-data: $(ECO4_OUT)/6_final.odb
	@$(ECO4_MAKE) $(patsubst eco4-%,%,$@)

eco4-scan-shift: $(ECO4_OUT)/6_final.odb $(ECO4_ORDER)
	@$(ECO4_MAKE) SCAN_ORDER=$(ECO4_ORDER) scan-shift

flight-eco4-scan-shift: $(FLIGHT_ECO4_OUT)/6_final.odb $(FLIGHT_ECO4_ORDER)
	@$(MAKE) --no-print-directory ECO_LEVEL=1 OUT=$(FLIGHT_ECO4_OUT) SCAN_ORDER=$(FLIGHT_ECO4_ORDER) scan-shift

eco4-four-state eco4-four-state-bad: $(ECO4_OUT)/6_final.odb
	@$(ECO4_MAKE) $(patsubst eco4-four-state%,four-state-routed%,$@)

flight-eco4-checks flight-eco4-four-state flight-eco4-four-state-bad flight-eco4-views: $(FLIGHT_ECO4_OUT)/6_final.odb
	@$(ECO4_MAKE) $(patsubst flight-eco4-%,%,$(subst flight-eco4-four-state,four-state-flight,$(subst flight-eco4-checks,flight-checks,$@)))

# Every check runs, whatever an earlier one gave.
eco4-checks:
	@status=0; for check in $(ECO4_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

flight-eco4-all-checks:
	@status=0; for check in $(FLIGHT_ECO4_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status
