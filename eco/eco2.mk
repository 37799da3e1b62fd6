# ECO 2: LABEL_COUNT and REJECT_COUNT cleared by a read, and ID revision 3, made on copies of the released sources
# with ECO 1's patches and then ECO 2's
ECO2_OUT = build/eco2
ECO2_SRC = $(ECO2_OUT)/src
FLIGHT_ECO2_OUT = build/flight_eco2
ECO2_JSON = eco/gunnison_eco2.json
ECO2_PATCHES = $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch eco/eco2_model.patch

.PHONY: eco2-src eco2-bench eco2-bench-bad eco2-model eco2-cases

eco2-src: $(ECO2_SRC)/done

# patched copies of the RTL, bench and model
$(ECO2_OUT)/src.stamp: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO2_PATCHES),)

$(ECO2_SRC)/done: $(ECO2_OUT)/src.stamp
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# The patched bench and the run read_clear. ECO 1's eco1_bench_build and eco1_bench_bad serve ECO 2 with ECO1_SRC
# and ECO1_RUN set to ECO 2's on these targets alone.
ECO2_BENCH = $(ECO2_OUT)/bench
ECO2_RUN = +test=read_clear +seed=12

$(ECO2_BENCH)/obj/bench eco2-bench-bad: ECO1_SRC = $(ECO2_SRC)
eco2-bench-bad: ECO1_RUN = $(ECO2_RUN)

$(ECO2_BENCH)/obj/bench: $(ECO2_SRC)/done
	$(call eco1_bench_build,$(ECO2_SRC)/rtl,$(ECO2_BENCH)/obj)

eco2-bench: $(ECO2_BENCH)/obj/bench
	$(ECO2_BENCH)/obj/bench $(ECO2_RUN) > $(ECO2_BENCH)/read_clear.log 2>&1
	@grep -E '^(note|BENCH)' $(ECO2_BENCH)/read_clear.log
	@tail -n 5 $(ECO2_BENCH)/read_clear.log | grep -q '^BENCH PASS'

# the patched model's self-check, which reads the vectors beside its own folder
eco2-model: $(ECO2_SRC)/done
	rm -rf $(ECO2_SRC)/tests && mkdir -p $(ECO2_SRC)/tests && cp -r tests/cases $(ECO2_SRC)/tests/
	$(PYTHON) $(ECO2_SRC)/model/gunnison_model.py

# writes tests/cases/read_clear.hex from the patched model, with model/make_read_clear_case.py, which
# eco/eco2_model.patch adds to the patched copy
eco2-cases: $(ECO2_SRC)/done
	$(PYTHON) $(ECO2_SRC)/model/make_read_clear_case.py --cases tests/cases

# Damaged copies of the ECO 2 RTL, each of which must fail read_clear on its cause alone: a read of LABEL_COUNT that
# does not clear it (ECO 1's decode), ECO 1's damaged clear of REJECT_COUNT, which loses the label of its cycle, met
# here by a clearing read, and ID left at revision 2.
ECO2_READ_SED = "s/label_clear     = register_access/label_clear     = register_write/"
ECO2_READ_GREP = "label_clear     = register_write"
ECO2_ID_SED = "s/8'(NUM_CLASSES), 8'h03};/8'(NUM_CLASSES), 8'h02};/"
ECO2_ID_GREP = "8'(NUM_CLASSES), 8'h02};"

eco2-bench-bad: $(ECO2_SRC)/done
	$(call eco1_bench_bad,$(ECO2_BENCH)/read-bad,reg_file.sv,$(ECO2_READ_SED),$(ECO2_READ_GREP),^BENCH FAIL .*LABEL_COUNT .*did not clear it)
	$(call eco1_bench_bad,$(ECO2_BENCH)/event-bad,reg_file.sv,$(ECO1_CLEAR_SED),$(ECO1_CLEAR_GREP),^BENCH FAIL REJECT_COUNT read at offset -?[0-9]+ returned 0 and left 0: the label of the pulse was lost)
	$(call eco1_bench_bad,$(ECO2_BENCH)/id-bad,reg_file.sv,$(ECO2_ID_SED),$(ECO2_ID_GREP),^BENCH FAIL (.*: )?(ID|register 00) reads 474d0602)
