# FLAT TIMING
# Both levels as one netlist, each on its own extracted parasitics, in every mode at both corners.
# The folders are sign-off outputs, of a whole run or of one limited to parasitics and slack.
FLAT_TOP_DIR ?= build/signoff/llobregat_rgm.flat
FLAT_PARTITION_DIR ?= build/signoff/rgm_carrier
FLAT_DIR = $(CHECK_DIR)/flat
FLAT_SDC_DIR ?= constraints
FLAT_MODES = func shift
FLAT_CORNERS = slow fast

# The layout's repair moves some flops to other thresholds, so every flavour's sequential cells
# are read, behind the Makefile's list.
flat_libs = $(call cell_libs,$(1)) $(SRAM_LIBS) \
	$(foreach vt,RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
FLAT_LIBS_slow = $(call flat_libs,SS)
FLAT_LIBS_fast = $(call flat_libs,FF)

# A run passes only with a clean exit and a summary that ends in "met".
define flat_run
	@rm -f $(FLAT_DIR)/$(1)_$(2).*
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PARTITION_DIR=$(FLAT_PARTITION_DIR) \
		FLAT_SDC_DIR=$(FLAT_SDC_DIR) FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_SUMMARY=$(FLAT_DIR)/$(1)_$(2).txt \
		$(run_layout) flow/flat/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
		|| echo $(1)_$(2) >> $(FLAT_DIR)/failed
	@if [ -s $(FLAT_DIR)/$(1)_$(2).txt ]; then cat $(FLAT_DIR)/$(1)_$(2).txt; \
		else echo "$(1) $(2): no summary, see $(FLAT_DIR)/$(1)_$(2).log"; tail -1 $(FLAT_DIR)/$(1)_$(2).log; fi
	@grep -qs ', met$$' $(FLAT_DIR)/$(1)_$(2).txt || echo $(1)_$(2) >> $(FLAT_DIR)/failed

endef

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/failed
	@echo "flat timing of $(FLAT_TOP_DIR) with $(FLAT_PARTITION_DIR)"
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner))))
	@if [ -f $(FLAT_DIR)/failed ]; then echo "flat timing fails: $$(sort -u $(FLAT_DIR)/failed | tr '\n' ' ')"; exit 1; fi
