# flight revision, made by eco/flight.mk
FLIGHT_LOGS = $(FLIGHT_OUT)/logs
FLIGHT_REPORTS = $(FLIGHT_OUT)/reports

.PHONY: views check-views check-views-bad compare-sdc compare-sdc-bad

# flight checks, the flight database against the base database
FLIGHT_BASE_DB ?= $(OUT)/6_final.odb
FLIGHT_DB ?= $(FLIGHT_OUT)/6_final.odb
FLIGHT_DAMAGED = $(FLIGHT_OUT)/damaged
FLIGHT_SPEF = SPEF_SLOW=$(FLIGHT_OUT)/6_final_slow.spef SPEF_FAST=$(FLIGHT_OUT)/6_final_fast.spef
FLIGHT_CHECKS = flight-moves flight-moves-bad flight-hold-area flight-hold-area-bad \
	flight-clock-transition flight-clock-transition-bad flight-clock-report flight-clock-report-bad \
	flight-frozen flight-frozen-bad flight-read-data flight-clock-layers

.PHONY: flight-checks $(FLIGHT_CHECKS)

# Runs own check $(1) on the flight database, with settings $(2).
define flight_check
	@mkdir -p $(FLIGHT_LOGS)
	$(call run,env BASE_DB=$(FLIGHT_BASE_DB) FLIGHT_DB=$(FLIGHT_DB) DB=$(FLIGHT_DB) $(2) THREADS=$(THREADS) \
		$(OPENROAD) scripts/$(1).tcl,$(FLIGHT_LOGS)/$(1).log)
	@grep -E '^(PASS|FAIL)' $(FLIGHT_LOGS)/$(1).log
endef

# Damages a copy of the flight database as scripts/damage_flight.tcl does for KIND $(1), and requires own
# check $(2), with settings $(3), to fail on a line that matches $(4) and on no other cause.
define flight_check_bad
	@mkdir -p $(FLIGHT_DAMAGED)
	$(call run,env IN=$(FLIGHT_DB) OUT=$(FLIGHT_DAMAGED)/$(1).odb KIND=$(1) $(OPENROAD) scripts/damage_flight.tcl,$(FLIGHT_DAMAGED)/$(1).log)
	@if env BASE_DB=$(FLIGHT_BASE_DB) FLIGHT_DB=$(FLIGHT_DAMAGED)/$(1).odb DB=$(FLIGHT_DAMAGED)/$(1).odb $(3) THREADS=$(THREADS) \
		$(OPENROAD) scripts/$(2).tcl > $(FLIGHT_DAMAGED)/$(2).log 2>&1; then \
		echo "$(2) passed $(FLIGHT_DAMAGED)/$(1).odb"; exit 1; fi
	@grep -E '^FAIL' $(FLIGHT_DAMAGED)/$(2).log
	@test "$$(grep -Ec '^FAIL' $(FLIGHT_DAMAGED)/$(2).log)" = "$$(grep -Ec '$(4)' $(FLIGHT_DAMAGED)/$(2).log)" && \
		grep -Eq '$(4)' $(FLIGHT_DAMAGED)/$(2).log || { echo "$(2) failed, but not on the damage alone"; exit 1; }
endef

flight-moves: $(FLIGHT_DB)
	$(call flight_check,flight_moves,)

# every 25th cell one site east
flight-moves-bad: $(FLIGHT_DB)
	$(call flight_check_bad,moves,flight_moves,,^FAIL moves: [0-9]+ of [0-9]+ placed cells moved or removed)

flight-hold-area: $(FLIGHT_DB)
	$(call flight_check,flight_hold_area,)

# delay cells worth 11% of the cell area added
flight-hold-area-bad: $(FLIGHT_DB)
	$(call flight_check_bad,hold_area,flight_hold_area,,^FAIL hold area: [0-9]+ added cells)

flight-clock-transition: $(FLIGHT_DB)
	$(call flight_check,flight_clock_transition,$(FLIGHT_SPEF))

