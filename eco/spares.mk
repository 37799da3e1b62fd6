# Spare-cell array of ECO 1's revision (floorplan reference, section Spare cells): each cluster's kinds as
# kind:master:count, the grid pitch, the reach and its margin in um, the units that get a cluster of their own,
# the row fill above which no spare takes a site, how far beyond the bands in front of the bank pins the rows stay
# clear, in um, on the north and the south side of a bank, and boxes in um (x0 y0 x1 y1) that take no spare,
# whose cells are held to a reach of their own.
# The one box holds the sites beside bank 0's read-data registers where the flight ECO resized and moved seven of
# them in release 1.5 (x 702 to 907 um, y 238 to 276 um), which a cluster took in a trial (record "Spare cells and
# ECO 2", section Third trial).
SPARE_KINDS = mux2:sg13g2_mux2_1:1 flop:sg13g2_sdfrbpq_1:1 delay:sg13g2_dlygate4sd3_1:1 xor2:sg13g2_xor2_1:1 \
	a21oi:sg13g2_a21oi_1:1 o21ai:sg13g2_o21ai_1:1 buf:sg13g2_buf_2:1 nand2:sg13g2_nand2_1:2 nor2:sg13g2_nor2_1:2 \
	inv:sg13g2_inv_1:2 tiehi:sg13g2_tiehi:1 diode:sg13g2_antennanp:1
SPARE_PITCH = 125
SPARE_REACH = 150
SPARE_MARGIN = 10
SPARE_UNITS = u_reg_file u_label_out u_score_seq
SPARE_UNIT_REACH = 50
SPARE_MAX_FILL = 0.8
SPARE_BAND_NORTH = 40
SPARE_BAND_SOUTH = 40
SPARE_RELIEF = 598 202 1015 362
SPARE_RELIEF_REACH = 300
SPARE_SETTINGS = SPARE_KINDS='$(SPARE_KINDS)' SPARE_PITCH=$(SPARE_PITCH) SPARE_REACH=$(SPARE_REACH) SPARE_MARGIN=$(SPARE_MARGIN) \
	SPARE_UNITS='$(SPARE_UNITS)' SPARE_UNIT_REACH=$(SPARE_UNIT_REACH) SPARE_MAX_FILL=$(SPARE_MAX_FILL) SPARE_BAND_NORTH=$(SPARE_BAND_NORTH) SPARE_BAND_SOUTH=$(SPARE_BAND_SOUTH) \
	SPARE_RELIEF='$(SPARE_RELIEF)' SPARE_RELIEF_REACH=$(SPARE_RELIEF_REACH)
SPARE_VALUES = $(SPARE_KINDS) $(SPARE_PITCH) $(SPARE_REACH) $(SPARE_MARGIN) $(SPARE_UNITS) $(SPARE_UNIT_REACH) $(SPARE_MAX_FILL) $(SPARE_BAND_NORTH) $(SPARE_BAND_SOUTH) $(SPARE_RELIEF) $(SPARE_RELIEF_REACH)

# spare report on each level
# The database and log paths can be pointed elsewhere, for example at a trial: make spare-report SPARE_DB=build/trial_eco1/6_final.odb
SPARE_DB ?= $(ECO1_OUT)/6_final.odb
SPARE_LOGS ?= $(ECO1_OUT)/logs
FLIGHT_SPARE_DB ?= $(FLIGHT_ECO1_OUT)/6_final.odb
FLIGHT_SPARE_LOGS ?= $(FLIGHT_ECO1_OUT)/logs
ECO2_SPARE_LEVEL ?= $(ECO2_OUT)
ECO2_SPARE_DB ?= $(ECO2_SPARE_LEVEL)/6_final.odb
ECO2_SPARE_LOGS ?= $(ECO2_SPARE_LEVEL)/logs
ECO2_SPARES_USED ?= $(ECO2_SPARE_LEVEL)/reports/spares_used.txt
FLIGHT_ECO2_SPARE_LEVEL ?= $(FLIGHT_ECO2_OUT)
FLIGHT_ECO2_SPARE_DB ?= $(FLIGHT_ECO2_SPARE_LEVEL)/6_final.odb
FLIGHT_ECO2_SPARE_LOGS ?= $(FLIGHT_ECO2_SPARE_LEVEL)/logs
FLIGHT_ECO2_SPARES_USED ?= $(FLIGHT_ECO2_SPARE_LEVEL)/reports/spares_used.txt
SPARE_BAD ?= $(ECO1_OUT)/damaged/spares
SPARE_REPORT = $(SPARE_SETTINGS) $(OPENROAD) scripts/spare_report.tcl

