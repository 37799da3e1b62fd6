SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include flow/config.mk

DESIGN_JSON ?= design.json
OUT ?= build/gunnison
THREADS ?= 8
GLOBAL_ONLY ?= 0
PYTHON ?= python3
SYNTH_TCL ?= flow/synth.tcl
FUNC_SDC ?= constraints/gunnison_func.sdc
CTS_IN ?= $(OUT)/4_place.odb
GRT_IN ?= $(OUT)/5_cts.odb
ECO_TCL ?= flow/eco.tcl
GRT_TCL ?= flow/global_route.tcl
ECO_INPUTS ?= flow/eco.tcl

RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
LOGS = $(OUT)/logs
REPORTS = $(OUT)/reports
OPENROAD = openroad -exit -no_init -threads $(THREADS)

export PDK_ROOT FLOW_HOME NUM_CLASSES DESIGN_JSON STDCELL_SLOW_LIB SRAM_DIR DONT_USE_CELLS \
	ABC_DRIVER_CELL ABC_LOAD_FF ABC_CLOCK_PS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS

# Each stage keeps a hash of the files and settings it reads, and the stamp is
# rewritten only when that hash changes, so dates alone never rerun a stage.
# The hash goes to a file of the shell's own, since sign-off's parallel steps walk the same stamps.
define stamp
	@mkdir -p $(dir $@) $(LOGS) $(REPORTS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# Runs one tool into its log and shows the end of the log when it fails.
define run
	@echo "$(1) -> $(2)"
	@$(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed: see $(2)"; exit 1; }
endef

.PHONY: synth floorplan pdn place cts global-route route eco wire-walk wire-walk-bad finish clock-report clock-report-bad clock-report-grt clock-layers clock-layers-bad fit-layer-rc \
	read-data read-data-grt read-data-bad \
	ci-flow check-floorplan check-floorplan-bad test accuracy accuracy-bad flag-change flag-change-bad four-state four-state-bad \
	scan-shift scan-shift-bad eco-budget eco-budget-bad power-sources signoff clean FORCE

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb
cts: $(OUT)/5_cts.odb
global-route: $(OUT)/5_1_grt.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_3_eco.odb
finish: $(OUT)/6_final.odb

# A level with an ECO (build/eco1, build/flight_eco1 and the same for ECO 2, ECO 3 and ECO 4) is made only by the
# ECO's own make file in eco/. Its own checks run in a make with ECO_LEVEL set, which leaves the rules of
# the base flow and of the flight ECO out, so that no rule can rebuild such a folder from a synthesis of the
# released RTL.
ECO_FOLDERS = build/eco1 build/flight_eco1 build/eco2 build/flight_eco2 build/eco3 build/flight_eco3 build/eco4 \
	build/flight_eco4
FLIGHT_OUT ?= build/flight
FLIGHT_SDC ?= constraints/gunnison_flight_func.sdc constraints/gunnison_flight_shift.sdc \
	constraints/gunnison_func.sdc constraints/gunnison_shift.sdc
FLIGHT_FUNC_SDC ?= constraints/gunnison_flight_func.sdc
FLIGHT_TCL ?= eco/flight.tcl
ifneq ($(filter $(ECO_FOLDERS),$(OUT) $(FLIGHT_OUT)),)
ifndef ECO_LEVEL
$(error OUT=$(OUT) or FLIGHT_OUT=$(FLIGHT_OUT) is a level with an ECO, which only its ECO's make file in eco/ builds: set ECO_LEVEL=1)
endif
endif

ifndef ECO_LEVEL
# synthesis
$(OUT)/1_synth.stamp: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_TCL),$(NUM_CLASSES) $(STDCELL_SLOW_LIB) $(SRAM_DIR) \
		$(DONT_USE_CELLS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF) $(ABC_CLOCK_PS) $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS))

$(OUT)/1_synth.v: $(OUT)/1_synth.stamp
	$(call run,env OUT_DIR=$(OUT) yosys -c $(SYNTH_TCL),$(LOGS)/1_synth.log)
	@cat $(REPORTS)/synth_units.txt

# floorplan, with the flops swapped for their scan twins before the grid exists
$(OUT)/2_floorplan.stamp: $(OUT)/1_synth.v FORCE
	$(call stamp,$(OUT)/1_synth.v flow/kit.tcl flow/floorplan.tcl flow/scan_swap.tcl,$(NUM_CLASSES) $(CELL_AREA))

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.stamp
	$(call run,env IN=$(OUT)/1_synth.v OUT=$(OUT)/2_1_floorplan.odb $(if $(CELL_AREA),CELL_AREA=$(CELL_AREA)) $(OPENROAD) flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)
	$(call run,env IN=$(OUT)/2_1_floorplan.odb OUT=$@ $(OPENROAD) flow/scan_swap.tcl,$(LOGS)/2_2_scan_swap.log)

# power grid
$(OUT)/3_pdn.stamp: $(OUT)/2_floorplan.odb FORCE
	$(call stamp,$(OUT)/2_floorplan.odb flow/kit.tcl flow/pdn.tcl,)

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.stamp
	$(call run,env IN=$(OUT)/2_floorplan.odb OUT=$@ $(OPENROAD) flow/pdn.tcl,$(LOGS)/3_pdn.log)

