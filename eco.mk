# Release 1.3: the SPAN_BAD event as a functional ECO on the routed release 1.2 partition.
# rtl/, the stage scripts and the constraints stay as in release 1.2; every change of
# the RTL, the model and the bench is a patch in eco/, applied to a copy under build/.

ECO_SRC := build/eco_src
ECO_DIR := build/$(DESIGN_TOP)_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAGE = scripts/stage.sh $(ECO_DIR)
ECO_RTL_LIST := $(ECO_SRC)/rtl/files.f
ECO_RTL_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))

.PHONY: eco_sources eco_synth

# the release 1.2 sources with every patch applied
eco_sources:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch --quiet --batch --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || { echo "eco_sources: $$patch does not apply"; exit 1; }; done
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $(ECO_RTL_LIST)
	@echo "eco_sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco_synth: eco_sources
	@$(ECO_STAGE) synth $(ECO_DIR)/1_synth.v $(ECO_RTL_LIST) $(ECO_RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk -- \
	    $(SYNTH) $(ECO_RTL_LIST) $(FUNC_SDC) $(ECO_DIR)
