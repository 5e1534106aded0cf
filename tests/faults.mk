# Directed cases of mended faults: each case on the RTL at one, two and three channels, and on a copy with its fault
# put back, which must fail it. The patches in tests/faults/ put each fault back; each was written by reversing the
# commit that mended it (git diff MEND MEND^), and its first line names that commit.

FAULTS_BUILD := build/faults
FAULTS_BENCH := model/bbrx_model_pkg.sv tb/bbrx_signal_pkg.sv tb/bbrx_ahb_master.sv tb/bbrx_tb.sv
FAULT_CASES := backoff_write zero_window reset_gstatus restart_offset
FAULT_CHANNELS := 1 2 3
FAULT_JOBS ?= 4

# Patch that puts each case's fault back, and a line that the failing run must print
FAULT_PATCH_backoff_write := tests/faults/pointer_backoff.patch
FAULT_MARK_backoff_write := back-off case 1: channel 0 back-off .* loaded in cycle s\+0,
FAULT_PATCH_zero_window := tests/faults/zero_window.patch
FAULT_MARK_zero_window := zero_window: BENCH FAIL channel 0 SYNC metric 0 from a search window of zero scores
FAULT_PATCH_reset_gstatus := tests/faults/core_reset_sync.patch
FAULT_MARK_reset_gstatus := reset_gstatus: BENCH FAIL round 0: GSTATUS read sampled at E3 shows bit 0 clear
FAULT_PATCH_restart_offset := tests/faults/estimator_window.patch
FAULT_MARK_restart_offset := restart_offset: BENCH FAIL [1-4] of 18 carrier-offset estimates are more than 3 kHz

FAULT_RUNS := $(foreach case,$(FAULT_CASES),$(foreach channels,$(FAULT_CHANNELS),$(case)_$(channels)))
FAULT_LOGS := $(addprefix $(FAULTS_BUILD)/rtl/,$(addsuffix .log,$(FAULT_RUNS)))
FAULT_BEFORE := $(addsuffix _before_fails,$(FAULT_CASES))

.PHONY: faults fault_runs faults_before_fail $(FAULT_BEFORE) cordic cordic_before_fails

# Run every case on the RTL at every channel count, a few runs at a time
faults:
	@$(MAKE) --no-print-directory -j $(FAULT_JOBS) fault_runs
fault_runs: $(FAULT_LOGS)
	@echo "faults: $(words $(FAULT_LOGS)) runs passed on the RTL"

# One run: the case named by the log, at the channel count that ends its name
$(FAULT_LOGS): $(FAULTS_BUILD)/rtl/%.log: FORCE
	@mkdir -p $(dir $@)
	@echo "Running $(lastword $(subst _, ,$*))-channel $(patsubst %_$(lastword $(subst _, ,$*)),%,$*) on the RTL"
	@$(BENCH_SIM) -DBBRX_CHANNELS=$(lastword $(subst _, ,$*)) -DBBRX_TOP=bbrx -DBBRX_SET_CHANNELS -f $(FILE_LIST) $(KIT_MODELS) $(FAULTS_BENCH) \
		+test=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) > $@.run 2>&1 \
		|| { grep -E "BENCH FAIL|MISMATCH|rror" $@.run | head -5; echo "$* failed"; exit 1; }
	@tail -1 $@.run | grep -q "BENCH PASS" || { tail -5 $@.run; echo "$* ended without BENCH PASS"; exit 1; }
	@mv $@.run $@
	@echo "$*: BENCH PASS"

# Every case must fail on a copy with its fault put back, at one channel
faults_before_fail: $(FAULT_BEFORE)
$(FAULT_BEFORE): %_before_fails:
	@echo "Checking that $* fails with its fault put back"
	@rm -rf $(FAULTS_BUILD)/$*_before && mkdir -p $(FAULTS_BUILD)/$*_before
	@cp -r rtl model tb $(FAULTS_BUILD)/$*_before/
	@patch -s -d $(FAULTS_BUILD)/$*_before -p1 < $(FAULT_PATCH_$*) || { echo "$(FAULT_PATCH_$*) does not apply"; exit 1; }
	@sed -i 's#^rtl/#$(FAULTS_BUILD)/$*_before/rtl/#' $(FAULTS_BUILD)/$*_before/rtl/files.f
	@if $(BENCH_SIM) -DBBRX_CHANNELS=1 -DBBRX_TOP=bbrx -DBBRX_SET_CHANNELS -f $(FAULTS_BUILD)/$*_before/rtl/files.f $(KIT_MODELS) \
		$(addprefix $(FAULTS_BUILD)/$*_before/,$(FAULTS_BENCH)) +test=$* > $(FAULTS_BUILD)/$*_before.log 2>&1; then \
		echo "$* passed with its fault put back"; exit 1; fi
	@grep -E "BENCH FAIL|MISMATCH" $(FAULTS_BUILD)/$*_before.log | head -3
	@grep -qE "$(FAULT_MARK_$*)" $(FAULTS_BUILD)/$*_before.log || { tail -5 $(FAULTS_BUILD)/$*_before.log; \
		echo "$* failed, but without '$(FAULT_MARK_$*)'"; exit 1; }
	@echo "$* failed with its fault put back as expected"

# The model's vectoring CORDIC within 0.1 kHz in every octave of the vector's length
cordic:
	@mkdir -p $(FAULTS_BUILD)
	$(CORDIC_SIM) model/bbrx_model_pkg.sv tests/cordic/bbrx_cordic_tb.sv +model=model/bbrx_model_pkg.sv \
		> $(FAULTS_BUILD)/cordic.log 2>&1 || { grep "^cordic:" $(FAULTS_BUILD)/cordic.log; tail -5 $(FAULTS_BUILD)/cordic.log; exit 1; }
	@grep "^cordic:" $(FAULTS_BUILD)/cordic.log

# The same test must fail on a model whose CORDIC only scales a vector down
cordic_before_fails:
	@echo "Checking that a CORDIC that only scales down fails the bound"
	@rm -rf $(FAULTS_BUILD)/cordic_before && mkdir -p $(FAULTS_BUILD)/cordic_before
	@cp -r model $(FAULTS_BUILD)/cordic_before/
	@patch -s -d $(FAULTS_BUILD)/cordic_before -p1 < tests/faults/cordic_scale_down.patch || { echo "the patch does not apply"; exit 1; }
	@if $(CORDIC_SIM) $(FAULTS_BUILD)/cordic_before/model/bbrx_model_pkg.sv tests/cordic/bbrx_cordic_tb.sv \
		+model=$(FAULTS_BUILD)/cordic_before/model/bbrx_model_pkg.sv > $(FAULTS_BUILD)/cordic_before.log 2>&1; then \
		echo "cordic passed a CORDIC that only scales down"; exit 1; fi
	@grep "^cordic:" $(FAULTS_BUILD)/cordic_before.log
	@grep -q "^cordic: FAIL" $(FAULTS_BUILD)/cordic_before.log || { tail -5 $(FAULTS_BUILD)/cordic_before.log; exit 1; }
	@echo "cordic failed a CORDIC that only scales down as expected"