# placement
$(OUT)/4_place.stamp: $(OUT)/3_pdn.odb FORCE
	$(call stamp,$(OUT)/3_pdn.odb flow/kit.tcl flow/place.tcl flow/scan_stitch.tcl \
		$(FUNC_SDC),$(GLOBAL_ONLY))

$(OUT)/4_place.odb: $(OUT)/4_place.stamp
	$(call run,env IN=$(OUT)/3_pdn.odb OUT=$@ SDC=$(FUNC_SDC) REPORTS=$(REPORTS) GLOBAL_ONLY=$(GLOBAL_ONLY) $(OPENROAD) flow/place.tcl,$(LOGS)/4_place.log)

# clock tree
$(OUT)/5_cts.stamp: $(CTS_IN) FORCE
	$(call stamp,$(CTS_IN) flow/kit.tcl flow/cts.tcl $(FUNC_SDC),)

$(OUT)/5_cts.odb: $(OUT)/5_cts.stamp
	$(call run,env IN=$(CTS_IN) OUT=$@ SDC=$(FUNC_SDC) REPORTS=$(REPORTS) $(OPENROAD) flow/cts.tcl,$(LOGS)/5_cts.log)

# global route, repair, antennas and fill
$(OUT)/5_1_grt.stamp: $(GRT_IN) FORCE
	$(call stamp,$(GRT_IN) flow/kit.tcl flow/global_route.tcl $(GRT_INPUTS) $(FUNC_SDC),)

$(OUT)/5_1_grt.odb: $(OUT)/5_1_grt.stamp
	$(call run,env IN=$(GRT_IN) OUT=$@ SDC=$(FUNC_SDC) REPORTS=$(REPORTS) $(OPENROAD) $(GRT_TCL),$(LOGS)/5_1_grt.log)

# detailed route
$(OUT)/5_route.stamp: $(OUT)/5_1_grt.odb FORCE
	$(call stamp,$(OUT)/5_1_grt.odb flow/kit.tcl flow/route.tcl $(FUNC_SDC),)

$(OUT)/5_route.odb: $(OUT)/5_route.stamp
	$(call run,env IN=$(OUT)/5_1_grt.odb OUT=$@ SDC=$(FUNC_SDC) REPORTS=$(REPORTS) $(OPENROAD) flow/route.tcl,$(LOGS)/5_route.log)

# post-route repair, routed incrementally
$(OUT)/5_2_eco.stamp: $(OUT)/5_route.odb FORCE
	$(call stamp,$(OUT)/5_route.odb flow/kit.tcl $(ECO_INPUTS) $(FUNC_SDC),)

$(OUT)/5_2_eco.odb: $(OUT)/5_2_eco.stamp
	$(call run,env IN=$(OUT)/5_route.odb OUT=$@ SDC=$(FUNC_SDC) REPORTS=$(REPORTS) THREADS=$(THREADS) $(OPENROAD) $(ECO_TCL),$(LOGS)/5_2_eco.log)

# A second round repairs what the first one's routing broke. On one trial the first round's routing left an
# SRAM read-data net at 67 fF that had passed before it.
$(OUT)/5_3_eco.stamp: $(OUT)/5_2_eco.odb FORCE
	$(call stamp,$(OUT)/5_2_eco.odb flow/kit.tcl $(ECO_INPUTS) $(FUNC_SDC),)

$(OUT)/5_3_eco.odb: $(OUT)/5_3_eco.stamp
	$(call run,env IN=$(OUT)/5_2_eco.odb OUT=$@ SDC=$(FUNC_SDC) REPORTS=$(REPORTS) THREADS=$(THREADS) $(OPENROAD) $(ECO_TCL),$(LOGS)/5_3_eco.log)

# The router must read every stored wire of the ECO's input as drawn, and must not once extraction has reordered them.
WIRE_DB ?= $(OUT)/5_route.odb

wire-walk:
	@mkdir -p $(LOGS)
	$(call run,env DB=$(WIRE_DB) $(OPENROAD) scripts/wire_walk.tcl,$(LOGS)/wire_walk.log)
	@grep -E '^(PASS|FAIL)' $(LOGS)/wire_walk.log

wire-walk-bad:
	@mkdir -p $(LOGS)
	@if env DB=$(WIRE_DB) EXTRACT_FIRST=1 $(OPENROAD) scripts/wire_walk.tcl > $(LOGS)/wire_walk_bad.log 2>&1; then \
		echo "wire walk passed $(WIRE_DB) after extraction"; exit 1; fi
	@grep -E '^FAIL wire walk: [0-9]+ segments' $(LOGS)/wire_walk_bad.log || \
		{ tail -n 20 $(LOGS)/wire_walk_bad.log; echo "wire walk failed, but not on diagonal segments"; exit 1; }

# final database, GDS and hand-off views
$(OUT)/6_final.stamp: $(OUT)/5_3_eco.odb FORCE
	$(call stamp,$(OUT)/5_3_eco.odb flow/kit.tcl flow/finish.tcl $(FUNC_SDC),)

