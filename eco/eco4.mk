# ECO 4: an acknowledged clear command kept until its count-word write is in the bank, through a reset of either
# side alone, made on copies of the released sources with the patches of ECO 1, ECO 2 and ECO 3 and then ECO 4's
ECO4_OUT = build/eco4
ECO4_SRC = $(ECO4_OUT)/src
FLIGHT_ECO4_OUT = build/flight_eco4
ECO4_JSON = eco/gunnison_eco4.json
ECO4_PATCHES = $(ECO3_PATCHES) eco/eco4_rtl.patch eco/eco4_tb.patch

.PHONY: eco4-src eco4-bench eco4-bench-bad

eco4-src: $(ECO4_SRC)/done

# patched copies of the RTL, bench and model
$(ECO4_OUT)/src.stamp: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO4_PATCHES),)

$(ECO4_SRC)/done: $(ECO4_OUT)/src.stamp
	rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC) && cp -r rtl tb model $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -d $(ECO4_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# The patched bench and its run reset_status, which ECO 4's bench patch extends with the clears met by a reset of
# either side. ECO 1's eco1_bench_build serves ECO 4 with ECO1_SRC set to ECO 4's on these targets alone.
ECO4_BENCH = $(ECO4_OUT)/bench
ECO4_RUN = +test=reset_status +seed=13

$(ECO4_BENCH)/obj/bench eco4-bench-bad: ECO1_SRC = $(ECO4_SRC)

$(ECO4_BENCH)/obj/bench: $(ECO4_SRC)/done
	$(call eco1_bench_build,$(ECO4_SRC)/rtl,$(ECO4_BENCH)/obj)

eco4-bench: $(ECO4_BENCH)/obj/bench
	$(ECO4_BENCH)/obj/bench $(ECO4_RUN) > $(ECO4_BENCH)/reset_status.log 2>&1
	@grep -E '^(note|BENCH)' $(ECO4_BENCH)/reset_status.log
	@tail -n 5 $(ECO4_BENCH)/reset_status.log | grep -q '^BENCH PASS'

# Damaged copies of the ECO 4 RTL, each of which must fail its run on its cause alone: the waiting clears reset by
# the register-port reset alone again, as in ECO 3, the state hold left out, which lets the sequence write a
# second clear into a class that none was given for, a waiting clear's bit falling at the CLEAR edge again, as in
# ECO 3, which loses a clear whose write a core reset meets, and clear_issued set in a CLEAR cycle that takes
# another clear command, which clears a lower class's bit unwritten. ECO 3's eco3_bench_bad serves, with ECO 4's
# copies.
ECO4_PORT_SED = "s/negedge pending_rst_n) begin/negedge port_rst_n) begin/; s/if (!pending_rst_n) begin/if (!port_rst_n) begin/"
ECO4_HOLD_SED = "/if (clear_issued) begin/{n;s/state <= state;//}"
ECO4_EDGE_SED = "s/if (clear_issued \&\& pending_class == 3'(c)) begin/if (state == CLEAR \&\& pending_class == 3'(c)) begin/"
ECO4_MEET_SED = "s/clear_issued <= state == CLEAR \&\& !clear_valid;/clear_issued <= state == CLEAR;/"
ECO4_PORT_FAIL = ^BENCH FAIL class 1 count word reads [0-9a-f]{8} after (a port reset [0-9]+ rclk edges past the clear.s acknowledge|the pixel that followed a port reset [0-9]+ rclk edges past the clear.s acknowledge), expected
ECO4_HOLD_FAIL = ^BENCH FAIL class [0-7] count word reads [0-9a-f]{8} after (a core reset at half cycle -?[0-9]+ of the clear of class [0-7]|a clear of class [0-7] taken in the cycle of another clear at offset -?[0-9]+), expected [0-9a-f]{8}
ECO4_EDGE_FAIL = ^BENCH FAIL class [0-7] count word reads [0-9a-f]{8} after a core reset at half cycle -?[0-9]+ of the clear, expected 00000000
ECO4_MEET_FAIL = ^BENCH FAIL class [0-7] count word reads [0-9a-f]{8} after a clear of class [0-7] taken in the cycle of another clear at offset -?[0-9]+, expected 00000000

eco4-bench-bad: ECO3_SRC = $(ECO4_SRC)

eco4-bench-bad: $(ECO4_SRC)/done
	$(call eco3_bench_bad,$(ECO4_BENCH)/port-bad,train_accum.sv,$(ECO4_PORT_SED),$(ECO4_RUN),$(ECO4_PORT_FAIL))
	$(call eco3_bench_bad,$(ECO4_BENCH)/hold-bad,train_accum.sv,$(ECO4_HOLD_SED),$(ECO4_RUN),$(ECO4_HOLD_FAIL))
	$(call eco3_bench_bad,$(ECO4_BENCH)/edge-bad,train_accum.sv,$(ECO4_EDGE_SED),$(ECO4_RUN),$(ECO4_EDGE_FAIL))
	$(call eco3_bench_bad,$(ECO4_BENCH)/meet-bad,train_accum.sv,$(ECO4_MEET_SED),$(ECO4_RUN),$(ECO4_MEET_FAIL))
