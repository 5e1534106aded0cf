# Build of bbrx

TOP := bbrx
THREADS := 8
BUILD ?= build/flow
FILE_LIST ?= rtl/files.f
export TOP THREADS

include tools/tools.mk
export DONT_USE_CELLS SYNTH_EFFORT

SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

# Kit views, as the flow's platform gives them to sign-off
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export CLOCK_GATE_CELL := sg13g2_slgcp_1
export SIGNOFF_SDC_DIR := /opt/signoff

# Constraints: sign-off modes in bbrx_func.sdc and bbrx_shift.sdc, the layout's own in bbrx_flow.sdc
export FLOW_SDC := constraints/bbrx_flow.sdc
export PLACED_SDC := constraints/bbrx_placed.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_SDC_FILES := $(filter-out $(PLACED_SDC),$(SDC_FILES))

# RTL from the file list, whose paths count from the repository or from the list's folder
RTL_WORDS := $(shell sed -e 's://.*::' -e 's:\#.*::' $(FILE_LIST) 2>/dev/null)
RTL_FILES := $(foreach file,$(RTL_WORDS),$(if $(wildcard $(file)),$(file),$(dir $(FILE_LIST))$(file)))

export SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# Last stage of the layout, which the GDS, timing, checks and views read
FINAL ?= route_eco

# Folder of the hand-off views
VIEWS ?= build/views

# Name of the sign-off configuration of the layout, as the pending list names it
SIGNOFF_NAME ?= bbrx