$(OUT)/6_final.odb: $(OUT)/6_final.stamp
	$(call run,env IN=$(OUT)/5_3_eco.odb OUT=$@ SDC=$(FUNC_SDC) THREADS=$(THREADS) $(OPENROAD) flow/finish.tcl,$(LOGS)/6_finish.log)

include eco/flight.mk
endif
include eco/eco1.mk
include eco/eco1_flow.mk
include eco/eco2.mk
include eco/spares.mk
include eco/eco2_patch.mk
include eco/eco2_flow.mk
include eco/eco3.mk
include eco/eco3_flow.mk
include eco/eco4.mk
include eco/eco4_flow.mk
include grade/fast.mk
include flow/released.mk

# Runs the clock report on database $(1) with settings $(2), into log $(3).
define clock_report
	@mkdir -p $(dir $(3))
	$(call run,env DB=$(1) $(2) THREADS=$(THREADS) $(OPENROAD) scripts/clock_report.tcl,$(3))
	@grep -E '^(PASS|FAIL)|^  ' $(3)
endef

# Moves the input of one leaf buffer behind a clock gate in a copy $(2) of database $(1) to the root buffer's
# net, and requires the clock report, with settings $(3), to fail on skew at every corner and on nothing else.
# The SPEFs are those of the undamaged database, so the moved input has no wire (STA-1651 warnings).
define clock_report_bad
	@mkdir -p $(dir $(2))
	$(call run,env IN=$(1) OUT=$(2) $(OPENROAD) scripts/early_leaf.tcl,$(2).damage.log)
	@if env DB=$(2) $(3) THREADS=$(THREADS) $(OPENROAD) scripts/clock_report.tcl > $(2).report.log 2>&1; then \
		echo "clock_report passed $(2), whose leaf buffer hangs on the root"; exit 1; fi
	@grep -E '^FAIL' $(2).report.log
	@test "$$(grep -Ec '^FAIL (slow|typ|fast) skew ' $(2).report.log)" = 3 && \
		test "$$(grep -Ec '^FAIL' $(2).report.log)" = 4 && grep -Eq '^FAIL clock: slow, typ, fast$$' $(2).report.log || \
		{ echo "clock_report failed, but not on skew alone"; exit 1; }
endef

# insertion and skew on the final database with its extracted parasitics at three corners
CLOCK_SPEF = SPEF_SLOW=$(OUT)/6_final_slow.spef SPEF_TYP=$(OUT)/6_final.spef SPEF_FAST=$(OUT)/6_final_fast.spef

clock-report: $(OUT)/6_final.odb
	$(call clock_report,$(OUT)/6_final.odb,$(CLOCK_SPEF),$(LOGS)/clock_report.log)

clock-report-bad: $(OUT)/6_final.odb
	$(call clock_report_bad,$(OUT)/6_final.odb,$(OUT)/damaged/early_leaf.odb,$(CLOCK_SPEF))

# the same on the global-routed database with its routes' parasitics
clock-report-grt: $(OUT)/5_1_grt.odb
	$(call clock_report,$(OUT)/5_1_grt.odb,SPEF_SLOW=$(OUT)/5_1_grt_slow.spef SPEF_FAST=$(OUT)/5_1_grt_fast.spef,$(LOGS)/clock_report_grt.log)

# Upper clock levels on their planned layers (floorplan reference, section Clock layers): at most 10% of their
# wire below Metal5, and all of their Metal5 wire under the rule. The bad run counts the roots of the local trees,
# which route on the signal layers, as upper levels, and must fail.
CLOCK_LAYER_LIMIT = LIMIT_BELOW_PCT=10
CLOCK_LAYER_BAD_PATTERN = UPPER_PATTERN='^(clk_(root|trunk_[0-9]+|branch_[a-z_]+|tap_[a-z_]+)|clkbuf_0_.*)$$'

clock-layers: $(OUT)/6_final.odb
	$(call run,env DB=$(OUT)/6_final.odb TABLE=$(LOGS)/clock_wires.txt $(CLOCK_LAYER_LIMIT) $(OPENROAD) scripts/clock_wires.tcl,$(LOGS)/clock_layers.log)
	@grep -E '^(PASS|FAIL)|clock nets' $(LOGS)/clock_layers.log

clock-layers-bad: $(OUT)/6_final.odb
	@mkdir -p $(LOGS)
	@if env DB=$(OUT)/6_final.odb TABLE=$(LOGS)/clock_wires_bad.txt $(CLOCK_LAYER_LIMIT) $(CLOCK_LAYER_BAD_PATTERN) \
		$(OPENROAD) scripts/clock_wires.tcl > $(LOGS)/clock_layers_bad.log 2>&1; then \
		echo "clock_wires passed with the local tree roots counted as upper levels"; exit 1; fi
	@grep -E '^FAIL upper clock wire below Metal5' $(LOGS)/clock_layers_bad.log

# per-layer wire RC fitted to the routed database's extraction, for flow/kit.tcl
fit-layer-rc: $(OUT)/6_final.odb
	$(PYTHON) scripts/fit_layer_rc.py $(OUT)/6_final.def $(OUT)/6_final.spef