# the trunk buffer at the die centre at sg13g2_buf_1 with twelve sg13g2_buf_16 inputs added to its net, with the
# flight's parasitics
flight-clock-transition-bad: $(FLIGHT_DB)
	$(call flight_check_bad,clock,flight_clock_transition,$(FLIGHT_SPEF),^FAIL clock transition( slow: .* on clk_trunk_3_net|: slow)$$)

# insertion and skew of the frozen tree at three corners, with the flight's parasitics and constraints
FLIGHT_CLOCK_SPEF = SPEF_SLOW=$(FLIGHT_OUT)/6_final_slow.spef SPEF_TYP=$(FLIGHT_OUT)/6_final.spef \
	SPEF_FAST=$(FLIGHT_OUT)/6_final_fast.spef SDC=$(FLIGHT_FUNC_SDC)

flight-clock-report: $(FLIGHT_DB)
	$(call clock_report,$(FLIGHT_DB),$(FLIGHT_CLOCK_SPEF),$(FLIGHT_LOGS)/clock_report.log)

flight-clock-report-bad: $(FLIGHT_DB)
	$(call clock_report_bad,$(FLIGHT_DB),$(FLIGHT_DAMAGED)/early_leaf.odb,$(FLIGHT_CLOCK_SPEF))

# upper clock levels on their planned layers after the flight's rounds, as clock-layers judges the base
flight-clock-layers: $(FLIGHT_DB)
	@mkdir -p $(FLIGHT_LOGS)
	$(call run,env DB=$(FLIGHT_DB) SDC=$(FLIGHT_FUNC_SDC) TABLE=$(FLIGHT_LOGS)/clock_wires.txt \
		$(CLOCK_LAYER_LIMIT) $(OPENROAD) scripts/clock_wires.tcl,$(FLIGHT_LOGS)/clock_layers.log)
	@grep -E '^(PASS|FAIL)|clock nets' $(FLIGHT_LOGS)/clock_layers.log

flight-frozen: $(FLIGHT_DB)
	$(call flight_check,flight_frozen,)

# one macro a site east
flight-frozen-bad: $(FLIGHT_DB)
	$(call flight_check_bad,macro,flight_frozen,,^FAIL frozen: macro \S+ Location )

flight-read-data: $(FLIGHT_DB)
	@$(MAKE) --no-print-directory read-data OUT=$(FLIGHT_OUT)

