# ECO 1 on the base's final database, and the flight ECO on ECO 1's final database
# Every rule here names its folders itself, and reaches the base's rules only for the base's final database.
ECO1_BASE ?= build/gunnison
ECO1_REPORTS = $(ECO1_OUT)/reports
ECO1_LOGS = $(ECO1_OUT)/logs
ECO1_SYNTH = $(ECO1_OUT)/synth
FLIGHT_ECO1_OUT = build/flight_eco1
FLIGHT_ECO1_REPORTS = $(FLIGHT_ECO1_OUT)/reports
FLIGHT_ECO1_LOGS = $(FLIGHT_ECO1_OUT)/logs
KIT_LIBERTY = $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Starting sites of the new registers. The reject event is registered beside the label output register whose
# REJECT bit it samples, so that the event, not the stream's data, crosses the die. Each bit of the reject count
# starts on the read data register of the same bit, which it feeds through the read mux. Started on the label
# count's registers instead, which fill about 70 by 180 um at 50 to 60% cell area, one bit went 53 um from its
# start at legalization.
ECO1_ANCHORS = u_label_out.reject_event_reg u_label_out.lbl_data[3]_reg \
	u_reg_file.reject_count[%]_reg u_reg_file.rdata_core[%]_reg

# Repeaters that the change itself does not need (eco/eco1.tcl, section repeaters): name, output net, tapped
# net, load pin, master and start in um. One sg13g2_buf_2 takes the far load of u_train_accum.bank[0].rdata_q[11],
# 520 um east of its sg13g2_sdfrbpq_1 driver. Without it the flight's rounds leave the net at 1.039 ns against the
# flight's 1.0 ns (release 1.4), and with it a trial of both chains left no pin over 1.0 ns (record "ECO 1",
# section Flight transition with ECO 1).
ECO1_REPEATERS = eco1_rdata_q11_rep,eco1_rdata_q11_far,u_train_accum.bank[0].rdata_q[11],_71096_/A0,sg13g2_buf_2,740,240

.PHONY: eco1 eco1-synth eco1-patch flight-eco1 eco1-clock-nets

eco1: $(ECO1_OUT)/6_final.odb
eco1-synth: $(ECO1_SYNTH)/1_synth.v
eco1-patch: $(ECO1_OUT)/patch.json
flight-eco1: $(FLIGHT_ECO1_OUT)/6_final.odb

# synthesis of the patched RTL, with the base's script and settings
$(ECO1_SYNTH)/1_synth.stamp: $(ECO1_SRC)/done FORCE
	$(call stamp,$(ECO1_JSON) $(addprefix $(ECO1_SRC)/,$(RTL_FILES)) flow/synth.tcl,$(NUM_CLASSES) $(STDCELL_SLOW_LIB) $(SRAM_DIR) \
		$(DONT_USE_CELLS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF) $(ABC_CLOCK_PS) $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS))

$(ECO1_SYNTH)/1_synth.v: $(ECO1_SYNTH)/1_synth.stamp
	@mkdir -p $(ECO1_SYNTH)/logs
	$(call run,env OUT_DIR=$(ECO1_SYNTH) DESIGN_JSON=$(ECO1_JSON) yosys -c flow/synth.tcl,$(ECO1_SYNTH)/logs/1_synth.log)
	@cat $(ECO1_SYNTH)/reports/synth_units.txt

# The patch is derived twice from the new synthesis: against the base's routed netlist, for the database, and
# against the base's synthesized netlist, which with the patch applied is ECO 1's netlist for the equivalence.
$(ECO1_OUT)/patch.stamp: $(ECO1_SYNTH)/1_synth.v $(ECO1_BASE)/6_final.odb FORCE
	$(call stamp,$(ECO1_SYNTH)/1_synth.v $(ECO1_BASE)/6_final.v $(ECO1_BASE)/1_synth.v scripts/eco_patch.py,$(KIT_LIBERTY))