# continuous integration: the flow through global placement, its own checks,
# then the early sign-off of the placed database
ci-flow: GLOBAL_ONLY = 1
ci-flow: $(OUT)/4_place.odb
	@status=0; for sdc in $(SDC_FILES); do \
		log=$(LOGS)/check_place_$$(basename $$sdc .sdc).log; \
		env DB=$(OUT)/4_place.odb SDC=$$sdc $(OPENROAD) scripts/check_place.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $$log || { tail -n 20 $$log; status=1; }; \
	done; exit $$status
	signoff run signoff/gunnison.toml --early $(OUT)/4_place.odb --out build/signoff-early -j $(THREADS)

CHECK_FLOORPLAN = env SYNTH_STAT=$(REPORTS)/synth_stat.txt CORE_UTILIZATION=$(CORE_UTILIZATION) \
	UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) TOP_SUPPLY_LAYER=$(TOP_SUPPLY_LAYER) $(OPENROAD) scripts/check_floorplan.tcl

# Moves pix_valid of database $(1) to the east edge and requires the check to
# fail on exactly that pin.
define check_damaged
	@mkdir -p $(dir $(2))
	$(call run,env IN=$(1) OUT=$(2) PIN=pix_valid EDGE=east $(OPENROAD) scripts/move_pin.tcl,$(2).move.log)
	@if env DB=$(2) $(3) $(CHECK_FLOORPLAN) > $(2).check.log 2>&1; then \
		echo "check_floorplan passed $(2), whose pix_valid is on the east edge"; exit 1; fi
	@grep -E '^FAIL' $(2).check.log
	@grep -Eq '^FAIL pins: pix_valid ' $(2).check.log || { echo "check_floorplan failed, but not on pix_valid"; exit 1; }
endef

FLOORPLAN_DB ?= $(OUT)/4_place.odb

check-floorplan:
	@mkdir -p $(LOGS)
	$(call run,env DB=$(FLOORPLAN_DB) $(CHECK_FLOORPLAN),$(LOGS)/check_floorplan.log)
	@grep -E '^(PASS|FAIL|note)' $(LOGS)/check_floorplan.log

# A second copy with one link of chain 3 tied back to its own flop must fail on the chains alone.
check-floorplan-bad:
	$(call check_damaged,$(FLOORPLAN_DB),$(OUT)/damaged/4_place.odb,)
	@mkdir -p $(OUT)/damaged-chain
	$(call run,env IN=$(FLOORPLAN_DB) OUT=$(OUT)/damaged-chain/4_place.odb $(OPENROAD) scripts/break_chain.tcl,$(OUT)/damaged-chain/break.log)
	@if env DB=$(OUT)/damaged-chain/4_place.odb $(CHECK_FLOORPLAN) > $(OUT)/damaged-chain/check.log 2>&1; then \
		echo "check_floorplan passed $(OUT)/damaged-chain/4_place.odb, whose chain 3 is broken"; exit 1; fi
	@grep -E '^FAIL' $(OUT)/damaged-chain/check.log
	@grep -Eq '^FAIL chains: chain 3 ' $(OUT)/damaged-chain/check.log && \
		test "$$(grep -Ec '^FAIL' $(OUT)/damaged-chain/check.log)" = "$$(grep -Ec '^FAIL (chains|floorplan): ' $(OUT)/damaged-chain/check.log)" || \
		{ echo "check_floorplan failed, but not on chain 3 alone"; exit 1; }

# The floorplan script on a netlist of the ports and banks alone, at the planned
# cell area, must pass the check, and fail it once a pin is moved.
BANKS_ONLY = build/banks-only
BANKS_ONLY_AREA = CELL_AREA=520000
BANKS_ONLY_CHECK = $(BANKS_ONLY_AREA) SCAN_CHAINS=none
BANKS_ONLY_FLOORPLAN = env IN=tests/cases/ports_and_banks.v OUT=$(BANKS_ONLY)/2_floorplan.odb NUM_CLASSES=8 \
	$(BANKS_ONLY_AREA) $(OPENROAD) flow/floorplan.tcl

test:
	$(PYTHON) model/gunnison_model.py
	$(PYTHON) model/factor_model.py
	@mkdir -p $(BANKS_ONLY)
	$(call run,$(BANKS_ONLY_FLOORPLAN),$(BANKS_ONLY)/floorplan.log)
	$(call run,env DB=$(BANKS_ONLY)/2_floorplan.odb $(BANKS_ONLY_CHECK) $(CHECK_FLOORPLAN),$(BANKS_ONLY)/check.log)
	@grep -E '^(PASS|FAIL)' $(BANKS_ONLY)/check.log
	$(call check_damaged,$(BANKS_ONLY)/2_floorplan.odb,$(BANKS_ONLY)/damaged.odb,$(BANKS_ONLY_CHECK))

# own checks
FOUR_STATE = build/four-state
ECO_DB ?= $(OUT)/6_final.odb

four-state:
	scripts/four_state.sh $(FOUR_STATE)

four-state-bad:
	scripts/four_state.sh --no-reset $(FOUR_STATE)

