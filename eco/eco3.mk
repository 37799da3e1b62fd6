# ECO 3: a clear command kept through a reset of one side, and STATUS.ENGINE_BUSY held until the outcome is loaded,
# made on copies of the released sources with ECO 1's and ECO 2's patches and then ECO 3's
ECO3_OUT = build/eco3
ECO3_SRC = $(ECO3_OUT)/src
FLIGHT_ECO3_OUT = build/flight_eco3
ECO3_JSON = eco/gunnison_eco3.json
ECO3_PATCHES = $(ECO2_PATCHES) eco/eco3_rtl.patch eco/eco3_tb.patch

.PHONY: eco3-src eco3-bench eco3-bench-bad

eco3-src: $(ECO3_SRC)/done

# patched copies of the RTL, bench and model
$(ECO3_OUT)/src.stamp: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO3_PATCHES),)

$(ECO3_SRC)/done: $(ECO3_OUT)/src.stamp
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC) && cp -r rtl tb model $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# The patched bench and its run reset_status, which plays engine_status and then clear_reset in one run, because
# the sign-off takes at most 12 runs. ECO 1's eco1_bench_build serves ECO 3 with ECO1_SRC set to ECO 3's on these
# targets alone.
ECO3_BENCH = $(ECO3_OUT)/bench
ECO3_RUN = +test=reset_status +seed=13

$(ECO3_BENCH)/obj/bench eco3-bench-bad: ECO1_SRC = $(ECO3_SRC)

$(ECO3_BENCH)/obj/bench: $(ECO3_SRC)/done
	$(call eco1_bench_build,$(ECO3_SRC)/rtl,$(ECO3_BENCH)/obj)

eco3-bench: $(ECO3_BENCH)/obj/bench
	$(ECO3_BENCH)/obj/bench $(ECO3_RUN) > $(ECO3_BENCH)/reset_status.log 2>&1
	@grep -E '^(note|BENCH)' $(ECO3_BENCH)/reset_status.log
	@tail -n 5 $(ECO3_BENCH)/reset_status.log | grep -q '^BENCH PASS'

# Damaged copies of the ECO 3 RTL, each of which must fail its run on its cause alone: the waiting clears reset
# by the core reset again, the command strobe reset by the core reset again, which loses a clear performed in the
# cycle in which a core reset begins, and ENGINE_BUSY read without the outcome's cycle. $(1) folder, $(2) file, $(3) sed
# script, $(4) run, $(5) the failure that the run must give.
define eco3_bench_bad
	@rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(addprefix $(ECO3_SRC)/rtl/,$(notdir $(RTL_FILES))) $(1)/rtl/
	sed -i $(3) $(1)/rtl/$(2)
	@! cmp -s $(ECO3_SRC)/rtl/$(2) $(1)/rtl/$(2) || { echo "the damage left $(2) as it was"; exit 1; }
	$(call eco1_bench_build,$(1)/rtl,$(1)/obj)
	-$(1)/obj/bench $(4) > $(1)/run.log 2>&1
	$(call bench_fails,$(1)/run.log,$(5))
endef

ECO3_PENDING_SED = "s/negedge port_rst_n) begin/negedge rst_n) begin/; s/if (!port_rst_n) begin/if (!rst_n) begin/"
ECO3_STROBE_SED = "/The strobe and its fields are reset/,/cmd_valid <= 1'b0;/s/port_rst_n/rst_n/g"
ECO3_BUSY_SED = "s/assign status_busy = engine_busy || engine_done;/assign status_busy = engine_busy;/"
ECO3_CLEAR_FAIL = ^BENCH FAIL class 1 count word reads [0-9a-f]{8} after a (core|port) reset
ECO3_STROBE_FAIL = ^BENCH FAIL class 1 count word reads [0-9a-f]{8} after a core reset at cycle -?[0-9]+ of the clear.s write
ECO3_STATUS_FAIL = ^BENCH FAIL STATUS reads [0-9a-f]{8} \(result [0-7], class [0-7]\) with ENGINE_BUSY 0 after factor run

eco3-bench-bad: $(ECO3_SRC)/done
	$(call eco3_bench_bad,$(ECO3_BENCH)/pending-bad,train_accum.sv,$(ECO3_PENDING_SED),$(ECO3_RUN),$(ECO3_CLEAR_FAIL))
	$(call eco3_bench_bad,$(ECO3_BENCH)/strobe-bad,reg_file.sv,$(ECO3_STROBE_SED),$(ECO3_RUN),$(ECO3_STROBE_FAIL))
	$(call eco3_bench_bad,$(ECO3_BENCH)/busy-bad,reg_file.sv,$(ECO3_BUSY_SED),$(ECO3_RUN),$(ECO3_STATUS_FAIL))