$(ECO1_OUT)/patch.json: $(ECO1_OUT)/patch.stamp
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	$(call run,$(PYTHON) scripts/eco_patch.py --base $(ECO1_BASE)/6_final.v --new $(ECO1_SYNTH)/1_synth.v \
		--liberty $(KIT_LIBERTY) --json $@ --report $(ECO1_REPORTS)/patch.txt,$(ECO1_LOGS)/patch.log)
	$(call run,$(PYTHON) scripts/eco_patch.py --base $(ECO1_BASE)/1_synth.v --new $(ECO1_SYNTH)/1_synth.v \
		--liberty $(KIT_LIBERTY) --json $(ECO1_OUT)/synth_patch.json --report $(ECO1_REPORTS)/synth_patch.txt \
		--write-netlist $(ECO1_OUT)/1_synth.v,$(ECO1_LOGS)/synth_patch.log)

# netlist patch, placement, clock, scan and incremental route
$(ECO1_OUT)/5_1_eco1.stamp: $(ECO1_OUT)/patch.json FORCE
	$(call stamp,$(ECO1_BASE)/6_final.odb $(ECO1_OUT)/patch.json $(ECO1_BASE)/reports/scan_chains_order.txt flow/kit.tcl eco/eco1.tcl \
		eco/spares.tcl,$(ECO1_ANCHORS) $(ECO1_REPEATERS) $(SPARE_VALUES))

$(ECO1_OUT)/5_1_eco1.odb: $(ECO1_OUT)/5_1_eco1.stamp
	cp $(ECO1_BASE)/6_final.odb $(ECO1_OUT)/base.odb
	$(call run,env IN=$(ECO1_OUT)/base.odb OUT=$@ PATCH=$(ECO1_OUT)/patch.json REPORTS=$(ECO1_REPORTS) \
		SCAN_ORDER=$(ECO1_BASE)/reports/scan_chains_order.txt ANCHORS='$(ECO1_ANCHORS)' \
		REPEATERS='$(ECO1_REPEATERS)' $(SPARE_SETTINGS) $(OPENROAD) eco/eco1.tcl,$(ECO1_LOGS)/5_1_eco1.log)

# two repair rounds of the base's ECO stage, unchanged
$(ECO1_OUT)/5_2_eco.stamp: $(ECO1_OUT)/5_1_eco1.odb FORCE
	$(call stamp,$(ECO1_OUT)/5_1_eco1.odb flow/kit.tcl flow/eco.tcl constraints/gunnison_func.sdc,)

$(ECO1_OUT)/5_2_eco.odb: $(ECO1_OUT)/5_2_eco.stamp
	$(call run,env IN=$(ECO1_OUT)/5_1_eco1.odb OUT=$@ REPORTS=$(ECO1_REPORTS) THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl,$(ECO1_LOGS)/5_2_eco.log)

$(ECO1_OUT)/5_3_eco.stamp: $(ECO1_OUT)/5_2_eco.odb FORCE
	$(call stamp,$(ECO1_OUT)/5_2_eco.odb flow/kit.tcl flow/eco.tcl constraints/gunnison_func.sdc,)

$(ECO1_OUT)/5_3_eco.odb: $(ECO1_OUT)/5_3_eco.stamp
	$(call run,env IN=$(ECO1_OUT)/5_2_eco.odb OUT=$@ REPORTS=$(ECO1_REPORTS) THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl,$(ECO1_LOGS)/5_3_eco.log)

$(ECO1_OUT)/6_final.stamp: $(ECO1_OUT)/5_3_eco.odb FORCE
	$(call stamp,$(ECO1_OUT)/5_3_eco.odb flow/kit.tcl flow/finish.tcl constraints/gunnison_func.sdc,)

$(ECO1_OUT)/6_final.odb: $(ECO1_OUT)/6_final.stamp
	$(call run,env IN=$(ECO1_OUT)/5_3_eco.odb OUT=$@ THREADS=$(THREADS) $(OPENROAD) flow/finish.tcl,$(ECO1_LOGS)/6_finish.log)