# Results of the flow that placed the layout, whose scan flop swap the layout check starts from
START_RESULTS ?= $(RESULTS)
export FLOW_RESULTS := $(RESULTS)
export FLOW_REPORTS := $(REPORTS)
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/channel_regions.tcl flow/cts_builder.tcl flow/cts_regions.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/routing_counts.tcl $(SDC_FILES) $(wildcard tools/hooks/*.tcl)

# The block's own settings, read after flow/settings.tcl: bbrx's, or a derivative's
FLOW_SETTINGS ?= flow/settings_1ch.tcl
export FLOW_SETTINGS
FLOW_COMMON += $(FLOW_SETTINGS)
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)

.PHONY: signoff power_breakdown check_current check_current_fails check_routed check_routed_fails equiv_routed signoff_sources all synth floorplan scan_swap pdn place_global scan_stitch place_detail place timing_placed timing_placed_fails cts \
	route_global route_detail route timing_routed check_routed check_routed_fails equiv_routed gds check_clocks check_clocks_fails check_clocks_trial early check_layout check_layout_routed check_layout_fails design ci clean FORCE

all: place timing_placed check_layout

# Write the digest of a stage's inputs, touching the stamp only when the digest changes
define stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(1) changed"; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)
$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC_FILES),$(SYNTHESIZE) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(KIT_VIEWS))
$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	@echo "Synthesizing $(TOP) from $(FILE_LIST)"
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILE_LIST=$(FILE_LIST) SYNTH_SDC=$(FLOW_SDC) $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 \
		|| { tail -30 $(LOGS)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/counts.rpt

# Layout stages, each from the checkpoint of the one before
floorplan: $(RESULTS)/floorplan.odb
scan_swap: $(RESULTS)/scan_swap.odb
pdn: $(RESULTS)/pdn.odb
place_global: $(RESULTS)/place_global.odb
scan_stitch: $(RESULTS)/scan_stitch.odb
place_detail: $(RESULTS)/place_detail.odb
place: place_detail
cts: $(RESULTS)/cts.odb
route_global: $(RESULTS)/route_global.odb
route_detail: $(RESULTS)/route_detail.odb
route: $(RESULTS)/$(FINAL).odb

# Run one layout stage on the checkpoint or netlist that it reads, with the layout tool or the one given third
define layout_stage
$(STAMPS)/$(1): $(2) FORCE
	$$(call stamp,$(1),flow/$(1).tcl $(FLOW_COMMON) $(2),$$(LAYOUT) $$(KIT_VIEWS))
$(RESULTS)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(LOGS)
	@echo "Running $(1)"
	$$(or $(3),$$(LAYOUT)) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@grep -E "^(Die|Placed|Soft|Scan|Chain|Swapped|Stage|Pass [0-9]+: .*ungated|Antenna|\[INFO GRT-9010\]|\[INFO DRT-0199\])" $(LOGS)/$(1).log || true
	@cat $(REPORTS)/$(1).rpt 2>/dev/null || true
endef
$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,scan_swap,$(RESULTS)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(RESULTS)/scan_swap.odb))
$(eval $(call layout_stage,place_global,$(RESULTS)/pdn.odb))
$(eval $(call layout_stage,scan_stitch,$(RESULTS)/place_global.odb))
$(eval $(call layout_stage,place_detail,$(RESULTS)/scan_stitch.odb))
$(eval $(call layout_stage,cts,$(RESULTS)/place_detail.odb))
$(eval $(call layout_stage,route_global,$(RESULTS)/cts.odb,$$(ROUTE)))
$(eval $(call layout_stage,route_detail,$(RESULTS)/route_global.odb,$$(ROUTE)))

# Timing of a routed stage in OpenROAD, one corner a session, on wires from the kit's extraction rules scaled as
# sign-off scales them; it also leaves the scaled wires for the repair stage
TIME_STAGE = openroad -threads $(THREADS) -no_splash -exit flow/timing_routed.tcl
define time_stage
	@for corner in slow fast; do \
		echo "Timing $(1) at the $$corner corner"; \
		TIMING_STAGE=$(1) TIMING_CORNER=$$corner $(TIME_STAGE) > $(LOGS)/timing_$(1)_$$corner.log 2>&1 \
			|| { tail -20 $(LOGS)/timing_$(1)_$$corner.log; exit 1; }; \
	done
endef
TIMING_SCRIPTS := flow/timing_routed.tcl flow/capture_loop.tcl

# Timing repair on those wires, routing again what it touches
$(STAMPS)/route_eco: $(RESULTS)/route_detail.odb FORCE
	$(call stamp,route_eco,flow/route_eco.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON) $(RESULTS)/route_detail.odb,$(LAYOUT) $(TIME_STAGE) $(KIT_VIEWS))
$(RESULTS)/route_eco.odb: $(STAMPS)/route_eco
	@mkdir -p $(LOGS)
	$(call time_stage,route_detail)
	@grep -hE "^(slow|fast) " $(REPORTS)/timing_route_detail_slow.rpt $(REPORTS)/timing_route_detail_fast.rpt
	@echo "Running route_eco"
	$(ROUTE) flow/route_eco.tcl > $(LOGS)/route_eco.log 2>&1 || { tail -30 $(LOGS)/route_eco.log; exit 1; }
	@cat $(REPORTS)/route_eco.rpt

# A second repair on the first one's own extracted wires, for a layout whose repair left a miss in the nets that it
# routed again
$(STAMPS)/route_close: $(RESULTS)/route_eco.odb FORCE
	$(call stamp,route_close,flow/route_eco.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON) $(RESULTS)/route_eco.odb,$(LAYOUT) $(TIME_STAGE) $(KIT_VIEWS))
$(RESULTS)/route_close.odb: $(STAMPS)/route_close
	@mkdir -p $(LOGS)
	$(call time_stage,route_eco)
	@grep -hE "^(slow|fast) " $(REPORTS)/timing_route_eco_slow.rpt $(REPORTS)/timing_route_eco_fast.rpt
	@echo "Running route_close"
	ECO_FROM=route_eco ECO_TO=route_close $(ROUTE) flow/route_eco.tcl > $(LOGS)/route_close.log 2>&1 || { tail -30 $(LOGS)/route_close.log; exit 1; }
	@cat $(REPORTS)/route_close.rpt

# Clock skew repair on the closing repair's extracted wires: registers that launch the last setup misses take their
# clock one level up the tree where their margins allow, within the fanout limit; the derivative ends its flow here
$(STAMPS)/route_skew: $(RESULTS)/route_close.odb FORCE
	$(call stamp,route_skew,flow/route_skew.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON) $(RESULTS)/route_close.odb,$(LAYOUT) $(TIME_STAGE) $(KIT_VIEWS))
$(RESULTS)/route_skew.odb: $(STAMPS)/route_skew
	@mkdir -p $(LOGS)
	$(call time_stage,route_close)
	@grep -hE "^(slow|fast) " $(REPORTS)/timing_route_close_slow.rpt $(REPORTS)/timing_route_close_fast.rpt
	@echo "Running route_skew"
	$(ROUTE) flow/route_skew.tcl > $(LOGS)/route_skew.log 2>&1 || { tail -30 $(LOGS)/route_skew.log; exit 1; }
	@grep -E "^(Registers|Skew)" $(LOGS)/route_skew.log
	@cat $(REPORTS)/route_skew.rpt

# Every stage writes its DEF beside its checkpoint
$(RESULTS)/%.def: $(RESULTS)/%.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# Merge the routed DEF with the cells' and memories' layouts
MERGE_GDS = klayout -b -r flow/merge_gds.py
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
gds: $(RESULTS)/final.gds
$(RESULTS)/final.gds: $(RESULTS)/$(FINAL).odb flow/merge_gds.py
	@echo "Merging $(RESULTS)/$(FINAL).def into $@"
	$(MERGE_GDS) -rd routed=$(RESULTS)/$(FINAL).def -rd output=$@ -rd top=$(TOP) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd layouts="$(GDS_FILES)" \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@grep -E "^(Cells|Wrote|Missing)" $(LOGS)/gds.log || true

# Timing of the placed design
timing_placed: $(REPORTS)/timing_placed.rpt
$(STAMPS)/timing_placed: $(RESULTS)/place_detail.odb FORCE
	$(call stamp,timing_placed,flow/timing_placed.tcl flow/capture_loop.tcl signoff/pending $(FLOW_COMMON) $(RESULTS)/place_detail.odb,$(LAYOUT) $(KIT_VIEWS))
$(REPORTS)/timing_placed.rpt: $(STAMPS)/timing_placed
	@mkdir -p $(LOGS)
	@echo "Timing the placed design"
	PENDING_FILE=signoff/pending $(LAYOUT) flow/timing_placed.tcl > $(LOGS)/timing_placed.log 2>&1 \
		|| { grep -E "^(WNS|Check|  )" $(REPORTS)/timing_placed.rpt; tail -5 $(LOGS)/timing_placed.log; exit 1; }
	@grep -E "^(WNS|TNS|Capture|Unconstrained|Check)" $(REPORTS)/timing_placed.rpt || true

# The same check must fail on a setup miss that the pending list leaves out
timing_placed_fails: $(RESULTS)/place_detail.odb
	@mkdir -p $(LOGS)
	@echo "Checking that an unlisted placed setup miss fails"
	@if FLOW_SDC=tests/cases/timing_placed/late_capture.sdc FLOW_REPORTS=$(BUILD)/timing_placed_fails PENDING_FILE=tests/cases/timing_placed/pending \
		$(LAYOUT) flow/timing_placed.tcl > $(LOGS)/timing_placed_fails.log 2>&1; then echo "timing_placed passed an unlisted setup miss"; exit 1; fi
	@grep -q "does not list timing_placed" $(BUILD)/timing_placed_fails/timing_placed.rpt || { tail -20 $(LOGS)/timing_placed_fails.log; exit 1; }
	@grep "^  setup slack" $(BUILD)/timing_placed_fails/timing_placed.rpt
	@echo "timing_placed failed the unlisted setup miss as expected"

# Timing of the routed design at the slow and fast corners, capture loop included
timing_routed: $(REPORTS)/timing_routed.rpt
$(STAMPS)/timing_routed: $(RESULTS)/$(FINAL).odb FORCE
	$(call stamp,timing_routed,$(TIMING_SCRIPTS) $(FLOW_COMMON) $(RESULTS)/$(FINAL).def,$(TIME_STAGE) $(KIT_VIEWS))
$(REPORTS)/timing_routed.rpt: $(STAMPS)/timing_routed
	@mkdir -p $(LOGS)
	$(call time_stage,$(FINAL))
	@{ grep -hE "^(slow|fast|Capture)" $(REPORTS)/timing_$(FINAL)_slow.rpt $(REPORTS)/timing_$(FINAL)_fast.rpt; echo; \
		cat $(REPORTS)/timing_$(FINAL)_slow.rpt $(REPORTS)/timing_$(FINAL)_fast.rpt; } > $@
	@grep -E "^(slow|fast|Capture)" $@

# Routed layout: no unrouted net, router or antenna violation, and no negative slack that signoff/pending does not list
CHECK_ROUTED = python3 scripts/check_routed.py
check_routed: $(REPORTS)/timing_routed.rpt
	$(CHECK_ROUTED) --route $(REPORTS)/$(FINAL).rpt --timing $(REPORTS)/timing_routed.rpt --pending signoff/pending --name $(SIGNOFF_NAME)

# The same check must fail on reports with violations and a slack miss that the pending list leaves out
check_routed_fails:
	@echo "Checking that a bad routed layout fails"
	@if $(CHECK_ROUTED) --route tests/cases/check_routed/route_detail.rpt --timing tests/cases/check_routed/timing_routed.rpt \
		--pending tests/cases/check_routed/pending > $(LOGS)/check_routed_fails.log 2>&1; then echo "check_routed passed bad reports"; exit 1; fi
	@for item in router antennas unrouted slack; do \
		grep -q "^FAIL $$item " $(LOGS)/check_routed_fails.log || { echo "check_routed missed the bad $$item"; exit 1; }; done
	@grep "^FAIL" $(LOGS)/check_routed_fails.log
	@echo "check_routed failed the bad reports as expected"

# Equivalence of the routed netlist, scan and repairs included, with the RTL in functional mode
ROUTED_DIR := $(BUILD)/routed
equiv_routed: $(RESULTS)/$(FINAL).odb
	@mkdir -p $(ROUTED_DIR) $(LOGS)
	NETLIST_DEF=$(RESULTS)/$(FINAL).def NETLIST_OUT=$(ROUTED_DIR)/routed.v openroad -no_splash scripts/write_netlist.tcl > $(LOGS)/routed_netlist.log 2>&1
	$(PROVE_LAYOUT) $(FILE_LIST) $(ROUTED_DIR)/routed.v $(SYNTH_DIR)/stages $(BUILD)/equiv_routed \
		$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) > $(LOGS)/equiv_routed.log 2>&1 || { tail -5 $(LOGS)/equiv_routed.log; exit 1; }
	@tail -1 $(LOGS)/equiv_routed.log

# Power of the last sign-off run split by part of the clock network, clock gate, scan path and logic, with the
# routed layout's clock network, scan paths and slack at each corner
BREAKDOWN := $(BUILD)/breakdown
BREAKDOWN_TIME = openroad -threads $(THREADS) -no_splash -exit scripts/power_breakdown.tcl
power_breakdown: $(REPORTS)/timing_routed.rpt
	@mkdir -p $(BREAKDOWN) $(LOGS)
	@for corner in fast slow; do \
		echo "Reading the clock network, scan paths and slack at the $$corner corner"; \
		BREAKDOWN_CORNER=$$corner BREAKDOWN_OUT=$(BREAKDOWN)/$$corner BREAKDOWN_DEF=$(RESULTS)/$(FINAL).def \
			BREAKDOWN_SPEF=$(RESULTS)/$(FINAL)_$$corner.spef $(BREAKDOWN_TIME) > $(LOGS)/power_breakdown_$$corner.log 2>&1 \
			|| { tail -5 $(LOGS)/power_breakdown_$$corner.log; exit 1; }; \
	done
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_OUT)/power/instances.tsv --activity $(SIGNOFF_OUT)/activity/activity.tcl \
		--breakdown $(BREAKDOWN)/fast --slow-breakdown $(BREAKDOWN)/slow --json $(REPORTS)/power_breakdown.json > $(REPORTS)/power_breakdown.rpt
	@echo "Wrote $(REPORTS)/power_breakdown.rpt"

# DC current density of every supply segment of the sign-off run's IR analysis, against the technology LEF's limits
CHECK_CURRENT = python3 scripts/check_current.py --lef $(TECH_LEF) $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef))
check_current:
	@mkdir -p $(LOGS)
	$(CHECK_CURRENT) --def $(SIGNOFF_OUT)/layout/final.def --out $(REPORTS)/check_current.rpt \
		$(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv

# The same check must fail on a small grid with a segment over its limit, an unread line and an unmatched segment
check_current_fails:
	@mkdir -p $(LOGS)
	@echo "Checking that a bad grid fails"
	@if $(CHECK_CURRENT) --def tests/cases/check_current/bad_grid.def --out $(LOGS)/check_current_fails.rpt \
		tests/cases/check_current/VDD.current.csv tests/cases/check_current/VSS.current.csv > $(LOGS)/check_current_fails.log 2>&1; then \
		echo "check_current passed a bad grid"; exit 1; fi
	@for item in over_limit unmatched unparsed; do \
		grep -q "^FAIL $$item " $(LOGS)/check_current_fails.log || { echo "check_current missed the bad $$item"; exit 1; }; done
	@grep "^FAIL" $(LOGS)/check_current_fails.log
	@echo "check_current failed the bad grid as expected"

# Clock insertion, skew, port registers, memory clocks and clock-path slew in both modes at the slow and fast corners,
# on the routed layout with the wires that the routed timing scaled for each corner
CLOCK_DEF ?= $(RESULTS)/$(FINAL).def
CHECK_CLOCKS = openroad -no_splash -exit scripts/check_clocks.tcl
check_clocks: $(CLOCK_DEF) $(REPORTS)/timing_routed.rpt
	@mkdir -p $(LOGS)
	@status=0; for mode in func shift; do for corner in slow fast; do \
		CLOCK_DEF=$(CLOCK_DEF) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(CHECK_CLOCKS) > $(LOGS)/check_clocks_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|check_clocks|Error)" $(LOGS)/check_clocks_$${mode}_$$corner.log; \
	done; done; exit $$status

# The same check must fail where the limits are set tighter than the layout meets, and on a layout without its wires
check_clocks_fails: $(CLOCK_DEF) $(REPORTS)/timing_routed.rpt
	@mkdir -p $(LOGS)
	@echo "Checking that limits set too tight fail"
	@if CLOCK_DEF=$(CLOCK_DEF) CLOCK_CORNER=slow CLOCK_MAX_INSERTION=1.0 CLOCK_MAX_SKEW=0.05 CLOCK_PORT_WINDOW=0.01 CLOCK_MEMORY_LEAD=1.0 \
		CLOCK_MAX_SLEW=0.02 $(CHECK_CLOCKS) > $(LOGS)/check_clocks_fails.log 2>&1; then echo "check_clocks passed limits set too tight"; exit 1; fi
	@for item in insertion skew ports memories slew; do \
		grep -q "^FAIL $$item " $(LOGS)/check_clocks_fails.log || { echo "check_clocks missed the tight $$item limit"; exit 1; }; done
	@grep -E "^(FAIL|check_clocks:)" $(LOGS)/check_clocks_fails.log
	@echo "check_clocks failed the tight limits as expected"
	@echo "Checking that a routed layout without its scaled wires fails"
	@ln -sf $(abspath $(CLOCK_DEF)) $(LOGS)/check_clocks_unextracted.def
	@if CLOCK_DEF=$(LOGS)/check_clocks_unextracted.def CLOCK_CORNER=slow \
		$(CHECK_CLOCKS) > $(LOGS)/check_clocks_unextracted.log 2>&1; then echo "check_clocks passed a layout without its wires"; exit 1; fi
	@grep -q "^FAIL parasitics " $(LOGS)/check_clocks_unextracted.log || { echo "check_clocks missed the missing wires"; exit 1; }
	@grep -E "^(FAIL|check_clocks:)" $(LOGS)/check_clocks_unextracted.log
	@echo "check_clocks failed the layout without its wires as expected"

# The same checks on the clock tree before routing, with estimated wires, in both modes at the slow and fast corners
check_clocks_trial: $(RESULTS)/cts.odb
	@mkdir -p $(LOGS)
	@status=0; for mode in func shift; do for corner in slow fast; do \
		CLOCK_DEF=$(RESULTS)/cts.def CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(CHECK_CLOCKS) > $(LOGS)/check_clocks_trial_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|check_clocks|Error)" $(LOGS)/check_clocks_trial_$${mode}_$$corner.log; \
	done; done; exit $$status

# Sign-off's early checks on the placed DEF
EARLY_CONFIG ?= signoff/bbrx.toml
early: $(RESULTS)/place_detail.odb
	signoff run $(EARLY_CONFIG) -D build=$(BUILD) --early $(RESULTS)/place_detail.def --out $(BUILD)/signoff-early

# Floorplan and scan targets on the placed design, with the layers of the layout's own limits; at more than one
# channel it also counts the nets that leave their channel's band
CHECK_LAYOUT = openroad -no_splash -exit scripts/check_layout.tcl
LAYOUT_LIMITS ?= signoff/$(SIGNOFF_NAME).limits.toml
check_layout: $(RESULTS)/place_detail.odb
	@mkdir -p $(LOGS)
	CHECK_DEF=$(RESULTS)/place_detail.def CHECK_START_DEF=$(RESULTS)/scan_swap.def CHECK_LIMITS=$(LAYOUT_LIMITS) $(CHECK_LAYOUT) > $(LOGS)/check_layout.log 2>&1 \
		|| { grep -E "^(PASS|FAIL|check_layout|Error)" $(LOGS)/check_layout.log; exit 1; }
	@grep -E "^(PASS|FAIL|check_layout)" $(LOGS)/check_layout.log

# The same targets on the routed layout, whose chains are stitched again along the clock tree
check_layout_routed: $(RESULTS)/$(FINAL).odb
	@mkdir -p $(LOGS)
	CHECK_DEF=$(RESULTS)/$(FINAL).def CHECK_START_DEF=$(START_RESULTS)/scan_swap.def CHECK_LIMITS=$(LAYOUT_LIMITS) $(CHECK_LAYOUT) > $(LOGS)/check_layout_routed.log 2>&1 \
		|| { grep -E "^(PASS|FAIL|check_layout|Error)" $(LOGS)/check_layout_routed.log; exit 1; }
	@grep -E "^(PASS|FAIL|check_layout)" $(LOGS)/check_layout_routed.log

# The same check must fail on a deliberately bad floorplan
BAD_FLOORPLAN := tests/cases/check_layout/bad_floorplan.def
check_layout_fails:
	@mkdir -p $(LOGS)
	@echo "Checking that a bad floorplan fails"
	@if CHECK_DEF=$(BAD_FLOORPLAN) CHECK_START_DEF=$(BAD_FLOORPLAN) $(CHECK_LAYOUT) > $(LOGS)/check_layout_fails.log 2>&1; then \
		echo "check_layout passed a bad floorplan"; exit 1; fi
	@for item in utilization outline placed macros macro_pins strip_ends halos channels pins port_layers supply_pins wires chains; do \
		grep -q "^FAIL $$item " $(LOGS)/check_layout_fails.log || { echo "check_layout missed the bad $$item"; exit 1; }; done
	@grep -E "^(FAIL|check_layout:)" $(LOGS)/check_layout_fails.log
	@echo "check_layout failed the bad floorplan as expected"

# Layout picture of the final routed layout, committed as doc/layout.png by hand after a run that decided something
PICTURE_PNG ?= $(REPORTS)/layout.png
PICTURE_STAGE ?= $(FINAL)
picture: $(RESULTS)/$(PICTURE_STAGE).odb
	@echo "Drawing $(PICTURE_PNG) from $(PICTURE_STAGE)"
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg PICTURE_DEF=$(RESULTS)/$(PICTURE_STAGE).def \
		PICTURE_PNG=$(PICTURE_PNG) PICTURE_RESOLUTION=3.5 openroad -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s $(PICTURE_PNG) || { tail -5 $(LOGS)/picture.log; exit 1; }

# Four-state simulation: no control output is unknown after reset, with the kit's cell and memory models
PDK_ROOT ?= /opt/pdk
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XCHECK_SOURCES := -f $(FILE_LIST) $(KIT_MODELS) tests/xcheck/bbrx_xcheck_tb.sv
xcheck:
	@mkdir -p $(LOGS)
	@echo "Checking the control outputs after reset in four states"
	$(XCHECK) $(XCHECK_SOURCES) > $(LOGS)/xcheck.log 2>&1 || { tail -20 $(LOGS)/xcheck.log; exit 1; }
	@grep "^xcheck:" $(LOGS)/xcheck.log

# The same check must fail where it looks before any reset
xcheck_fails:
	@mkdir -p $(LOGS)
	@echo "Checking that unknown outputs before reset fail"
	@if $(XCHECK) $(XCHECK_SOURCES) +before_reset > $(LOGS)/xcheck_fails.log 2>&1; then \
		echo "xcheck passed unknown outputs"; exit 1; fi
	@grep -q "unknown before reset" $(LOGS)/xcheck_fails.log || { tail -20 $(LOGS)/xcheck_fails.log; exit 1; }
	@echo "xcheck failed before reset as expected"

# Design description: the RTL file list follows rtl/files.f
design:
	python3 scripts/design_files.py design.json $(FILE_LIST)

# Continuous integration: sign-off's source checks, the model's CORDIC with its failing run, the mended faults' cases
# at one to three channels with their failing runs, the four-state check, and the flow through detailed routing with
# early sign-off and the project's layout, scan, routing and timing checks. The routed netlist's equivalence with the
# RTL did not decide in its 30 minutes once the tree by regions copied the clock gates, so it is left to the whole
# sign-off's own checks, where sign-off's equivalence checks also run.
CI_STEPS := signoff_sources cordic cordic_before_fails faults faults_before_fail xcheck xcheck_fails place timing_placed \
	timing_placed_fails early check_layout check_layout_fails scan_shift scan_shift_fails route timing_routed check_routed \
	check_routed_fails

# The two-channel derivative beside it, on cores of its own: its source checks, the flow through routing and its
# closing repair with the placed checks and early sign-off, and the routed timing and checks
# The routed netlist's equivalence took over 15 minutes once the tree copied the clock gates, and the mutants about
# 12, so both are left to the derivative's release run, whose sign-off runs them.
CI_2CH_STEPS := 2ch_place 2ch_timing_placed 2ch_early 2ch_check_layout 2ch_route 2ch_timing_routed \
	2ch_check_routed 2ch_signoff_sources
CI_CPUS ?= 0-7
CI_2CH_CPUS ?= 7-14
CI_2CH_LOG := build/ci-2ch.log
define ci_steps
passed=0; failed=0; \
for step in $(1); do \
	echo "ci: $$step"; \
	if $(MAKE) --no-print-directory $$step ROUTE_CPUS=$(2); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
done
endef
ci:
	@mkdir -p build
	@{ $(call ci_steps,$(CI_2CH_STEPS),$(CI_2CH_CPUS)); echo "ci-2ch: $$passed $$failed"; } > $(CI_2CH_LOG) 2>&1 & \
	$(call ci_steps,$(CI_STEPS),$(CI_CPUS)); \
	wait; \
	echo "ci: the two-channel derivative's steps, run beside the above"; \
	cat $(CI_2CH_LOG); \
	set -- $$(sed -n 's/^ci-2ch: //p' $(CI_2CH_LOG)); \
	test $$# -eq 2 || { echo "ci: the derivative's steps left no count"; set -- 0 1; }; \
	passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off of the routed layout and GDS, then the project's own checks of what sign-off does not measure.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. The target fails unless the verdict is SIGNOFF PASS, since the
# command's exit status is 0 for an OPEN verdict too.
SIGNOFF_OUT ?= build/signoff/bbrx
SIGNOFF_FLAGS ?=
OWN_CHECKS := check_current check_current_fails check_clocks check_clocks_fails check_layout check_layout_fails \
	check_layout_routed scan_shift scan_shift_fails scan_shift_routed scan_shift_routed_fails check_routed check_routed_fails \
	xcheck xcheck_fails check_views check_views_fails equiv_routed cordic cordic_before_fails faults faults_before_fail
signoff: gds timing_routed views
	@status=0; mkdir -p $(dir $(SIGNOFF_OUT)); \
	signoff run signoff/bbrx.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log; \
	grep -q '^SIGNOFF PASS bbrx' $(SIGNOFF_OUT).log || { status=1; echo "signoff: bbrx is not signed off"; }; \
	failed=0; for step in $(OWN_CHECKS); do \
		echo "signoff: $$step"; \
		$(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff: $$step failed"; }; \
	done; \
	echo "signoff: $$failed of the project's own checks failed"; \
	test $$status -eq 0 -a $$failed -eq 0

# Sign-off's source checks
signoff_sources:
	signoff run signoff/bbrx.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

clean:
	rm -rf $(BUILD)/synth $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS)

FORCE:

# Scan shift: trace every chain of the placed netlist and shift a pattern through all of them in simulation
SCAN_DIR := $(BUILD)/scan
scan_shift: $(RESULTS)/place_detail.odb
	@mkdir -p $(SCAN_DIR) $(LOGS)
	NETLIST_DEF=$(RESULTS)/place_detail.def NETLIST_OUT=$(SCAN_DIR)/placed.v openroad -no_splash scripts/write_netlist.tcl > $(LOGS)/scan_netlist.log 2>&1
	python3 scripts/scan_shift.py $(SCAN_DIR)/placed.v $(SCAN_DIR)/scan_shift_tb.sv
	$(SCAN_SIM) $(KIT_MODELS) $(SCAN_DIR)/placed.v $(SCAN_DIR)/scan_shift_tb.sv > $(LOGS)/scan_shift.log 2>&1 || { grep "scan_shift" $(LOGS)/scan_shift.log | tail -20; exit 1; }
	@grep "mismatches over" $(LOGS)/scan_shift.log

# The same check must fail where it expects two flops of a chain in the wrong order
scan_shift_fails: $(RESULTS)/place_detail.odb scan_shift
	python3 scripts/scan_shift.py --swap $(SCAN_DIR)/placed.v $(SCAN_DIR)/scan_shift_bad_tb.sv
	@if $(SCAN_SIM) $(KIT_MODELS) $(SCAN_DIR)/placed.v $(SCAN_DIR)/scan_shift_bad_tb.sv > $(LOGS)/scan_shift_fails.log 2>&1; then \
		echo "scan_shift passed a mis-ordered chain"; exit 1; fi
	@grep -q "holds" $(LOGS)/scan_shift_fails.log || { tail -20 $(LOGS)/scan_shift_fails.log; exit 1; }
	@grep "mismatches over" $(LOGS)/scan_shift_fails.log
	@echo "scan_shift failed the mis-ordered chain as expected"

# Scan shift of the routed netlist that is handed off, through its clock tree, repair buffers and hold cells.
# The cell models have no delays, and about 840 flops are clocked through one to four more cells than the flop
# before them on the chain. The simulator lets each clock edge reach every flop before any flop output changes, so
# they do not race, but a simulator that does not will show mismatches that are not in the netlist.
.PHONY: scan_shift_routed scan_shift_routed_fails
SCAN_ROUTED_DIR ?= build/scan_routed
SCAN_ROUTED_NETLIST = $(VIEWS)/$(TOP).v
scan_shift_routed: $(SCAN_ROUTED_NETLIST)
	@mkdir -p $(SCAN_ROUTED_DIR)
	python3 scripts/scan_shift.py $(SCAN_ROUTED_NETLIST) $(SCAN_ROUTED_DIR)/scan_shift_tb.sv
	$(SCAN_SIM_ROUTED) $(KIT_MODELS) $(SCAN_ROUTED_NETLIST) $(SCAN_ROUTED_DIR)/scan_shift_tb.sv > $(SCAN_ROUTED_DIR)/scan_shift.log 2>&1 \
		|| { grep "scan_shift" $(SCAN_ROUTED_DIR)/scan_shift.log | tail -20; exit 1; }
	@grep "mismatches over" $(SCAN_ROUTED_DIR)/scan_shift.log

# The same check must fail on copies of that netlist with one chain broken. The trace must stop at a buffer whose
# output is left open. Where one flop's scan enable is tied low, the simulation must find wrong bits in that chain
# alone and none ahead of that flop.
SCAN_CUT_CHAIN := 7
SCAN_ENABLE_CHAIN := 15
scan_shift_routed_fails: $(SCAN_ROUTED_NETLIST)
	@mkdir -p $(SCAN_ROUTED_DIR)
	@echo "Checking that a chain cut at a buffer fails"
	python3 scripts/break_scan_chain.py --chain $(SCAN_CUT_CHAIN) --fault cut $(SCAN_ROUTED_NETLIST) $(SCAN_ROUTED_DIR)/cut.v
	@if python3 scripts/scan_shift.py $(SCAN_ROUTED_DIR)/cut.v $(SCAN_ROUTED_DIR)/cut_tb.sv > $(SCAN_ROUTED_DIR)/cut.log 2>&1; then \
		echo "scan_shift traced a cut chain"; exit 1; fi
	@grep "chain $(SCAN_CUT_CHAIN) is broken" $(SCAN_ROUTED_DIR)/cut.log || { tail -5 $(SCAN_ROUTED_DIR)/cut.log; exit 1; }
	@echo "Checking that a flop with its scan enable tied low fails"
	python3 scripts/break_scan_chain.py --chain $(SCAN_ENABLE_CHAIN) --fault scan_enable $(SCAN_ROUTED_NETLIST) $(SCAN_ROUTED_DIR)/scan_enable.v \
		> $(SCAN_ROUTED_DIR)/scan_enable_break.log || { cat $(SCAN_ROUTED_DIR)/scan_enable_break.log; exit 1; }
	@cat $(SCAN_ROUTED_DIR)/scan_enable_break.log
	python3 scripts/scan_shift.py $(SCAN_ROUTED_DIR)/scan_enable.v $(SCAN_ROUTED_DIR)/scan_enable_tb.sv > $(SCAN_ROUTED_DIR)/scan_enable_trace.log 2>&1 \
		|| { cat $(SCAN_ROUTED_DIR)/scan_enable_trace.log; exit 1; }
	@if $(SCAN_SIM_ROUTED) $(KIT_MODELS) $(SCAN_ROUTED_DIR)/scan_enable.v $(SCAN_ROUTED_DIR)/scan_enable_tb.sv > $(SCAN_ROUTED_DIR)/scan_enable.log 2>&1; then \
		echo "scan_shift passed a flop whose scan enable is tied low"; exit 1; fi
	@broken=$$(sed -n 's/.* SCE of flop \([0-9]*\) .*/\1/p' $(SCAN_ROUTED_DIR)/scan_enable_break.log); \
	first=$$(sed -n 's/^scan_shift: chain $(SCAN_ENABLE_CHAIN) flop \([0-9]*\) holds.*/\1/p' $(SCAN_ROUTED_DIR)/scan_enable.log | head -1); \
	others=$$(grep -E "^scan_shift: chain [0-9]+, [1-9][0-9]* mismatches" $(SCAN_ROUTED_DIR)/scan_enable.log | grep -vc "chain $(SCAN_ENABLE_CHAIN),"); \
	test -n "$$broken" -a -n "$$first" -a "$$others" = 0 && test "$$first" -ge "$$broken" || \
		{ echo "scan_shift did not fail at flop $$broken of chain $(SCAN_ENABLE_CHAIN) alone"; tail -20 $(SCAN_ROUTED_DIR)/scan_enable.log; exit 1; }
	@grep "mismatches over" $(SCAN_ROUTED_DIR)/scan_enable.log
	@echo "scan_shift failed both broken chains as expected"

# Equivalence of the placed netlist, scan included, with the RTL in functional mode
equiv: scan_shift
	@mkdir -p $(LOGS)
	$(PROVE_LAYOUT) $(FILE_LIST) $(SCAN_DIR)/placed.v $(SYNTH_DIR)/stages $(BUILD)/equiv \
		$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) > $(LOGS)/equiv.log 2>&1 || { tail -5 $(LOGS)/equiv.log; exit 1; }
	@tail -1 $(LOGS)/equiv.log

