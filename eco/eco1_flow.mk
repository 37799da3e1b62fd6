# ECO 1 on the base's final database, and the flight ECO on ECO 1's final database
# Every rule here names its files under build/eco1 and build/flight_eco1 and never reaches the base's rules
# through $(OUT), so neither revision with ECO 1 can start the base flow again.
ECO1_REPORTS = $(ECO1_OUT)/reports
ECO1_LOGS = $(ECO1_OUT)/logs
ECO1_SYNTH = $(ECO1_OUT)/synth
FLIGHT_ECO1_OUT = build/flight_eco1
FLIGHT_ECO1_REPORTS = $(FLIGHT_ECO1_OUT)/reports
FLIGHT_ECO1_LOGS = $(FLIGHT_ECO1_OUT)/logs
KIT_LIBERTY = $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The reject event is registered beside the label output register whose REJECT bit it samples.
ECO1_ANCHORS = u_label_out.reject_event_reg u_label_out.lbl_data[3]_reg

.PHONY: eco1 eco1-synth eco1-patch flight-eco1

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
$(ECO1_OUT)/patch.stamp: $(ECO1_SYNTH)/1_synth.v $(OUT)/6_final.odb FORCE
	$(call stamp,$(ECO1_SYNTH)/1_synth.v $(OUT)/6_final.v $(OUT)/1_synth.v scripts/eco_patch.py,$(KIT_LIBERTY))

$(ECO1_OUT)/patch.json: $(ECO1_OUT)/patch.stamp
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	$(call run,$(PYTHON) scripts/eco_patch.py --base $(OUT)/6_final.v --new $(ECO1_SYNTH)/1_synth.v \
		--liberty $(KIT_LIBERTY) --json $@ --report $(ECO1_REPORTS)/patch.txt,$(ECO1_LOGS)/patch.log)
	$(call run,$(PYTHON) scripts/eco_patch.py --base $(OUT)/1_synth.v --new $(ECO1_SYNTH)/1_synth.v \
		--liberty $(KIT_LIBERTY) --json $(ECO1_OUT)/synth_patch.json --report $(ECO1_REPORTS)/synth_patch.txt \
		--write-netlist $(ECO1_OUT)/1_synth.v,$(ECO1_LOGS)/synth_patch.log)

# netlist patch, placement, clock, scan and incremental route
$(ECO1_OUT)/5_1_eco1.stamp: $(ECO1_OUT)/patch.json FORCE
	$(call stamp,$(OUT)/6_final.odb $(ECO1_OUT)/patch.json $(REPORTS)/scan_chains_order.txt flow/kit.tcl eco/eco1.tcl,$(ECO1_ANCHORS))

$(ECO1_OUT)/5_1_eco1.odb: $(ECO1_OUT)/5_1_eco1.stamp
	cp $(OUT)/6_final.odb $(ECO1_OUT)/base.odb
	$(call run,env IN=$(ECO1_OUT)/base.odb OUT=$@ PATCH=$(ECO1_OUT)/patch.json REPORTS=$(ECO1_REPORTS) \
		SCAN_ORDER=$(REPORTS)/scan_chains_order.txt ANCHORS='$(ECO1_ANCHORS)' $(OPENROAD) eco/eco1.tcl,$(ECO1_LOGS)/5_1_eco1.log)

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