# flight ECO, its script unchanged, on a copy of ECO 1's final database
$(FLIGHT_ECO1_OUT)/5_2_eco.stamp: $(ECO1_OUT)/6_final.odb FORCE
	@mkdir -p $(FLIGHT_ECO1_LOGS) $(FLIGHT_ECO1_REPORTS)
	$(call stamp,$(ECO1_OUT)/6_final.odb flow/kit.tcl flow/eco.tcl eco/flight.tcl $(FLIGHT_SDC),)

$(FLIGHT_ECO1_OUT)/5_2_eco.odb: $(FLIGHT_ECO1_OUT)/5_2_eco.stamp
	cp $(ECO1_OUT)/6_final.odb $(FLIGHT_ECO1_OUT)/base.odb
	$(call run,env IN=$(FLIGHT_ECO1_OUT)/base.odb OUT=$@ REPORTS=$(FLIGHT_ECO1_REPORTS) THREADS=$(THREADS) \
		$(OPENROAD) eco/flight.tcl,$(FLIGHT_ECO1_LOGS)/5_2_eco.log)

$(FLIGHT_ECO1_OUT)/5_3_eco.stamp: $(FLIGHT_ECO1_OUT)/5_2_eco.odb FORCE
	$(call stamp,$(FLIGHT_ECO1_OUT)/5_2_eco.odb flow/kit.tcl flow/eco.tcl eco/flight.tcl $(FLIGHT_SDC),)

$(FLIGHT_ECO1_OUT)/5_3_eco.odb: $(FLIGHT_ECO1_OUT)/5_3_eco.stamp
	$(call run,env IN=$(FLIGHT_ECO1_OUT)/5_2_eco.odb OUT=$@ REPORTS=$(FLIGHT_ECO1_REPORTS) THREADS=$(THREADS) \
		$(OPENROAD) eco/flight.tcl,$(FLIGHT_ECO1_LOGS)/5_3_eco.log)

$(FLIGHT_ECO1_OUT)/6_final.stamp: $(FLIGHT_ECO1_OUT)/5_3_eco.odb FORCE
	$(call stamp,$(FLIGHT_ECO1_OUT)/5_3_eco.odb flow/kit.tcl flow/finish.tcl $(FLIGHT_SDC),)

$(FLIGHT_ECO1_OUT)/6_final.odb: $(FLIGHT_ECO1_OUT)/6_final.stamp
	$(call run,env IN=$(FLIGHT_ECO1_OUT)/5_3_eco.odb OUT=$@ SDC=constraints/gunnison_flight_func.sdc THREADS=$(THREADS) \
		$(OPENROAD) flow/finish.tcl,$(FLIGHT_ECO1_LOGS)/6_finish.log)

# own checks of both revisions with ECO 1
# The base's own checks run in a make with ECO_LEVEL set on ECO 1's folders (see the Makefile).
ECO1_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 OUT=$(ECO1_OUT) FLIGHT_OUT=$(FLIGHT_ECO1_OUT) ECO1_BASE=$(ECO1_BASE)
ECO1_ORDER = $(ECO1_REPORTS)/scan_chains_order.txt
ECO1_NEW_REGISTERS = u_reg_file.reject_count* u_label_out.reject_event_reg
ECO1_CLOCK_SPEF = SPEF_SLOW=$(ECO1_OUT)/6_final_slow.spef SPEF_TYP=$(ECO1_OUT)/6_final.spef SPEF_FAST=$(ECO1_OUT)/6_final_fast.spef
FLIGHT_ECO1_CLOCK_SPEF = SPEF_SLOW=$(FLIGHT_ECO1_OUT)/6_final_slow.spef SPEF_TYP=$(FLIGHT_ECO1_OUT)/6_final.spef \
	SPEF_FAST=$(FLIGHT_ECO1_OUT)/6_final_fast.spef SDC=constraints/gunnison_flight_func.sdc