.PHONY: spare-report flight-spare-report eco2-spare-report flight-eco2-spare-report spare-report-bad spare-map

# $(1) database, $(2) log folder, $(3) further settings
define spare_report
	@mkdir -p $(2)
	$(call run,env DB=$(1) $(3) $(SPARE_REPORT),$(2)/spare_report.log)
	@grep -vE '^\[|^OpenROAD|^Features|^This|^license|^Components' $(2)/spare_report.log
endef

spare-report: $(SPARE_DB)
	$(call spare_report,$(SPARE_DB),$(SPARE_LOGS),)

flight-spare-report: $(FLIGHT_SPARE_DB)
	$(call spare_report,$(FLIGHT_SPARE_DB),$(FLIGHT_SPARE_LOGS),)

eco2-spare-report: $(ECO2_SPARE_DB)
	$(call spare_report,$(ECO2_SPARE_DB),$(ECO2_SPARE_LOGS),USED=$(ECO2_SPARES_USED))

flight-eco2-spare-report: $(FLIGHT_ECO2_SPARE_DB)
	$(call spare_report,$(FLIGHT_ECO2_SPARE_DB),$(FLIGHT_ECO2_SPARE_LOGS),USED=$(FLIGHT_ECO2_SPARES_USED))

# One copy with an input of one spare disconnected, and one with a spare removed from the cluster whose loss moves
# no standard cell or unit beyond reach. Each must fail on that cause alone.
spare-report-bad: $(SPARE_DB)
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	$(call run,env IN=$(SPARE_DB) OUT=$(SPARE_BAD)/input.odb KIND=spare_input $(OPENROAD) scripts/damage_flight.tcl,$(SPARE_BAD)/input_damage.log)
	@if env DB=$(SPARE_BAD)/input.odb $(SPARE_REPORT) > $(SPARE_BAD)/input.log 2>&1; then \
		echo "spare_report passed $(SPARE_BAD)/input.odb, which has a spare input disconnected"; exit 1; fi
	@grep -E '^FAIL' $(SPARE_BAD)/input.log
	@test "$$(grep -Ec '^FAIL' $(SPARE_BAD)/input.log)" = 1 && grep -Eq '^FAIL spares: spare inputs floating, 1 of [0-9]+: spare_c[0-9]+_[a-z0-9]+_[0-9]+/[A-Z0-9_]+$$' $(SPARE_BAD)/input.log || \
		{ echo "spare_report failed, but not on the floating input alone"; exit 1; }
	$(call run,env IN=$(SPARE_DB) OUT=$(SPARE_BAD)/kind.odb KIND=spare_kind $(SPARE_SETTINGS) $(OPENROAD) scripts/damage_flight.tcl,$(SPARE_BAD)/kind_damage.log)
	@if env DB=$(SPARE_BAD)/kind.odb $(SPARE_REPORT) > $(SPARE_BAD)/kind.log 2>&1; then \
		echo "spare_report passed $(SPARE_BAD)/kind.odb, which has a spare removed"; exit 1; fi
	@grep -E '^FAIL' $(SPARE_BAD)/kind.log
	@test "$$(grep -Ec '^FAIL' $(SPARE_BAD)/kind.log)" = 1 && grep -Eq '^FAIL spares: clusters short of a kind, 1 of [0-9]+: c[0-9]+ \(xor2 0 of 1\)$$' $(SPARE_BAD)/kind.log || \
		{ echo "spare_report failed, but not on the missing kind alone"; exit 1; }

# Picture of the array on ECO 1's final database (or SPARE_DB): standard cells grey, macros blue, spares red, the
# boxes that take no spare framed in orange. runs/gunnison_eco1_spares.png is this picture, reduced.
SPARE_MAP = $(SPARE_LOGS)/../reports/spare_map

spare-map: $(SPARE_DB)
	@mkdir -p $(dir $(SPARE_MAP)) $(SPARE_LOGS)
	$(call run,env DB=$(SPARE_DB) OUT=$(SPARE_MAP).tsv $(OPENROAD) scripts/spare_map.tcl,$(SPARE_LOGS)/spare_map.log)
	$(PYTHON_EXE) scripts/spare_map.py $(SPARE_MAP).tsv --relief '$(SPARE_RELIEF)' --out $(SPARE_MAP).png
