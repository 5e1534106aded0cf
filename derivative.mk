# Two-channel derivative bbrx_2ch: the block at CHANNELS = 2, a flat block of its own

DERIV_TOP := bbrx_2ch
DERIV_CHANNELS := 2
DERIV_BUILD := build/2ch
DERIV_SRC := $(DERIV_BUILD)/src
DERIV_STAMPS := $(DERIV_BUILD)/stamps
DERIV_PATCHES := derivative/bbrx_2ch.patch
DERIV_FILE_LIST := $(DERIV_SRC)/rtl/files.f
DERIV_DESIGN := $(DERIV_BUILD)/design.json
DERIV_SOURCES := $(FILE_LIST) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv)

.PHONY: 2ch_src

# The derivative's own stages call make again on its build folder, which must not see these rules
ifeq ($(filter $(DERIV_BUILD)%,$(BUILD)),)

# Copy the RTL, model and bench and apply the derivative's patch, redone when a source's content changes
2ch_src: $(DERIV_FILE_LIST) $(DERIV_DESIGN)
$(DERIV_STAMPS)/src: FORCE
	@mkdir -p $(DERIV_STAMPS)
	$(call stamp,derivative sources,$(DERIV_SOURCES) $(DERIV_PATCHES) scripts/derivative_design.py design.json,$(DERIV_PATCHES))
$(DERIV_FILE_LIST): $(DERIV_STAMPS)/src
	@echo "Patching a copy of the RTL, model and bench in $(DERIV_SRC)"
	@rm -rf $(DERIV_SRC) && mkdir -p $(DERIV_SRC)
	@cp -r rtl model tb $(DERIV_SRC)/
	@for patch in $(DERIV_PATCHES); do patch -s -d $(DERIV_SRC) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@sed -i 's#^rtl/#$(DERIV_SRC)/rtl/#' $(DERIV_FILE_LIST)
$(DERIV_DESIGN): $(DERIV_FILE_LIST)
	python3 scripts/derivative_design.py design.json $(DERIV_SRC) $(DERIV_TOP) $(DERIV_CHANNELS) $@

# The derivative through the block's own targets, in its build folder
DERIV_SIGNOFF_OUT := build/signoff/bbrx_2ch
DERIV_MAKE = $(MAKE) --no-print-directory BUILD=$(DERIV_BUILD) TOP=$(DERIV_TOP) FILE_LIST=$(DERIV_FILE_LIST) FINAL=route_close \
	VIEWS=$(DERIV_BUILD)/views SCAN_ROUTED_DIR=$(DERIV_BUILD)/scan_routed SIGNOFF_OUT=$(DERIV_SIGNOFF_OUT) \
	SIGNOFF_NAME=bbrx_2ch FLOW_SETTINGS=flow/settings_2ch.tcl EARLY_CONFIG=signoff/bbrx_2ch.toml \
	BENCH_DEFINES='BBRX_CHANNELS=$(DERIV_CHANNELS) BBRX_TOP=$(DERIV_TOP)'
DERIV_TARGETS := synth floorplan scan_swap pdn place_global scan_stitch place_detail place timing_placed early cts check_clocks_trial \
	route_global route_detail route gds timing_routed check_routed check_layout check_layout_routed check_clocks check_clocks_fails \
	check_current equiv_routed xcheck scan_shift scan_shift_routed views check_views picture
.PHONY: $(addprefix 2ch_,$(DERIV_TARGETS))
$(addprefix 2ch_,$(DERIV_TARGETS)): 2ch_%: 2ch_src
	@$(DERIV_MAKE) $*

# Sign-off's source checks on the derivative: its bench at two channels, with coverage
.PHONY: 2ch_signoff_sources
2ch_signoff_sources: 2ch_src
	signoff run signoff/bbrx_2ch.toml --only lock,design,bench,coverage --out build/signoff-2ch-ci

endif
