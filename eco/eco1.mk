# ECO 1: the reject count and ID revision 2, made on copies of the released sources
# and as a script on the base's final database
ECO1_OUT = build/eco1
ECO1_SRC = $(ECO1_OUT)/src
ECO1_JSON = eco/gunnison_eco1.json
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco1_model.patch
ECO1_SOURCES = $(RTL_FILES) tb/gunnison_tb.sv tb/icg_model.sv $(wildcard model/*.py)

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/done

# patched copies of the RTL, bench and model
$(ECO1_OUT)/src.stamp: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCHES),)

$(ECO1_SRC)/done: $(ECO1_OUT)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# the patched bench, built as the base's is, and the reject count run
ECO1_BENCH = $(ECO1_OUT)/bench
ECO1_RUN = +test=reject_count +seed=11

define eco1_bench_build
	@mkdir -p $(2)
	$(call run,verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		-DUNIT_DELAY= --Mdir $(2) --top-module gunnison_tb -o bench -j $(THREADS) $(BENCH_MODELS) \
		$(addprefix $(1)/,$(notdir $(RTL_FILES))) $(ECO1_SRC)/tb/gunnison_tb.sv,$(2)/build.log)
endef

.PHONY: eco1-bench eco1-bench-bad eco1-model eco1-cases

$(ECO1_BENCH)/obj/bench: $(ECO1_SRC)/done
	$(call eco1_bench_build,$(ECO1_SRC)/rtl,$(ECO1_BENCH)/obj)

eco1-bench: $(ECO1_BENCH)/obj/bench
	$(ECO1_BENCH)/obj/bench $(ECO1_RUN) > $(ECO1_BENCH)/reject_count.log 2>&1
	@grep -E '^(note|BENCH)' $(ECO1_BENCH)/reject_count.log
	@tail -n 5 $(ECO1_BENCH)/reject_count.log | grep -q '^BENCH PASS'

# the patched model's self-check, which reads the vectors beside its own folder
eco1-model: $(ECO1_SRC)/done
	rm -rf $(ECO1_SRC)/tests && mkdir -p $(ECO1_SRC)/tests && cp -r tests/cases $(ECO1_SRC)/tests/
	$(PYTHON) $(ECO1_SRC)/model/gunnison_model.py

# writes tests/cases/reject_count.hex from the patched model
eco1-cases: $(ECO1_SRC)/done
	$(PYTHON) $(ECO1_SRC)/model/make_reject_case.py --cases tests/cases

# Copies the patched RTL into $(1), applies sed $(3) to $(2) there and requires grep $(4) to find its result,
# then requires the reject count run to fail on cause $(5) alone.
define eco1_bench_bad
	@rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(addprefix $(ECO1_SRC)/rtl/,$(notdir $(RTL_FILES))) $(1)/rtl/
	sed -i $(3) $(1)/rtl/$(2)
	grep -q $(4) $(1)/rtl/$(2)
	$(call eco1_bench_build,$(1)/rtl,$(1)/obj)
	-$(1)/obj/bench $(ECO1_RUN) > $(1)/run.log 2>&1
	$(call bench_fails,$(1)/run.log,$(5))
endef

# a clearing write loses the label of its cycle, and the label output counts every label as rejected
ECO1_CLEAR_SED = "s/reject_count <= {31'd0, reject_event};/reject_count <= 32'd0;/"
ECO1_CLEAR_GREP = "reject_count <= 32'd0;"
ECO1_EVERY_SED = "s/reject_event <= lbl_valid \&\& lbl_ready \&\& lbl_data\[3\];/reject_event <= lbl_valid \&\& lbl_ready;/"
ECO1_EVERY_GREP = "reject_event <= lbl_valid && lbl_ready;"

eco1-bench-bad: $(ECO1_SRC)/done
	$(call eco1_bench_bad,$(ECO1_BENCH)/clear-bad,reg_file.sv,$(ECO1_CLEAR_SED),$(ECO1_CLEAR_GREP),^BENCH FAIL REJECT_COUNT reads 0 after a clear at offset)
	$(call eco1_bench_bad,$(ECO1_BENCH)/every-bad,label_out.sv,$(ECO1_EVERY_SED),$(ECO1_EVERY_GREP),^BENCH FAIL [a-z0-9_ ]+: REJECT_COUNT: register 0a reads)
