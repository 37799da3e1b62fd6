# ECO 2 as a metal-only patch of ECO 1's routed and synthesized netlists, checked against a synthesis of the ECO 2 RTL
ECO2_PATCH_DEV = $(ECO2_OUT)/patch
ECO2_PATCH_SYNTH = $(ECO2_PATCH_DEV)/synth
ECO2_PATCH_DESIGN = $(ECO2_PATCH_DEV)/design.json
ECO2_PATCH_LOGS = $(ECO2_PATCH_DEV)/logs
ECO2_PATCH_JSON = $(ECO2_OUT)/patch.json
ECO2_PATCH_REPORT = $(ECO2_OUT)/reports/patch.txt
ECO2_PATCH_NETLIST = $(ECO2_OUT)/1_synth.v
ECO2_PATCH_RUN = $(PYTHON) scripts/eco2_patch.py --reference $(ECO2_PATCH_SYNTH)/1_synth.v --liberty $(KIT_LIBERTY)

# The stamp of the Makefile also creates the base's log folders, which this file must not touch.
define eco2_patch_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

.PHONY: eco2-patch eco2-patch-bad

eco2-patch: $(ECO2_PATCH_NETLIST)

# a design file that names the patched copies of eco/eco2.mk, which eco/gunnison_eco2.json names at their
# default place
$(ECO2_PATCH_DESIGN): $(ECO2_SRC)/done $(ECO2_JSON)
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [os.path.join(sys.argv[2], "rtl", os.path.basename(name)) for name in design["files"]]; \
		design["generator"] = "eco/eco2_patch.mk from " + sys.argv[1]; json.dump(design, sys.stdout, indent=2)' \
		$(ECO2_JSON) $(ECO2_SRC) > $@

# synthesis with the base's script and settings
$(ECO2_PATCH_SYNTH)/1_synth.stamp: $(ECO2_PATCH_DESIGN) FORCE
	$(call eco2_patch_stamp,$(ECO2_PATCH_DESIGN) $(addprefix $(ECO2_SRC)/,$(RTL_FILES)) flow/synth.tcl,$(NUM_CLASSES) \
		$(STDCELL_SLOW_LIB) $(SRAM_DIR) $(DONT_USE_CELLS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF) $(ABC_CLOCK_PS) \
		$(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS))

$(ECO2_PATCH_SYNTH)/1_synth.v: $(ECO2_PATCH_SYNTH)/1_synth.stamp
	@mkdir -p $(ECO2_PATCH_SYNTH)/logs
	$(call run,env OUT_DIR=$(ECO2_PATCH_SYNTH) DESIGN_JSON=$(ECO2_PATCH_DESIGN) yosys -c flow/synth.tcl,$(ECO2_PATCH_SYNTH)/logs/1_synth.log)

# ECO 1's netlists are read as they stand, so that this target never rebuilds ECO 1.
$(ECO2_PATCH_DEV)/patch.stamp: $(ECO2_PATCH_SYNTH)/1_synth.v $(ECO1_OUT)/6_final.v $(ECO1_OUT)/1_synth.v FORCE
	$(call eco2_patch_stamp,$(ECO2_PATCH_SYNTH)/1_synth.v $(ECO1_OUT)/6_final.v $(ECO1_OUT)/1_synth.v \
		scripts/eco2_patch.py scripts/eco_patch.py,$(KIT_LIBERTY))

# The change list is found on the routed netlist. Applied to the synthesized netlist, where it must meet the same
# check, it gives ECO 2's netlist for the equivalence.
$(ECO2_PATCH_JSON): $(ECO2_PATCH_DEV)/patch.stamp
	@mkdir -p $(ECO2_PATCH_LOGS) $(dir $(ECO2_PATCH_REPORT))
	$(call run,$(ECO2_PATCH_RUN) --input $(ECO1_OUT)/6_final.v --json $@ --report $(ECO2_PATCH_REPORT),$(ECO2_PATCH_LOGS)/patch.log)
	@grep -E '^(PASS|FAIL)' $(ECO2_PATCH_LOGS)/patch.log

$(ECO2_PATCH_NETLIST): $(ECO2_PATCH_JSON)
	$(call run,$(ECO2_PATCH_RUN) --input $(ECO1_OUT)/1_synth.v --json $(ECO2_PATCH_DEV)/synth_patch.json \
		--report $(ECO2_PATCH_DEV)/synth_patch.txt --changes $(ECO2_PATCH_JSON) --write-netlist $@,$(ECO2_PATCH_LOGS)/synth_patch.log)
	@grep -E '^(PASS|FAIL)' $(ECO2_PATCH_LOGS)/synth_patch.log

# Requires the run of $(1) to fail with exactly one FAIL line, and that line to match $(2).
define eco2_patch_fails
	@grep -E '^FAIL' $(1) || { tail -n 20 $(1); echo "eco2_patch gave no FAIL line"; exit 1; }
	@test "$$(grep -c '^FAIL' $(1))" = 1 && grep -qE '$(2)' $(1) || { echo "eco2_patch failed, but not on its intended cause alone"; exit 1; }
endef

# ECO 1's routed netlist with the label clear's and2 made an or2 must fail on the input's label count alone, and the
# change list without its first reconnection, which reworks a label clear gate, must fail the check on the label
# count alone.
ECO2_PATCH_BAD = $(ECO2_PATCH_DEV)/bad
eco2-patch-bad: $(ECO2_PATCH_JSON)
	@rm -rf $(ECO2_PATCH_BAD) && mkdir -p $(ECO2_PATCH_BAD)
	sed 's/^ sg13g2_and2_1 _69780_ (/ sg13g2_or2_1 _69780_ (/' $(ECO1_OUT)/6_final.v > $(ECO2_PATCH_BAD)/or_clear.v
	@test "$$(grep -c '^ sg13g2_or2_1 _69780_ (' $(ECO2_PATCH_BAD)/or_clear.v)" = 1
	@if $(ECO2_PATCH_RUN) --input $(ECO2_PATCH_BAD)/or_clear.v --json $(ECO2_PATCH_BAD)/or_clear.json \
		--report $(ECO2_PATCH_BAD)/or_clear.txt > $(ECO2_PATCH_BAD)/or_clear.log 2>&1; then \
		echo "eco2_patch passed a label clear made an OR"; exit 1; fi
	$(call eco2_patch_fails,$(ECO2_PATCH_BAD)/or_clear.log,^FAIL input: [0-9]+ counter registers of the input differ from the reference outside the changed clear terms: u_reg_file\.label_count \([0-9]+\)$$)
	$(PYTHON) -c 'import json, sys; changes = json.load(open(sys.argv[1])); first = changes["reconnections"].pop(0); \
		assert first["inst"] and "label" in first["reason"], first; json.dump(changes, sys.stdout, indent=1)' \
		$(ECO2_PATCH_JSON) > $(ECO2_PATCH_BAD)/short.json
	@if $(ECO2_PATCH_RUN) --input $(ECO1_OUT)/6_final.v --changes $(ECO2_PATCH_BAD)/short.json --json $(ECO2_PATCH_BAD)/short_out.json \
		--report $(ECO2_PATCH_BAD)/short.txt > $(ECO2_PATCH_BAD)/short.log 2>&1; then \
		echo "eco2_patch passed a change list without its first reconnection"; exit 1; fi
	$(call eco2_patch_fails,$(ECO2_PATCH_BAD)/short.log,^FAIL check: [0-9]+ registers or outputs of the patched input differ from the reference: u_reg_file\.label_count \([0-9]+\)$$)