eco-budget: $(ECO_DB)
	$(call run,env DB=$(ECO_DB) SPEF_SLOW=$(OUT)/6_final_slow.spef SPEF_FAST=$(OUT)/6_final_fast.spef \
		REPORT=$(REPORTS)/eco_budget.txt $(OPENROAD) scripts/eco_budget.tcl,$(LOGS)/eco_budget.log)
	@cat $(REPORTS)/eco_budget.txt

eco-budget-bad: $(ECO_DB)
	@mkdir -p $(LOGS)
	@if env DB=$(ECO_DB) BUDGET_FRACTION=0.0001 $(OPENROAD) scripts/eco_budget.tcl > $(LOGS)/eco_budget_bad.log 2>&1; then \
		echo "eco_budget passed with BUDGET_FRACTION=0.0001"; exit 1; fi
	@grep -E '^FAIL eco budget: [0-9]+ instances moved' $(LOGS)/eco_budget_bad.log || \
		{ tail -n 20 $(LOGS)/eco_budget_bad.log; echo "eco_budget failed, but not on the budget"; exit 1; }

SCAN_NETLIST ?= $(OUT)/6_final.v
SCAN_ORDER = $(REPORTS)/scan_chains_order.txt
SCAN_WORK = $(OUT)/scan_shift

scan-shift:
	$(call run,$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_WORK) --order $(SCAN_ORDER),$(LOGS)/scan_shift.log)
	@grep -E '^(PASS|FAIL|note)' $(LOGS)/scan_shift.log

# one SCD of chain 3 tied low must fail chain 3 alone
scan-shift-bad:
	@mkdir -p $(SCAN_WORK)-bad
	$(PYTHON) scripts/break_scan_link.py $(SCAN_NETLIST) $(SCAN_WORK)-bad/netlist.v --order $(SCAN_ORDER) --chain 3
	@if $(PYTHON) scripts/scan_shift.py $(SCAN_WORK)-bad/netlist.v $(SCAN_WORK)-bad --order $(SCAN_ORDER) > $(SCAN_WORK)-bad/run.log 2>&1; then \
		echo "scan shift passed a netlist whose chain 3 is broken"; exit 1; fi
	@grep -E '^FAIL' $(SCAN_WORK)-bad/run.log
	@test "$$(grep -Ec '^FAIL chain' $(SCAN_WORK)-bad/run.log)" = 1 && grep -Eq '^FAIL chain 3:' $(SCAN_WORK)-bad/run.log || \
		{ echo "scan shift failed, but not on chain 3 alone"; exit 1; }

# Read-data capacitance of every bank, 10% under the SRAM's limit, on a database with its parasitics.
# The -bad run moves the register of bank 3's A_DOUT[3] 400 um away on the placed database, which must fail on that pin alone.
READ_DATA_DB ?= $(OUT)/6_final.odb
READ_DATA_SPEF ?= $(OUT)/6_final_slow.spef
READ_DATA_BANK = u_train_accum.bank\[3\].u_sram.u_macro

read-data:
	$(call run,env DB=$(READ_DATA_DB) SPEF_SLOW=$(READ_DATA_SPEF) $(OPENROAD) scripts/read_data.tcl,$(LOGS)/read_data.log)
	@grep -E '^(PASS|FAIL)|^  |^channel' $(LOGS)/read_data.log

read-data-grt:
	$(call run,env DB=$(OUT)/5_1_grt.odb SPEF_SLOW=$(OUT)/5_1_grt_slow.spef $(OPENROAD) scripts/read_data.tcl,$(LOGS)/read_data_grt.log)
	@grep -E '^(PASS|FAIL)|^  |^channel' $(LOGS)/read_data_grt.log

read-data-bad:
	@mkdir -p $(OUT)/damaged-read-data
	$(call run,env IN=$(OUT)/4_place.odb OUT=$(OUT)/damaged-read-data/4_place.odb BANK='$(READ_DATA_BANK)' PIN='A_DOUT[3]' \
		$(OPENROAD) scripts/move_read_register.tcl,$(OUT)/damaged-read-data/move.log)
	@if env DB=$(OUT)/damaged-read-data/4_place.odb $(OPENROAD) scripts/read_data.tcl > $(OUT)/damaged-read-data/check.log 2>&1; then \
		echo "read_data passed $(OUT)/damaged-read-data/4_place.odb"; exit 1; fi
	@grep -E '^FAIL' $(OUT)/damaged-read-data/check.log
	@test "$$(grep -Ec '^FAIL read data: u' $(OUT)/damaged-read-data/check.log)" = 1 && \
		grep -Eq '^FAIL read data: u_train_accum.bank\[3\].u_sram.u_macro/A_DOUT\[3\] ' $(OUT)/damaged-read-data/check.log || \
		{ echo "read_data failed, but not on bank 3's A_DOUT[3] alone"; exit 1; }

