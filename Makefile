NAME ?= rgm_carrier
THREADS ?= 4
LANES ?=
PYTHON ?= python3

LEVELS = rgm_carrier llobregat_rgm

include tools/tools.mk
include flow/$(NAME).mk
include flow/top.mk
include flow/checks.mk
include flow/flat.mk
include flow/partition.mk
include flow/handoff.mk
include flow/formal.mk

# A LANES trial builds beside the real level, never over it.
BUILD = build/$(NAME)$(if $(LANES),.lanes$(LANES))
LOGS = $(BUILD)/logs

.DELETE_ON_ERROR:
.PHONY: all synth equiv signoff-design ci FORCE $(foreach level,$(LEVELS),synth-$(level) equiv-$(level))

all: $(foreach level,$(LEVELS),synth-$(level))

# LEVELS
$(foreach level,$(LEVELS),synth-$(level)): synth-%:
	@$(MAKE) --no-print-directory NAME=$* synth

$(foreach level,$(LEVELS),equiv-$(level)): equiv-%:
	@$(MAKE) --no-print-directory NAME=$* equiv

# PLATFORM
# LVT comes first. It sets the units (ps, fF) and gives every flop, latch and clock gate, since
# the sequential cells are read in LVT alone. The SRAMs have a typical view only, in ns and pF,
# and come last.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS = LVT RVT SLVT
cell_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
	$(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
		$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
		$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
		$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SRAM_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x128.lib
LIBS_SLOW = $(call cell_libs,SS) $(SRAM_LIBS)
LIBS_FAST = $(call cell_libs,FF) $(SRAM_LIBS)

# The platform's exclusions, and the two flops that have no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
EFFORT = high
SLVT_MAX_PCT = 32

# DESIGN
DESIGN_JSON ?= designs/$(NAME).json
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FUNC = constraints/$(NAME).func.sdc

# CONTENT STAMPS
# A stage is redone only when the content of its inputs or its settings changes. The stamp is
# written again only when its hashes differ, so its date follows the content, not the checkout.
# The new hashes go to a file of the shell's own, since several makes may check one stamp at once.
FORCE:

define content_stamp
	@mkdir -p $(@D)
	@temporary=$@.$$$$; { printf '%s\n' $(2); sha256sum $(1); } > $$temporary; \
		if cmp -s $$temporary $@; then rm $$temporary; else mv $$temporary $@; fi
endef

# 1 SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) $(DESIGN_JSON) flow/$(NAME).mk tools/synth.tcl
SYNTH_SETTINGS = top=$(TOP) lanes=$(LANES) blackbox=$(BLACKBOXES) effort=$(EFFORT) \
	"dont_use=$(DONT_USE)" \
	"libs=$(LIBS_SLOW)" "tool=$(SYNTHESIS_VERSION)"

$(BUILD)/1_synth.stamp: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@mkdir -p $(LOGS)
	@echo "synthesis of $(NAME)$(if $(LANES), with LANES=$(LANES)) into $(BUILD)"
	@TOP=$(TOP) OUT_DIR=$(BUILD) THREADS=$(THREADS) LANES=$(LANES) BLACKBOX="$(BLACKBOXES)" \
		EFFORT=$(EFFORT) LIBERTY="$(LIBS_SLOW)" DONT_USE="$(DONT_USE)" RTL_FILES="$(RTL_FILES)" SDC=$(SDC_FUNC) \
		$(synthesize) > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	@$(check_synthesis_log) $(LOGS)/1_synth.log || { rm $@; exit 1; }

$(BUILD)/1_synth.cells: $(BUILD)/1_synth.v scripts/cell_count.py
	@$(PYTHON) scripts/cell_count.py $< > $@ || { cat $@; exit 1; }

synth: $(BUILD)/1_synth.v $(BUILD)/1_synth.cells
	@cat $(BUILD)/1_synth.cells
	@$(PYTHON) scripts/cell_count.py $(BUILD)/1_synth.v --max-slvt-pct $(SLVT_MAX_PCT) > /dev/null \
		|| { echo "SLVT share of $(NAME) is over $(SLVT_MAX_PCT)%"; exit 1; }

# 2 TO 8 LAYOUT
# The stages from the floorplan to the final views stand in flow/partition.mk and flow/top.mk,
# with outputs 2_floorplan, 3_pdn, 4_scan, 5_1_gplace and 5_2_dplace onwards under build/NAME/.

# EQUIVALENCE
# The synthesized netlist against the RTL. A later stage passes its own netlist as NETLIST, and
# after scan stitching REMOVE_PORTS=scan_out, since the chains are compared in neither design.
NETLIST ?= $(BUILD)/1_synth.v
REMOVE_PORTS ?=
EQUIV_DIR = $(BUILD)/equiv

# Repair in the layout may move a flop to another threshold, so the check reads every flavour's
# sequential cells.
EQUIV_LIBS = $(LIBS_SLOW) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

$(EQUIV_DIR)/verdict: $(NETLIST) $(BUILD)/1_synth.v
	@mkdir -p $(LOGS)
	@echo "equivalence of $(NETLIST) with the RTL of $(NAME)"
	@TOP=$(TOP) WORK_DIR=$(EQUIV_DIR) NETLIST=$(NETLIST) STAGES=$(BUILD)/synth_stages \
		THREADS=$(THREADS) LANES=$(LANES) BLACKBOX="$(BLACKBOXES)" LIBERTY="$(EQUIV_LIBS)" \
		RTL_FILES="$(RTL_FILES)" CLOCKS="$(CLOCKS)" REMOVE_PORTS="$(REMOVE_PORTS)" \
		$(check_equivalence) > $(LOGS)/equiv.log 2>&1 || { tail -30 $(LOGS)/equiv.log; exit 1; }
	@tail -1 $@

equiv: $(EQUIV_DIR)/verdict

# SIGN-OFF
signoff-design:
	signoff run signoff/$(NAME).toml --only lock,design --out build/signoff/$(NAME).design

# WHOLE SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own
# checks. Its failures are the next work. SIGNOFF_FLAGS go to both whole runs: a release is make
# signoff SIGNOFF_FLAGS=--release. A release compares its
# figures with runs/signoff.csv and cannot rewrite it, so the record is renewed by a whole run of
# its own with --record.
.PHONY: signoff
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff.sh

# CI
ci:
	scripts/ci.sh

# PRINTING VARIABLES
print-%:
	@echo $($*)