# Every flight check runs, whatever an earlier one gave.
flight-checks:
	@status=0; for check in $(FLIGHT_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

# hand-off views
VIEW_CORNERS = slow typ fast
CHECK_VIEWS = env THREADS=$(THREADS) $(OPENROAD) scripts/check_views.tcl

# Copies the views of build folder $(1) into $(1)/views under the block's name. The nominal SPEF is the
# typical corner's.
define gather_views
	@rm -rf $(1)/views && mkdir -p $(1)/views
	cp $(1)/6_final.gds $(1)/views/gunnison.gds
	cp $(1)/6_final.v $(1)/views/gunnison.v
	cp $(1)/6_final.lef $(1)/views/gunnison.lef
	for corner in $(VIEW_CORNERS); do \
		cp $(1)/6_final_$$corner.lib $(1)/views/gunnison_$$corner.lib; \
		cp $(1)/6_final_$$corner.sdc $(1)/views/gunnison_$$corner.sdc; \
	done
	cp $(1)/6_final_slow.spef $(1)/views/gunnison_slow.spef
	cp $(1)/6_final.spef $(1)/views/gunnison_typ.spef
	cp $(1)/6_final_fast.spef $(1)/views/gunnison_fast.spef
endef

views: $(OUT)/6_final.odb $(FLIGHT_OUT)/6_final.odb
	$(call gather_views,$(OUT))
	$(call gather_views,$(FLIGHT_OUT))
	@$(MAKE) --no-print-directory check-views compare-sdc

# Runs check $(2) on the views of both revisions into logs/$(1).log of each, with the revision's own
# functional SDC as REFERENCE_SDC.
define both_views
	@status=0; for pair in $(OUT):$(FUNC_SDC) $(FLIGHT_OUT):$(FLIGHT_FUNC_SDC); do \
		folder=$${pair%%:*}; mkdir -p $$folder/logs; log=$$folder/logs/$(1).log; \
		env VIEWS=$$folder/views REFERENCE_SDC=$${pair#*:} $(2) > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $$log || { tail -n 20 $$log; status=1; }; \
	done; exit $$status
endef

check-views:
	$(call both_views,check_views,$(CHECK_VIEWS))

# A copy of the base views whose fast Liberty ends half way must fail on that file alone.
check-views-bad:
	@rm -rf $(OUT)/views-bad && mkdir -p $(OUT)/views-bad $(LOGS)
	@ln $(OUT)/views/* $(OUT)/views-bad/
	@rm $(OUT)/views-bad/gunnison_fast.lib
	@head -c $$(( $$(stat -c %s $(OUT)/views/gunnison_fast.lib) / 2 )) $(OUT)/views/gunnison_fast.lib > $(OUT)/views-bad/gunnison_fast.lib
	@if env VIEWS=$(OUT)/views-bad $(CHECK_VIEWS) > $(LOGS)/check_views_bad.log 2>&1; then \
		echo "check_views passed $(OUT)/views-bad, whose fast Liberty is cut short"; exit 1; fi
	@grep -E '^FAIL' $(LOGS)/check_views_bad.log
	@grep -Eq '^FAIL views: gunnison_fast.lib ' $(LOGS)/check_views_bad.log && \
		test "$$(grep -Ec '^FAIL' $(LOGS)/check_views_bad.log)" = "$$(grep -Ec '^FAIL views: gunnison_fast.lib ' $(LOGS)/check_views_bad.log)" || \
		{ echo "check_views failed, but not on gunnison_fast.lib alone"; exit 1; }

# The delivered SDC of each corner must time every port group as the committed SDC does.
COMPARE_SDC = env THREADS=$(THREADS) $(OPENROAD) scripts/compare_sdc.tcl

compare-sdc:
	$(call both_views,compare_sdc,$(COMPARE_SDC))

# A copy of the base views whose slow SDC gives the pixel inputs 0.1 ns more delay must fail on them alone.
compare-sdc-bad:
	@rm -rf $(OUT)/views-late && mkdir -p $(OUT)/views-late $(LOGS)
	@ln $(OUT)/views/* $(OUT)/views-late/
	@rm $(OUT)/views-late/gunnison_slow.sdc
	@awk '/^set_input_delay .* -max .*get_ports \{pix_/ { $$2 = sprintf("%.4f", $$2 + 0.1) } { print }' \
		$(OUT)/views/gunnison_slow.sdc > $(OUT)/views-late/gunnison_slow.sdc
	@! cmp -s $(OUT)/views/gunnison_slow.sdc $(OUT)/views-late/gunnison_slow.sdc || { echo "no pixel input delay to change"; exit 1; }
	@if env VIEWS=$(OUT)/views-late REFERENCE_SDC=$(FUNC_SDC) $(COMPARE_SDC) > $(LOGS)/compare_sdc_bad.log 2>&1; then \
		echo "compare_sdc passed $(OUT)/views-late, whose slow SDC delays the pixel inputs by 0.1 ns more"; exit 1; fi
	@grep -E '^FAIL' $(LOGS)/compare_sdc_bad.log
	@test "$$(grep -Ec '^FAIL' $(LOGS)/compare_sdc_bad.log)" = "$$(grep -Ec '^FAIL standalone sdc: slow pix_in max ' $(LOGS)/compare_sdc_bad.log)" && \
		grep -Eq '^FAIL standalone sdc: slow pix_in max ' $(LOGS)/compare_sdc_bad.log || \
		{ echo "compare_sdc failed, but not on the slow pix_in setup alone"; exit 1; }