# Hand-off views of the routed layout into build/views, each redone when the content of its inputs changes
.PHONY: views check_views check_views_fails
VIEWS_STAMPS := $(VIEWS)/stamps
VIEWS_RUN = openroad -threads $(THREADS) -no_splash -exit
VIEWS_ENV = VIEWS_DIR=$(VIEWS) VIEWS_DEF=$(RESULTS)/$(FINAL).def
VIEWS_KIT := $(KIT_VIEWS) $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)
VIEWS_SPACE := $() $()
VIEWS_GOALS := $(subst $(VIEWS_SPACE),+,$(or $(MAKECMDGOALS),all))
VIEWS_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_power.v $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib \
	$(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc

# Note the commit, the state of the tree and the run that made each file
define views_record
@mkdir -p $(VIEWS)/records
@for file in $(1); do \
	tree=$$(test -z "$$(git status --porcelain --untracked-files=no)" && echo clean || echo dirty); \
	echo "$$file $$(git rev-parse HEAD) $$tree make:$(VIEWS_GOALS) $$(date -u +%Y-%m-%dT%H:%M:%SZ)" > $(VIEWS)/records/$$(basename $$file); \
done
endef

views: $(VIEWS_FILES)
	@{ echo "# Hand-off views of $(TOP) from the routed layout, each with the commit, tree and run (make goals, UTC) that made it"; \
		{ echo "file bytes commit tree run date"; \
		for file in $(VIEWS_FILES); do echo "$$file $$(stat -c %s $$file) $$(cut -d' ' -f2- $(VIEWS)/records/$$(basename $$file))"; done; } \
		| column -t; } > $(VIEWS)/manifest.txt
	@cat $(VIEWS)/manifest.txt

# Keep the stamps and the files that pattern rules pass on, which make would otherwise delete after the run
.PRECIOUS: $(VIEWS_STAMPS)/sdc_% $(VIEWS_STAMPS)/liberty_% $(VIEWS_STAMPS)/spef_% $(VIEWS)/work/$(TOP)_%_slews.sdc \
	$(RESULTS)/$(FINAL)_%.spef $(VIEWS)/check/routed_%.txt

# Scaled wires of the routed timing
$(RESULTS)/$(FINAL)_%.spef: $(REPORTS)/timing_routed.rpt
	@test -f $@ || { echo "$@ was not written by the routed timing"; exit 1; }

# GDS: the sign-off GDS
$(VIEWS_STAMPS)/gds: $(RESULTS)/final.gds FORCE
	@mkdir -p $(VIEWS_STAMPS)
	$(call stamp,views gds,$(RESULTS)/final.gds,copy)
$(VIEWS)/$(TOP).gds: $(VIEWS_STAMPS)/gds
	cp $(RESULTS)/final.gds $@
	$(call views_record,$@)

# LEF abstract with antenna data, and the netlists without and with supply pins
$(VIEWS_STAMPS)/abstract: $(RESULTS)/$(FINAL).def FORCE
	@mkdir -p $(VIEWS_STAMPS)
	$(call stamp,views abstract,flow/views_abstract.tcl $(RESULTS)/$(FINAL).def,openroad $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))
