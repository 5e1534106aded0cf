# Functional ECO on the routed layout of release 1.2, which made release 1.4. Not included in the build: both blocks
# are laid out from rtl/, which holds the ECO's function. Its stages run at commit 7f11e1c.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := eco/cordic_scale_up.patch $(wildcard eco/weak_offset_bench.patch)
ECO_FILE_LIST := $(ECO_SRC)/rtl/files.f
ECO_BASE_SOURCES := $(FILE_LIST) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv)

.PHONY: eco_src

# The ECO's own stages call make again on the ECO's build folder, which must not see these rules
# The derivative's stages must not see them either, or its views would redo the ECO on its own layout.
ifeq ($(filter $(ECO_BUILD)%,$(BUILD))$(filter-out bbrx,$(TOP)),)

# Copy the RTL, model and bench and apply the patches, redone when the content of a source or patch changes
eco_src: $(ECO_FILE_LIST) $(ECO_BUILD)/design.json
$(ECO_STAMPS)/src: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,eco sources,$(ECO_BASE_SOURCES) $(ECO_PATCHES) scripts/eco_design.py design.json,$(ECO_PATCHES))
$(ECO_FILE_LIST): $(ECO_STAMPS)/src
	@echo "Patching a copy of the RTL, model and bench in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@sed -i 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_FILE_LIST)
$(ECO_BUILD)/design.json: $(ECO_FILE_LIST)
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_ENV := FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS)
.PHONY: eco_synth eco_changed eco_patch eco_route eco

# Synthesis of the patched RTL, with the base's script and settings
eco_synth: eco_src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) FILE_LIST=$(ECO_FILE_LIST)
$(ECO_NETLIST): eco_synth

