# ECO 1: the reject count and ID revision 2, made on copies of the released sources
# and as a script on the base's final database
ECO1_OUT = build/eco1
ECO1_SRC = $(ECO1_OUT)/src
ECO1_JSON = eco/gunnison_eco1.json
ECO1_PATCHES = eco/eco1_rtl.patch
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