$(VIEWS)/$(TOP).lef: $(VIEWS_STAMPS)/abstract
	@echo "Writing the abstract and netlists"
	$(VIEWS_ENV) $(VIEWS_RUN) flow/views_abstract.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	@grep -E "^(Antenna|Signal pins|Obstructions|Read)" $(VIEWS)/abstract.log
	$(call views_record,$@ $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_power.v)
$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_power.v: $(VIEWS)/$(TOP).lef
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# SDC of each mode, written out with its budgets; the functional one also gives the drivers' slews
$(VIEWS_STAMPS)/sdc_%: $(RESULTS)/$(FINAL).def $(RESULTS)/$(FINAL)_slow.spef $(RESULTS)/$(FINAL)_fast.spef FORCE
	@mkdir -p $(VIEWS_STAMPS)
	$(call stamp,views $* SDC,flow/views_sdc.tcl $(SDC_FILES) $(SIGNOFF_SDC_DIR)/sdc.tcl $(filter-out FORCE,$^),openroad $(VIEWS_KIT))
$(VIEWS)/$(TOP)_%.sdc: $(VIEWS_STAMPS)/sdc_%
	@echo "Writing the $* constraints"
	$(VIEWS_ENV) VIEWS_MODE=$* $(VIEWS_RUN) flow/views_sdc.tcl > $(VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS)/sdc_$*.log; exit 1; }
	@grep "^Wrote" $(VIEWS)/sdc_$*.log
	$(call views_record,$@)