# Chain lengths with ECO 1: release 1.3's 716, 716, 716, 715, 715, 715, 715 and 80, each grown by the new registers
# of its band (the scan lines of build/eco1/reports/5_1_eco1.txt): 26 and 6 of the reject count in chains 0 and 1,
# and the reject event in chain 6.
ECO1_CHAIN_LENGTHS = 742 722 716 715 715 715 716 80

ECO1_CHECKS = eco1-route-bad eco1-overflow eco1-overflow-bad eco1-report eco1-report-bad eco1-floorplan eco1-floorplan-bad eco1-clock-report eco1-clock-report-bad \
	eco1-clock-layers eco1-scan-shift eco1-scan-shift-bad eco1-four-state eco1-four-state-bad eco1-eco-budget eco1-spef-bad eco1-read-data \
	spare-report spare-report-bad
FLIGHT_ECO1_CHECKS = flight-eco1-checks flight-eco1-overflow flight-eco1-clock-report flight-eco1-scan-shift flight-eco1-four-state \
	flight-eco1-four-state-bad flight-eco1-views flight-spare-report

.PHONY: eco1-checks flight-eco1-all-checks $(ECO1_CHECKS) $(FLIGHT_ECO1_CHECKS)

# cells and nets against the start, unchanged cells moved, and the reject event's route
eco1-report: $(ECO1_OUT)/6_final.odb
	@mkdir -p $(ECO1_LOGS)
	$(call run,env BASE_DB=$(ECO1_BASE)/6_final.odb ECO_DB=$(ECO1_OUT)/6_final.odb $(OPENROAD) scripts/eco1_report.tcl,$(ECO1_LOGS)/eco1_report.log)
	@grep -vE '^\[|^OpenROAD|^Features|^This|^license|^Components' $(ECO1_LOGS)/eco1_report.log

# The clock nets with changed wires that eco1-report counts, one a line, with what the database shows of each
# (scripts/eco1_clock_nets.tcl). A report, not in ECO1_CHECKS.
eco1-clock-nets: $(ECO1_OUT)/6_final.odb
	@mkdir -p $(ECO1_LOGS) $(ECO1_OUT)/reports
	$(call run,env BASE_DB=$(ECO1_BASE)/6_final.odb ECO_DB=$(ECO1_OUT)/6_final.odb $(OPENROAD) scripts/eco1_clock_nets.tcl,$(ECO1_LOGS)/eco1_clock_nets.log)
	@grep -vE '^\[|^OpenROAD|^Features|^This|^license|^Components' $(ECO1_LOGS)/eco1_clock_nets.log > $(ECO1_OUT)/reports/clock_nets.tsv
	@tail -4 $(ECO1_OUT)/reports/clock_nets.tsv

# The checks that read a SPEF leave out drivers without a load (the spares' open outputs) and allow 1% of the nets
# unannotated besides. A slow SPEF without every 20th net must fail the ECO budget on the loaded drivers alone.
eco1-spef-bad: $(ECO1_OUT)/6_final.odb
	@rm -rf $(ECO1_OUT)/damaged/spef && mkdir -p $(ECO1_OUT)/damaged/spef
	awk '/^\*D_NET/ { n++; skip = (n % 20 == 0) } !skip { print } /^\*END/ { skip = 0 }' $(ECO1_OUT)/6_final_slow.spef \
		> $(ECO1_OUT)/damaged/spef/slow.spef
	@if env DB=$(ECO1_OUT)/6_final.odb SPEF_SLOW=$(ECO1_OUT)/damaged/spef/slow.spef SPEF_FAST=$(ECO1_OUT)/6_final_fast.spef \
		REPORT=$(ECO1_OUT)/damaged/spef/eco_budget.txt $(OPENROAD) scripts/eco_budget.tcl > $(ECO1_OUT)/damaged/spef/eco_budget.log 2>&1; then \
		echo "eco_budget passed a slow SPEF without every 20th net"; exit 1; fi
	@grep -E '^FAIL eco budget: .*slow.spef leaves [0-9]+ drivers with a load, of [0-9]+ nets, unannotated$$' $(ECO1_OUT)/damaged/spef/eco_budget.log || \
		{ echo "eco_budget failed, but not on the unannotated drivers"; exit 1; }