# Bench runs outside the sign-off, each with a -bad run on a damaged copy
# that must fail it on the intended cause.
BENCH = build/bench
KIT_SRAM = $(KIT_REFS)/sg13g2_sram/verilog
BENCH_MODELS = $(KIT_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/icg_model.sv

define bench_build
	@mkdir -p $(2)
	$(call run,verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		-DUNIT_DELAY= --Mdir $(2) --top-module gunnison_tb -o bench -j $(THREADS) $(BENCH_MODELS) \
		$(addprefix $(1)/,$(notdir $(RTL_FILES))) tb/gunnison_tb.sv,$(2)/build.log)
endef

# the run must end in BENCH FAIL, and every failing line must match the cause
define bench_fails
	@if tail -n 5 $(1) | grep -q '^BENCH PASS'; then echo "$(1): the run passed"; exit 1; fi
	@grep -E '^BENCH FAIL' $(1)
	@grep -Eq '$(2)' $(1) && ! grep -E '^BENCH FAIL' $(1) | grep -Evq '$(2)|^BENCH FAIL [0-9]+ errors in test' || \
		{ echo "$(1): the run failed, but not on the intended cause"; exit 1; }
endef

$(BENCH)/obj/bench: $(RTL_FILES) tb/gunnison_tb.sv tb/icg_model.sv
	$(call bench_build,rtl,$(BENCH)/obj)

accuracy: $(BENCH)/obj/bench
	$(BENCH)/obj/bench +test=accuracy +seed=9 > $(BENCH)/accuracy.log 2>&1
	@grep -E '^(note|BENCH)' $(BENCH)/accuracy.log
	@tail -n 5 $(BENCH)/accuracy.log | grep -q '^BENCH PASS'

# row 1 of class 5 of the double-precision reference scaled by 1 + 2^-6
accuracy-bad: $(BENCH)/obj/bench
	@rm -rf $(BENCH)/accuracy-bad && mkdir -p $(BENCH)/accuracy-bad
	cp tests/cases/*.hex $(BENCH)/accuracy-bad/
	$(PYTHON) model/make_copy_case.py --out $(BENCH)/accuracy-bad --bad > $(BENCH)/accuracy-bad/cases.log
	-$(BENCH)/obj/bench +test=accuracy +seed=9 +cases=$(BENCH)/accuracy-bad > $(BENCH)/accuracy-bad/run.log 2>&1
	$(call bench_fails,$(BENCH)/accuracy-bad/run.log,^BENCH FAIL class 5 (word [23] is|has [0-9]+ words outside))

flag-change: $(BENCH)/obj/bench
	$(BENCH)/obj/bench +test=flag_change +seed=10 > $(BENCH)/flag_change.log 2>&1
	@grep -E '^(note|BENCH)' $(BENCH)/flag_change.log
	@tail -n 5 $(BENCH)/flag_change.log | grep -q '^BENCH PASS'

# pixel_in moves wait_select to a scoring pixel that completes while another waits
flag-change-bad:
	@rm -rf $(BENCH)/flag-change-bad && mkdir -p $(BENCH)/flag-change-bad/rtl
	cp $(RTL_FILES) $(BENCH)/flag-change-bad/rtl/
	sed -i "s/(!pixel_waiting || frame_start)/(1'b1 || frame_start)/" $(BENCH)/flag-change-bad/rtl/pixel_in.sv
	grep -q "(1'b1 || frame_start)" $(BENCH)/flag-change-bad/rtl/pixel_in.sv
	$(call bench_build,$(BENCH)/flag-change-bad/rtl,$(BENCH)/flag-change-bad/obj)
	-$(BENCH)/flag-change-bad/obj/bench +test=flag_change +seed=10 > $(BENCH)/flag-change-bad/run.log 2>&1
	$(call bench_fails,$(BENCH)/flag-change-bad/run.log,^BENCH FAIL label of pixel [23] is)

# The sign-off's IR-drop run feeds the grid at the assumed crossings of the chip's TopMetal2 rows.
power-sources: $(OUT)/3_pdn.odb
	$(call run,env DB=$(OUT)/3_pdn.odb OUT=signoff/gunnison.power.toml $(OPENROAD) scripts/power_sources.tcl,$(LOGS)/power_sources.log)

# Every own check runs, whatever an earlier one gave, and the target fails if any of them or the sign-off fails.
OWN_CHECKS = check-floorplan check-floorplan-bad clock-report clock-report-bad clock-layers clock-layers-bad scan-shift scan-shift-bad four-state four-state-bad \
	eco-budget eco-budget-bad read-data read-data-bad

# four-state run on the synthesized netlist
# The netlist is not a prerequisite, so a copied netlist runs without a synthesis, and a missing one fails the run.
FOUR_STATE_NETLIST = $(OUT)/1_synth.v
FOUR_STATE_NETLIST_WORK = $(OUT)/four_state

.PHONY: four-state-netlist four-state-netlist-bad

four-state-netlist:
	scripts/four_state.sh --netlist $(FOUR_STATE_NETLIST) $(FOUR_STATE_NETLIST_WORK)

four-state-netlist-bad:
	scripts/four_state.sh --netlist $(FOUR_STATE_NETLIST) --no-reset $(FOUR_STATE_NETLIST_WORK)-bad

OWN_CHECKS += four-state-netlist four-state-netlist-bad

# four-state run on the routed netlists of both revisions
# The -bad runs use folders of their own. Besides a missing reset, scan_en left unknown in the resets must fail,
# because the reset synchronisers are scan flops.
FOUR_STATE_ROUTED = $(OUT)/6_final.v
FOUR_STATE_ROUTED_WORK = $(OUT)/four_state_routed
FOUR_STATE_FLIGHT = $(FLIGHT_OUT)/6_final.v
FOUR_STATE_FLIGHT_WORK = $(FLIGHT_OUT)/four_state

.PHONY: four-state-routed four-state-routed-bad four-state-flight four-state-flight-bad

four-state-routed:
	scripts/four_state.sh --netlist $(FOUR_STATE_ROUTED) $(FOUR_STATE_ROUTED_WORK)

four-state-routed-bad:
	scripts/four_state.sh --netlist $(FOUR_STATE_ROUTED) --no-reset $(FOUR_STATE_ROUTED_WORK)-bad
	scripts/four_state.sh --netlist $(FOUR_STATE_ROUTED) --scan-en-unknown $(FOUR_STATE_ROUTED_WORK)-bad

four-state-flight:
	scripts/four_state.sh --netlist $(FOUR_STATE_FLIGHT) $(FOUR_STATE_FLIGHT_WORK)

four-state-flight-bad:
	scripts/four_state.sh --netlist $(FOUR_STATE_FLIGHT) --no-reset $(FOUR_STATE_FLIGHT_WORK)-bad
	scripts/four_state.sh --netlist $(FOUR_STATE_FLIGHT) --scan-en-unknown $(FOUR_STATE_FLIGHT_WORK)-bad

OWN_CHECKS += four-state-routed four-state-routed-bad

# Every level from one make, once the base is finished. Each database is built by one step, at a pinned thread
# count, as soon as its start exists, and each level's sign-off and own checks follow in a branch of their own.
# The counts never add up to more than this machine's 15 cores:
#   eco1-db             ECO 1's stage, rounds and finish on the base's final database (6, alone)
#   flight-eco1-db      the flight ECO on ECO 1's final database (4)
#   eco2-db             ECO 2 on ECO 1's final database (3)
#   flight-eco2-db      ECO 2 on the flight's final database with ECO 1 (3)
#   eco3-db             ECO 3 on ECO 2's final database (5), once branch-eco2 has ended and freed its 3, and the
#                       flight's branch with ECO 1 its 4
#   flight-eco3-db      ECO 3 on the flight's final database with ECO 2 (5), once branch-flight-eco2 and eco3-db
#                       have ended, since it reads ECO 3's synthesis
#   eco4-db             ECO 4 on ECO 3's final database (5)
#   flight-eco4-db      ECO 4 on the flight's final database with ECO 3 (5), once flight-eco3-db and eco4-db have
#                       ended, since it reads ECO 4's synthesis
#   branch-eco1         sign-off and own checks of gunnison_eco1 (5)
#   branch-flight-eco1  the same for gunnison_flight_eco1 (4)
#   branch-eco2         the same for gunnison_eco2 (3)
#   branch-flight-eco2  the same for gunnison_flight_eco2 (3)
#   branch-eco4         the same for gunnison_eco4 (5)
#   branch-flight-eco4  the same for gunnison_flight_eco4 (5)
#   branch-release13    release 1.3's sign-offs, checks and views, once branch-eco1 has ended and freed its 5
# SIGNOFF_RELEASE13=0 leaves the last branch out: the base is then built as ECO 1's start and not signed off.
# ECO 3's levels are built as ECO 4's start and not signed off here.
# Every step runs, whatever another gave, and records its name, start, end and status in build/signoff_times.txt,
# and the target fails if any step failed. SIGNOFF_ARGS can add --record or --release.
SIGNOFF_ARGS ?=
SIGNOFF_RELEASE13 ?= 1
SIGNOFF_TIMES = build/signoff_times.txt
SIGNOFF_BRANCHES = branch-eco1 branch-flight-eco1 branch-eco2 branch-flight-eco2 branch-eco4 branch-flight-eco4 \
	$(if $(filter 1,$(SIGNOFF_RELEASE13)),branch-release13)

# Runs step $(1), the command $(2), and appends its name, start, end and status to the times file.
define timed
	start=$$(date +%s); $(2) && code=0 || code=$$?; echo "$(1) $$start $$(date +%s) $$code" >> $(SIGNOFF_TIMES); test $$code = 0
endef

# Runs the sign-off of configuration $(1) at $(2) threads into log $(3) as step $(4), then the own checks of make
# target $(5) as step $(6).
define signoff_branch
	@mkdir -p $(dir $(3)); echo "=== signoff $(1), into $(3)"; \
	$(call timed,$(4),signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) > $(3) 2>&1) || true; \
	$(call timed,$(6),$(MAKE) --no-print-directory THREADS=$(2) $(5)) || true
endef

.PHONY: eco1-db flight-eco1-db eco2-db flight-eco2-db eco3-db flight-eco3-db eco4-db flight-eco4-db branch-eco1 \
	branch-flight-eco1 branch-eco2 branch-flight-eco2 branch-eco4 branch-flight-eco4 branch-release13

signoff:
	@mkdir -p build && : > $(SIGNOFF_TIMES)
	@$(call timed,base,$(MAKE) --no-print-directory finish) || { cat $(SIGNOFF_TIMES); exit 1; }
	@$(MAKE) --no-print-directory -k -j 8 $(SIGNOFF_BRANCHES) || true
	@for log in $(ECO1_LOGS)/signoff.log $(FLIGHT_ECO1_LOGS)/signoff.log $(ECO2_OUT)/logs/signoff.log \
		$(FLIGHT_ECO2_OUT)/logs/signoff.log $(ECO4_OUT)/logs/signoff.log $(FLIGHT_ECO4_OUT)/logs/signoff.log $(if $(filter 1,$(SIGNOFF_RELEASE13)),$(LOGS)/signoff.log $(FLIGHT_LOGS)/signoff.log); do \
		echo "=== $$log"; tail -n 30 $$log; done
	@cat $(SIGNOFF_TIMES)
	@awk '$$4 != 0 { print "FAIL step " $$1; failed = 1 } END { exit failed }' $(SIGNOFF_TIMES)

# Each step that builds a database fails the steps behind it when it fails, and records its status all the same.
eco1-db:
	@$(call timed,eco1,$(MAKE) --no-print-directory THREADS=6 eco1)

flight-eco1-db: eco1-db
	@$(call timed,flight-eco1,$(MAKE) --no-print-directory THREADS=4 flight-eco1)

eco2-db: eco1-db
	@$(call timed,eco2,$(MAKE) --no-print-directory THREADS=3 eco2)

flight-eco2-db: flight-eco1-db
	@$(call timed,flight-eco2,$(MAKE) --no-print-directory THREADS=3 flight-eco2)

eco3-db: branch-eco2 branch-flight-eco1
	@$(call timed,eco3,$(MAKE) --no-print-directory THREADS=5 eco3)

flight-eco3-db: branch-flight-eco2 eco3-db
	@$(call timed,flight-eco3,$(MAKE) --no-print-directory THREADS=5 flight-eco3)

eco4-db: eco3-db
	@$(call timed,eco4,$(MAKE) --no-print-directory THREADS=5 eco4)

flight-eco4-db: flight-eco3-db eco4-db
	@$(call timed,flight-eco4,$(MAKE) --no-print-directory THREADS=5 flight-eco4)

branch-eco1: eco1-db
	$(call signoff_branch,gunnison_eco1,5,$(ECO1_LOGS)/signoff.log,signoff-eco1,eco1-checks,eco1-checks)

branch-flight-eco1: flight-eco1-db
	$(call signoff_branch,gunnison_flight_eco1,4,$(FLIGHT_ECO1_LOGS)/signoff.log,signoff-flight-eco1,flight-eco1-all-checks,flight-eco1-checks)

branch-eco2: eco2-db
	$(call signoff_branch,gunnison_eco2,3,$(ECO2_OUT)/logs/signoff.log,signoff-eco2,eco2-checks,eco2-checks)

branch-flight-eco2: flight-eco2-db
	$(call signoff_branch,gunnison_flight_eco2,3,$(FLIGHT_ECO2_OUT)/logs/signoff.log,signoff-flight-eco2,flight-eco2-all-checks,flight-eco2-checks)

branch-eco4: eco4-db
	$(call signoff_branch,gunnison_eco4,5,$(ECO4_OUT)/logs/signoff.log,signoff-eco4,eco4-checks,eco4-checks)

branch-flight-eco4: flight-eco4-db
	$(call signoff_branch,gunnison_flight_eco4,5,$(FLIGHT_ECO4_OUT)/logs/signoff.log,signoff-flight-eco4,flight-eco4-all-checks,flight-eco4-checks)

# A failed step of the base's own checks or of its flight is recorded as the step "release13-checks".
branch-release13: branch-eco1
	@mkdir -p $(LOGS) $(FLIGHT_LOGS); \
	echo "=== signoff gunnison, into $(LOGS)/signoff.log"; \
	$(call timed,signoff-base,signoff run signoff/gunnison.toml -j 5 $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1) || true; \
	status=0; for check in $(OWN_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory THREADS=5 $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	echo "=== flight, its checks, the views and signoff gunnison_flight, into $(FLIGHT_LOGS)/signoff.log"; \
	if $(call timed,flight,$(MAKE) --no-print-directory THREADS=5 flight); then \
		$(call timed,signoff-flight,signoff run signoff/gunnison_flight.toml -j 5 $(SIGNOFF_ARGS) > $(FLIGHT_LOGS)/signoff.log 2>&1) || true; \
	fi; \
	for step in flight-checks four-state-flight four-state-flight-bad views; do \
		echo "=== $$step"; $(MAKE) --no-print-directory THREADS=5 $$step || { echo "FAIL $$step"; status=1; }; \
	done; \
	echo "release13-checks 0 0 $$status" >> $(SIGNOFF_TIMES)

# flight checks and hand-off views
include flow/views.mk

clean:
	rm -rf $(OUT)