$(VIEWS)/work/$(TOP)_%_slews.sdc: $(VIEWS)/$(TOP)_func.sdc
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# Liberty model of each corner, in a session that reads that corner alone
$(VIEWS_STAMPS)/liberty_%: $(RESULTS)/$(FINAL).def $(RESULTS)/$(FINAL)_%.spef $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/work/$(TOP)_%_slews.sdc FORCE
	@mkdir -p $(VIEWS_STAMPS)
	$(call stamp,views $* Liberty,flow/views_liberty.tcl $(filter-out FORCE,$^),openroad $(VIEWS_KIT))
$(VIEWS)/$(TOP)_%.lib: $(VIEWS_STAMPS)/liberty_%
	@echo "Writing the $* Liberty model"
	$(VIEWS_ENV) VIEWS_CORNER=$* $(VIEWS_RUN) flow/views_liberty.tcl > $(VIEWS)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS)/liberty_$*.log; exit 1; }
	@grep -E "^(Raw model|Measured|Wrote)" $(VIEWS)/liberty_$*.log
	$(call views_record,$@)

# SPEF of each corner, as sign-off reads it
$(VIEWS_STAMPS)/spef_%: $(RESULTS)/$(FINAL)_%.spef FORCE
	@mkdir -p $(VIEWS_STAMPS)
	$(call stamp,views $* SPEF,$<,copy)