# every 25th placed cell one site east must fail on the moves
eco1-report-bad: $(ECO1_OUT)/6_final.odb
	@mkdir -p $(ECO1_OUT)/damaged
	$(call run,env IN=$(ECO1_OUT)/6_final.odb OUT=$(ECO1_OUT)/damaged/moves.odb KIND=moves $(OPENROAD) scripts/damage_flight.tcl,$(ECO1_OUT)/damaged/moves.log)
	@if env BASE_DB=$(ECO1_BASE)/6_final.odb ECO_DB=$(ECO1_OUT)/damaged/moves.odb $(OPENROAD) scripts/eco1_report.tcl \
		> $(ECO1_OUT)/damaged/eco1_report.log 2>&1; then echo "eco1_report passed $(ECO1_OUT)/damaged/moves.odb"; exit 1; fi
	@grep -E '^FAIL eco1: [0-9]+ unchanged cells moved$$' $(ECO1_OUT)/damaged/eco1_report.log || \
		{ echo "eco1_report failed, but not on the moves"; exit 1; }

# The stage must fail when its detailed route ends with violations: here the route stops after its first
# iteration, which left 1,812 violations in the second trial, and the database must be kept under its rejected name.
eco1-route-bad: $(ECO1_OUT)/patch.json
	@rm -rf $(ECO1_OUT)/route-bad && mkdir -p $(ECO1_OUT)/route-bad
	cp $(ECO1_BASE)/6_final.odb $(ECO1_OUT)/route-bad/base.odb
	@if env IN=$(ECO1_OUT)/route-bad/base.odb OUT=$(ECO1_OUT)/route-bad/5_1_eco1.odb PATCH=$(ECO1_OUT)/patch.json \
		REPORTS=$(ECO1_OUT)/route-bad SCAN_ORDER=$(ECO1_BASE)/reports/scan_chains_order.txt ANCHORS='$(ECO1_ANCHORS)' \
		REPEATERS='$(ECO1_REPEATERS)' $(SPARE_SETTINGS) ROUTE_END_ITERATION=1 $(OPENROAD) eco/eco1.tcl > $(ECO1_OUT)/route-bad/run.log 2>&1; then \
		echo "eco/eco1.tcl passed a route stopped after its first iteration"; exit 1; fi
	@grep -E 'detailed route left [1-9][0-9]* violations' $(ECO1_OUT)/route-bad/run.log && \
		test -f $(ECO1_OUT)/route-bad/5_1_eco1_rejected.odb && test ! -f $(ECO1_OUT)/route-bad/5_1_eco1.odb || \
		{ tail -n 20 $(ECO1_OUT)/route-bad/run.log; echo "eco/eco1.tcl failed, but not on the route's violations"; exit 1; }

# Congestion report of each incremental route: $(1) the stage's database, $(2) its input, $(3) its log, $(4) the
# report, $(5) the report's log. The stage's own -congestion_report_file stays empty for an incremental route, so
# the report reads the GCell grid that the router stores in the database (scripts/gcell_overflow.tcl).
define gcell_overflow
	$(call run,env DB=$(1) BASE_DB=$(2) LOG=$(3) REPORT=$(4) $(OPENROAD) scripts/gcell_overflow.tcl,$(5))
	@grep -E '^(over|PASS)' $(5)
endef

