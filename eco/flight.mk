# flight revision, an ECO on a copy of the base's final database

.PHONY: flight
flight: $(FLIGHT_OUT)/6_final.odb

$(FLIGHT_OUT)/5_2_eco.stamp: $(OUT)/6_final.odb FORCE
	@mkdir -p $(FLIGHT_OUT)/logs $(FLIGHT_OUT)/reports
	$(call stamp,$(OUT)/6_final.odb flow/kit.tcl flow/eco.tcl $(FLIGHT_TCL) $(FLIGHT_INPUTS) $(FLIGHT_SDC),)

$(FLIGHT_OUT)/5_2_eco.odb: $(FLIGHT_OUT)/5_2_eco.stamp
	cp $(OUT)/6_final.odb $(FLIGHT_OUT)/base.odb
	$(call run,env IN=$(FLIGHT_OUT)/base.odb OUT=$@ REPORTS=$(FLIGHT_OUT)/reports THREADS=$(THREADS) \
		$(OPENROAD) $(FLIGHT_TCL),$(FLIGHT_OUT)/logs/5_2_eco.log)

# second round, as in the base
$(FLIGHT_OUT)/5_3_eco.stamp: $(FLIGHT_OUT)/5_2_eco.odb FORCE
	$(call stamp,$(FLIGHT_OUT)/5_2_eco.odb flow/kit.tcl flow/eco.tcl $(FLIGHT_TCL) $(FLIGHT_INPUTS) $(FLIGHT_SDC),)

$(FLIGHT_OUT)/5_3_eco.odb: $(FLIGHT_OUT)/5_3_eco.stamp
	$(call run,env IN=$(FLIGHT_OUT)/5_2_eco.odb OUT=$@ REPORTS=$(FLIGHT_OUT)/reports THREADS=$(THREADS) \
		$(OPENROAD) $(FLIGHT_TCL),$(FLIGHT_OUT)/logs/5_3_eco.log)

$(FLIGHT_OUT)/6_final.stamp: $(FLIGHT_OUT)/5_3_eco.odb FORCE
	$(call stamp,$(FLIGHT_OUT)/5_3_eco.odb flow/kit.tcl flow/finish.tcl $(FLIGHT_SDC),)

$(FLIGHT_OUT)/6_final.odb: $(FLIGHT_OUT)/6_final.stamp
	$(call run,env IN=$(FLIGHT_OUT)/5_3_eco.odb OUT=$@ SDC=$(FLIGHT_FUNC_SDC) THREADS=$(THREADS) \
		$(OPENROAD) flow/finish.tcl,$(FLIGHT_OUT)/logs/6_finish.log)