$(VIEWS)/$(TOP)_%.spef: $(VIEWS_STAMPS)/spef_%
	cp $(RESULTS)/$(FINAL)_$*.spef $@
	$(call views_record,$@)

# Liberty views against the flat routed timing at their corner, in a wrapper with the kit's buffers
VIEWS_CHECK := $(VIEWS)/check
CHECK_VIEWS = $(VIEWS_RUN) scripts/check_views.tcl
$(VIEWS_CHECK)/routed_%.txt: $(RESULTS)/$(FINAL).def $(RESULTS)/$(FINAL)_%.spef $(VIEWS)/work/$(TOP)_%_slews.sdc scripts/check_views.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_CHECK)
	@echo "Timing the routed layout at the $* corner for the views check"
	VIEWS_STEP=routed VIEWS_CORNER=$* VIEWS_FIGURES=$@ VIEWS_DEF=$(RESULTS)/$(FINAL).def VIEWS_SPEF=$(RESULTS)/$(FINAL)_$*.spef \
		VIEWS_SLEWS=$(VIEWS)/work/$(TOP)_$*_slews.sdc $(CHECK_VIEWS) > $(VIEWS_CHECK)/routed_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_CHECK)/routed_$*.log; exit 1; }
check_views: views $(VIEWS_CHECK)/routed_slow.txt $(VIEWS_CHECK)/routed_fast.txt
	@status=0; for corner in slow fast; do \
		VIEWS_STEP=model VIEWS_CORNER=$$corner VIEWS_FIGURES=$(VIEWS_CHECK)/routed_$$corner.txt VIEWS_LIB=$(VIEWS)/$(TOP)_$$corner.lib \
			VIEWS_LEF=$(VIEWS)/$(TOP).lef $(CHECK_VIEWS) > $(VIEWS_CHECK)/view_$$corner.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|check_views|Error)" $(VIEWS_CHECK)/view_$$corner.log; \
	done; exit $$status

# The same check must fail on the slow view against the fast routed timing
check_views_fails: views $(VIEWS_CHECK)/routed_fast.txt
	@echo "Checking that the slow view fails against the fast routed timing"
	@if VIEWS_STEP=model VIEWS_CORNER=fast VIEWS_FIGURES=$(VIEWS_CHECK)/routed_fast.txt VIEWS_LIB=$(VIEWS)/$(TOP)_slow.lib \
		VIEWS_LEF=$(VIEWS)/$(TOP).lef $(CHECK_VIEWS) > $(VIEWS_CHECK)/wrong_corner.log 2>&1; then \
		echo "check_views passed the slow view at the fast corner"; exit 1; fi
	@for group in adc dm mac ahb; do \
		grep -qE "^FAIL $$group +[0-9]+ ports" $(VIEWS_CHECK)/wrong_corner.log || { echo "check_views missed the wrong corner on $$group"; exit 1; }; done
	@grep -E "^(FAIL [a-z]+ +[0-9]+ ports|check_views:.*figures)" $(VIEWS_CHECK)/wrong_corner.log
	@echo "check_views failed the slow view at the fast corner as expected"
include derivative.mk
include tests/faults.mk