eco1-overflow: $(ECO1_OUT)/6_final.odb
	$(call gcell_overflow,$(ECO1_OUT)/5_1_eco1.odb,$(ECO1_OUT)/base.odb,$(ECO1_LOGS)/5_1_eco1.log,$(ECO1_REPORTS)/5_1_eco1_overflow.txt,$(ECO1_LOGS)/5_1_eco1_overflow.log)
	$(call gcell_overflow,$(ECO1_OUT)/5_2_eco.odb,$(ECO1_OUT)/5_1_eco1.odb,$(ECO1_LOGS)/5_2_eco.log,$(ECO1_REPORTS)/5_2_eco_overflow.txt,$(ECO1_LOGS)/5_2_eco_overflow.log)
	$(call gcell_overflow,$(ECO1_OUT)/5_3_eco.odb,$(ECO1_OUT)/5_2_eco.odb,$(ECO1_LOGS)/5_3_eco.log,$(ECO1_REPORTS)/5_3_eco_overflow.txt,$(ECO1_LOGS)/5_3_eco_overflow.log)

flight-eco1-overflow: $(FLIGHT_ECO1_OUT)/6_final.odb
	$(call gcell_overflow,$(FLIGHT_ECO1_OUT)/5_2_eco.odb,$(FLIGHT_ECO1_OUT)/base.odb,$(FLIGHT_ECO1_LOGS)/5_2_eco.log,$(FLIGHT_ECO1_REPORTS)/5_2_eco_overflow.txt,$(FLIGHT_ECO1_LOGS)/5_2_eco_overflow.log)
	$(call gcell_overflow,$(FLIGHT_ECO1_OUT)/5_3_eco.odb,$(FLIGHT_ECO1_OUT)/5_2_eco.odb,$(FLIGHT_ECO1_LOGS)/5_3_eco.log,$(FLIGHT_ECO1_REPORTS)/5_3_eco_overflow.txt,$(FLIGHT_ECO1_LOGS)/5_3_eco_overflow.log)

# The report must fail on the stage's database with its GCell grid emptied, and on the stage's log with a
# congestion warning added where the grid has no GCell over capacity, each on that cause alone.
ECO1_OVERFLOW_BAD = $(ECO1_OUT)/damaged/overflow
eco1-overflow-bad: $(ECO1_OUT)/6_final.odb
	@rm -rf $(ECO1_OVERFLOW_BAD) && mkdir -p $(ECO1_OVERFLOW_BAD)
	$(call run,env IN=$(ECO1_OUT)/5_1_eco1.odb OUT=$(ECO1_OVERFLOW_BAD)/no_grid.odb KIND=gcell_grid $(OPENROAD) scripts/damage_flight.tcl,$(ECO1_OVERFLOW_BAD)/damage.log)
	@if env DB=$(ECO1_OVERFLOW_BAD)/no_grid.odb BASE_DB=$(ECO1_OUT)/base.odb LOG=$(ECO1_LOGS)/5_1_eco1.log \
		REPORT=$(ECO1_OVERFLOW_BAD)/no_grid.txt $(OPENROAD) scripts/gcell_overflow.tcl > $(ECO1_OVERFLOW_BAD)/no_grid.log 2>&1; then \
		echo "gcell_overflow passed a database with an empty GCell grid"; exit 1; fi
	@grep -E '^FAIL overflow: .* holds an empty GCell grid' $(ECO1_OVERFLOW_BAD)/no_grid.log || \
		{ tail -n 20 $(ECO1_OVERFLOW_BAD)/no_grid.log; echo "gcell_overflow failed, but not on the empty grid"; exit 1; }
	@{ cat $(ECO1_LOGS)/5_1_eco1.log; echo "[WARNING GRT-0115] Global routing finished with congestion. (added by make eco1-overflow-bad)"; } \
		> $(ECO1_OVERFLOW_BAD)/warned.log
	@if env DB=$(ECO1_OUT)/5_1_eco1.odb BASE_DB=$(ECO1_OUT)/base.odb LOG=$(ECO1_OVERFLOW_BAD)/warned.log \
		REPORT=$(ECO1_OVERFLOW_BAD)/warned.txt $(OPENROAD) scripts/gcell_overflow.tcl > $(ECO1_OVERFLOW_BAD)/warned_run.log 2>&1; then \
		echo "gcell_overflow passed a congestion warning without a GCell over capacity"; exit 1; fi
	@grep -E '^FAIL overflow: 0 GCells over capacity; router congestion warning given, so the grid and the log disagree$$' \
		$(ECO1_OVERFLOW_BAD)/warned_run.log || \
		{ tail -n 20 $(ECO1_OVERFLOW_BAD)/warned_run.log; echo "gcell_overflow failed, but not on the disagreement"; exit 1; }

