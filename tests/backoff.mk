# Back-off of the pointer load: the directed bench cases on the fixed RTL at one and two channels, and on release
# 1.4's RTL, which must fail them

BACKOFF_BUILD := build/backoff
BACKOFF_PATCHES_1ch := $(filter-out derivative/bbrx_2ch.patch,$(DERIV_PATCHES))
BACKOFF_PATCHES_2ch := $(DERIV_PATCHES)
BACKOFF_PATCHES_before := $(ECO_PATCHES)
BACKOFF_BENCH_FILES := model/bbrx_model_pkg.sv tb/bbrx_signal_pkg.sv tb/bbrx_ahb_master.sv tb/bbrx_tb.sv

# Copy the RTL, model and bench into the variant's folder and apply its patches
define backoff_sources
	@echo "Patching a copy of the RTL, model and bench in $(BACKOFF_BUILD)/$(1)/src"
	@rm -rf $(BACKOFF_BUILD)/$(1)/src && mkdir -p $(BACKOFF_BUILD)/$(1)/src
	@cp -r rtl model tb $(BACKOFF_BUILD)/$(1)/src/
	@for patch in $(BACKOFF_PATCHES_$(1)); do patch -s -d $(BACKOFF_BUILD)/$(1)/src -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@sed -i 's#^rtl/#$(BACKOFF_BUILD)/$(1)/src/rtl/#' $(BACKOFF_BUILD)/$(1)/src/rtl/files.f
endef

# Sources of the variant's bench run, with the kit's cell and memory models
backoff_files = -f $(BACKOFF_BUILD)/$(1)/src/rtl/files.f $(KIT_MODELS) $(addprefix $(BACKOFF_BUILD)/$(1)/src/,$(BACKOFF_BENCH_FILES))

.PHONY: backoff_1ch backoff_2ch backoff_before_fails
backoff_2ch: BENCH_DEFINES = BBRX_CHANNELS=$(DERIV_CHANNELS) BBRX_TOP=$(DERIV_TOP)

# The fixed RTL must pass every case, at one channel and at two
backoff_1ch backoff_2ch: backoff_%:
	$(call backoff_sources,$*)
	@echo "Running the back-off cases on the fixed RTL, $*"
	$(BENCH_SIM) $(call backoff_files,$*) +test=backoff_write > $(BACKOFF_BUILD)/$*/backoff_write.log 2>&1 \
		|| { grep -E "back-off case|MISMATCH|BENCH FAIL" $(BACKOFF_BUILD)/$*/backoff_write.log | tail -5; exit 1; }
	@grep -E "back-off case [0-9]+: channel [0-9]+ back-off" $(BACKOFF_BUILD)/$*/backoff_write.log
	@tail -1 $(BACKOFF_BUILD)/$*/backoff_write.log | grep "^BENCH PASS"

# Release 1.4's RTL loads the pointer with the back-off of the live strobe, so the case that loads the new back-off
# in cycle s + 0 must end the run on a mismatch with the model
backoff_before_fails:
	$(call backoff_sources,before)
	@echo "Checking that release 1.4's RTL fails the back-off cases"
	@if $(BENCH_SIM) $(call backoff_files,before) +test=backoff_write > $(BACKOFF_BUILD)/before/backoff_write.log 2>&1; then \
		echo "the back-off cases passed on release 1.4's RTL"; exit 1; fi
	@grep -E "back-off case [0-9]+: channel [0-9]+ back-off|MISMATCH" $(BACKOFF_BUILD)/before/backoff_write.log
	@grep -q "back-off case 1: channel 0 back-off .* loaded in cycle s+0," $(BACKOFF_BUILD)/before/backoff_write.log \
		&& grep -q "BENCH FAIL .* differs from the model" $(BACKOFF_BUILD)/before/backoff_write.log \
		&& ! grep -q "back-off case 2: channel" $(BACKOFF_BUILD)/before/backoff_write.log \
		|| { tail -5 $(BACKOFF_BUILD)/before/backoff_write.log; exit 1; }
	@echo "the back-off cases failed on release 1.4's RTL at the load in cycle s+0 as expected"