# Registers and outputs whose function the patch changes, from word-level netlists of both RTLs
RTL_JSON = yosys -q -c scripts/eco_rtl_json.tcl
eco_changed: $(ECO_BUILD)/changed.txt
$(ECO_STAMPS)/changed: $(ECO_FILE_LIST) FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,eco changed registers,scripts/eco_rtl_json.tcl scripts/eco_changed.py $(FILE_LIST) $(RTL_FILES) $(wildcard $(ECO_SRC)/rtl/*.sv),yosys)
$(ECO_BUILD)/changed.txt: $(ECO_STAMPS)/changed
	@mkdir -p $(ECO_LOGS)
	RTL_LIST=$(FILE_LIST) RTL_JSON=$(ECO_BUILD)/base_rtl.json $(RTL_JSON) > $(ECO_LOGS)/base_rtl.log 2>&1 || { tail -20 $(ECO_LOGS)/base_rtl.log; exit 1; }
	RTL_LIST=$(ECO_FILE_LIST) RTL_JSON=$(ECO_BUILD)/patched_rtl.json $(RTL_JSON) > $(ECO_LOGS)/patched_rtl.log 2>&1 || { tail -20 $(ECO_LOGS)/patched_rtl.log; exit 1; }
	python3 scripts/eco_changed.py $(ECO_BUILD)/base_rtl.json $(ECO_BUILD)/patched_rtl.json $@ > $(ECO_LOGS)/changed.log || { tail -5 $(ECO_LOGS)/changed.log; rm -f $@; exit 1; }
	@head -1 $(ECO_LOGS)/changed.log

# Netlist of the base routed layout, whose logic the cones reuse
$(ECO_BUILD)/base_routed.v: $(RESULTS)/route_eco.odb
	@mkdir -p $(ECO_LOGS)
	NETLIST_DEF=$(RESULTS)/route_eco.def NETLIST_OUT=$@ openroad -no_splash -exit scripts/write_netlist.tcl > $(ECO_LOGS)/base_routed.log 2>&1 \
		|| { tail -5 $(ECO_LOGS)/base_routed.log; exit 1; }

# Cones of the changed registers from the patched netlist, written as a patch for the layout tool
$(ECO_STAMPS)/cone: $(ECO_NETLIST) $(ECO_BUILD)/changed.txt $(ECO_BUILD)/base_routed.v FORCE
	$(call stamp,eco cone,scripts/eco_cone.py $(ECO_BUILD)/base_routed.v $(ECO_NETLIST) $(ECO_BUILD)/changed.txt $(RESULTS)/route_eco.def $(CELL_LIB_SLOW),cone)
$(ECO_RESULTS)/eco_cone.tcl: $(ECO_STAMPS)/cone
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	python3 scripts/eco_cone.py --base $(ECO_BUILD)/base_routed.v --patched $(ECO_NETLIST) --layout $(RESULTS)/route_eco.def \
		--changed $(ECO_BUILD)/changed.txt --liberty $(CELL_LIB_SLOW) --tcl $@ --json $(ECO_REPORTS)/eco_cone.json > $(ECO_LOGS)/eco_cone.log \
		|| { tail -5 $(ECO_LOGS)/eco_cone.log; rm -f $@; exit 1; }
	@grep -v "^eco_cone:   " $(ECO_LOGS)/eco_cone.log

# The cones in the routed layout: new cells placed with every other cell locked, the old cones swept
eco_patch: $(ECO_RESULTS)/eco_patch.odb
$(ECO_STAMPS)/eco_patch: $(ECO_RESULTS)/eco_cone.tcl $(RESULTS)/route_eco.odb FORCE
	$(call stamp,eco_patch,flow/eco_patch.tcl $(FLOW_COMMON) $(ECO_RESULTS)/eco_cone.tcl $(RESULTS)/route_eco.odb,$(LAYOUT) $(KIT_VIEWS))
$(ECO_RESULTS)/eco_patch.odb: $(ECO_STAMPS)/eco_patch
	@echo "Running eco_patch"
	$(ECO_ENV) ECO_BASE_ODB=$(RESULTS)/route_eco.odb ECO_PATCH=$(ECO_RESULTS)/eco_cone.tcl $(LAYOUT) flow/eco_patch.tcl > $(ECO_LOGS)/eco_patch.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/eco_patch.log; exit 1; }
	@grep -E "^(Patch|Sweep|New cells|Fill cells|Cells of)" $(ECO_LOGS)/eco_patch.log

# Detailed routing of the nets that the patch touched, with antenna repair and fill
eco_route: $(ECO_RESULTS)/eco_route.odb
$(ECO_STAMPS)/eco_route: $(ECO_RESULTS)/eco_patch.odb FORCE
	$(call stamp,eco_route,flow/eco_route.tcl $(FLOW_COMMON) $(ECO_RESULTS)/eco_patch.odb,$(LAYOUT) $(KIT_VIEWS))
$(ECO_RESULTS)/eco_route.odb: $(ECO_STAMPS)/eco_route
	@echo "Running eco_route"
	$(ECO_ENV) $(ROUTE) flow/eco_route.tcl > $(ECO_LOGS)/eco_route.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_route.log; exit 1; }
	@grep -E "^(Closing|Antenna)" $(ECO_LOGS)/eco_route.log || true
	@cat $(ECO_REPORTS)/eco_route.rpt

# Timing repair on the ECO's extracted wires, scaled by corner as sign-off scales them, with every cell and net of
# the base layout held, in rounds that route again what they change; its layout is the ECO's final one
eco: $(ECO_RESULTS)/eco.odb
$(ECO_STAMPS)/eco: $(ECO_RESULTS)/eco_route.odb FORCE
	$(call stamp,eco,flow/eco_repair.tcl $(FLOW_COMMON) $(ECO_RESULTS)/eco_route.odb,$(LAYOUT) $(KIT_VIEWS))
$(ECO_RESULTS)/eco.odb: $(ECO_STAMPS)/eco
	@echo "Running eco_repair"
	$(ECO_ENV) $(ROUTE) flow/eco_repair.tcl > $(ECO_LOGS)/eco_repair.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_repair.log; exit 1; }
	@cat $(ECO_REPORTS)/eco.rpt

# The ECO's layout through the base flow's own targets: GDS, timing, views and checks, in the ECO's build folder
ECO_VIEWS := $(ECO_BUILD)/views
ECO_SIGNOFF_OUT := build/signoff/bbrx_eco
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FINAL=eco FILE_LIST=$(ECO_FILE_LIST) VIEWS=$(ECO_VIEWS) \
	SCAN_ROUTED_DIR=$(ECO_BUILD)/scan_routed SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) START_RESULTS=$(RESULTS) SIGNOFF_NAME=bbrx_eco
ECO_TARGETS := gds timing_routed check_routed views check_views check_views_fails check_clocks check_clocks_fails \
	check_layout_routed check_current xcheck xcheck_fails scan_shift_routed scan_shift_routed_fails picture
.PHONY: $(addprefix eco_,$(ECO_TARGETS))
$(addprefix eco_,$(ECO_TARGETS)): eco_%: $(ECO_RESULTS)/eco.odb
	@$(ECO_MAKE) $*
views: eco_views

# The base layout must be release 1.2's, byte for byte
BASE_DIGEST := eco/base_layout.sha256
.PHONY: check_base check_base_fails
check_base: $(RESULTS)/route_eco.odb
	@cd $(RESULTS) && sha256sum --check $(abspath $(BASE_DIGEST))
	@echo "check_base: the base routed layout is the signed-off one"

# The same check must fail on a copy of the layout with one line changed
check_base_fails: $(RESULTS)/route_eco.odb
	@mkdir -p $(ECO_BUILD)/base_fails
	@sed '1s/$$/ /' $(RESULTS)/route_eco.def > $(ECO_BUILD)/base_fails/route_eco.def
	@if cd $(ECO_BUILD)/base_fails && sha256sum --check --quiet $(abspath $(BASE_DIGEST)) 2>/dev/null; then echo "check_base passed a changed layout"; exit 1; fi
	@echo "check_base failed the changed layout as expected"

# The model's vectoring CORDIC within 0.1 kHz in every octave of the vector's length, on the patched model
.PHONY: cordic cordic_before_fails
cordic: $(ECO_FILE_LIST)
	@mkdir -p $(ECO_LOGS)
	$(CORDIC_SIM) $(ECO_SRC)/model/bbrx_model_pkg.sv tests/cordic/bbrx_cordic_tb.sv +model=$(ECO_SRC)/model/bbrx_model_pkg.sv \
		> $(ECO_LOGS)/cordic.log 2>&1 || { grep "^cordic:" $(ECO_LOGS)/cordic.log; tail -5 $(ECO_LOGS)/cordic.log; exit 1; }
	@grep "^cordic:" $(ECO_LOGS)/cordic.log

# The same test must fail on the model of release 1.2, which only scales a vector down
cordic_before_fails:
	@mkdir -p $(ECO_LOGS)
	@echo "Checking that the model of release 1.2 fails the CORDIC bound"
	@if $(CORDIC_SIM) model/bbrx_model_pkg.sv tests/cordic/bbrx_cordic_tb.sv +model=model/bbrx_model_pkg.sv > $(ECO_LOGS)/cordic_before.log 2>&1; then \
		echo "cordic passed the model of release 1.2"; exit 1; fi
	@grep "^cordic:" $(ECO_LOGS)/cordic_before.log
	@grep -q "^cordic: FAIL" $(ECO_LOGS)/cordic_before.log || { tail -5 $(ECO_LOGS)/cordic_before.log; exit 1; }
	@echo "cordic failed the model of release 1.2 as expected"

# The cells that the ECO removed, written into the sign-off configuration's [frozen] except list; run after a change
# of the ECO and commit signoff/bbrx_eco.toml
.PHONY: eco_frozen_list
eco_frozen_list: $(ECO_RESULTS)/eco.odb
	python3 scripts/eco_frozen.py $(ECO_RESULTS)/eco_patch_removed.txt signoff/bbrx_eco.toml

# Layout picture of the ECO with the cells that it added marked, committed as doc/eco_layout.png by hand
.PHONY: eco_marked_picture
eco_marked_picture: $(ECO_RESULTS)/eco.odb
	@mkdir -p $(ECO_LOGS)
	@echo "Drawing $(ECO_REPORTS)/eco_layout.png with the ECO's cells marked"
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(ECO_BUILD))/xdg PICTURE_DEF=$(ECO_RESULTS)/eco.def \
		PICTURE_PNG=$(ECO_REPORTS)/eco_layout.png PICTURE_RESOLUTION=3.5 PICTURE_MARK=$(ECO_RESULTS)/eco_cells.txt \
		openroad -no_splash flow/picture.tcl > $(ECO_LOGS)/eco_picture.log 2>&1
	@grep "^Marked" $(ECO_LOGS)/eco_picture.log

# Equivalence of the ECO's routed netlist with the patched RTL, in two proofs: the patched RTL's netlist against the
# RTL, and the routed netlist against that netlist with registers paired by name. In one proof against the RTL, with
# registers left unpaired as for the base layout, the checker had not decided after 15 minutes.
.PHONY: eco_equiv_routed
ECO_LIBRARIES := $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
eco_equiv_routed: $(ECO_RESULTS)/eco.odb $(ECO_NETLIST)
	@mkdir -p $(ECO_BUILD)/routed $(ECO_LOGS)
	NETLIST_DEF=$(ECO_RESULTS)/eco.def NETLIST_OUT=$(ECO_BUILD)/routed/routed.v openroad -no_splash -exit scripts/write_netlist.tcl \
		> $(ECO_LOGS)/routed_netlist.log 2>&1 || { tail -5 $(ECO_LOGS)/routed_netlist.log; exit 1; }
	$(PROVE_LAYOUT) $(ECO_FILE_LIST) $(ECO_NETLIST) $(ECO_BUILD)/synth/stages $(ECO_BUILD)/equiv_synth $(ECO_LIBRARIES) \
		> $(ECO_LOGS)/equiv_synth.log 2>&1 || { tail -5 $(ECO_LOGS)/equiv_synth.log; exit 1; }
	@tail -1 $(ECO_LOGS)/equiv_synth.log
	$(PROVE_PAIRED) $(ECO_NETLIST) $(ECO_BUILD)/routed/routed.v $(ECO_BUILD)/equiv_paired $(ECO_LIBRARIES) \
		> $(ECO_LOGS)/equiv_paired.log 2>&1 || { tail -5 $(ECO_LOGS)/equiv_paired.log; exit 1; }
	@tail -1 $(ECO_LOGS)/equiv_paired.log

endif