# floorplan and scan check on the final database, with the chain lengths stated above
eco1-floorplan: $(ECO1_OUT)/6_final.odb
	$(call run,env DB=$(ECO1_OUT)/6_final.odb CHAIN_LENGTHS='$(ECO1_CHAIN_LENGTHS)' $(CHECK_FLOORPLAN),$(ECO1_LOGS)/check_floorplan.log)
	@grep -E '^(PASS|FAIL|note)' $(ECO1_LOGS)/check_floorplan.log

# release 1.3's chain lengths must fail on the lengths alone
eco1-floorplan-bad: $(ECO1_OUT)/6_final.odb
	@if env DB=$(ECO1_OUT)/6_final.odb CHAIN_LENGTHS='716 716 716 715 715 715 715 80' $(CHECK_FLOORPLAN) \
		> $(ECO1_LOGS)/check_floorplan_bad.log 2>&1; then echo "check_floorplan passed release 1.3's chain lengths"; exit 1; fi
	@grep -E '^FAIL' $(ECO1_LOGS)/check_floorplan_bad.log
	@test "$$(grep -Ec '^FAIL chains: chain lengths ' $(ECO1_LOGS)/check_floorplan_bad.log)" = 1 && \
		test "$$(grep -Ec '^FAIL' $(ECO1_LOGS)/check_floorplan_bad.log)" = 2 || { echo "check_floorplan failed, but not on the lengths alone"; exit 1; }

eco1-clock-report: $(ECO1_OUT)/6_final.odb
	$(call clock_report,$(ECO1_OUT)/6_final.odb,$(ECO1_CLOCK_SPEF) NEW_REGISTERS='$(ECO1_NEW_REGISTERS)',$(ECO1_LOGS)/clock_report.log)

eco1-clock-report-bad eco1-clock-layers eco1-eco-budget eco1-read-data: $(ECO1_OUT)/6_final.odb
	@$(ECO1_MAKE) $(patsubst eco1-%,%,$@)

eco1-scan-shift eco1-scan-shift-bad: $(ECO1_OUT)/6_final.odb
	@$(ECO1_MAKE) SCAN_ORDER=$(ECO1_ORDER) $(patsubst eco1-%,%,$@)

eco1-four-state eco1-four-state-bad: $(ECO1_OUT)/6_final.odb
	@$(ECO1_MAKE) $(patsubst eco1-four-state%,four-state-routed%,$@)

flight-eco1-checks flight-eco1-four-state flight-eco1-four-state-bad flight-eco1-views: $(FLIGHT_ECO1_OUT)/6_final.odb
	@$(ECO1_MAKE) $(patsubst flight-eco1-%,%,$(subst flight-eco1-four-state,four-state-flight,$(subst flight-eco1-checks,flight-checks,$@)))

flight-eco1-clock-report: $(FLIGHT_ECO1_OUT)/6_final.odb
	$(call clock_report,$(FLIGHT_ECO1_OUT)/6_final.odb,$(FLIGHT_ECO1_CLOCK_SPEF) NEW_REGISTERS='$(ECO1_NEW_REGISTERS)',$(FLIGHT_ECO1_LOGS)/clock_report.log)

flight-eco1-scan-shift: $(FLIGHT_ECO1_OUT)/6_final.odb
	@$(MAKE) --no-print-directory ECO_LEVEL=1 OUT=$(FLIGHT_ECO1_OUT) SCAN_ORDER=$(ECO1_ORDER) scan-shift

# Every check runs, whatever an earlier one gave.
eco1-checks:
	@status=0; for check in $(ECO1_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

flight-eco1-all-checks:
	@status=0; for check in $(FLIGHT_ECO1_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status
