# TOP LEVEL LAYOUT
TOP_BUILD ?= build/llobregat_rgm
TOP_FLOW = flow/llobregat_rgm
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
TOP_SDC ?= constraints/llobregat_rgm.func.sdc
CARRIER_VIEW_DIR ?= build/rgm_carrier/views
CARRIER_LEF ?= $(CARRIER_VIEW_DIR)/rgm_carrier.lef
CARRIER_GDS ?= build/rgm_carrier/final.gds
CARRIER_LIB_SLOW ?= $(TOP_BUILD)/views/rgm_carrier_slow.lib
CARRIER_LIB_FAST ?= $(TOP_BUILD)/views/rgm_carrier_fast.lib
TOP_IMAGE = doc/images/llobregat_rgm_placed.png
TOP_ROUTED_IMAGE = doc/images/llobregat_rgm_routed.png

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	CARRIER_LEF=$(CARRIER_LEF) CARRIER_LIB_SLOW=$(CARRIER_LIB_SLOW) \
	CARRIER_LIB_FAST=$(CARRIER_LIB_FAST) THREADS=$(THREADS)
TOP_COMMON = $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/open.tcl $(TOP_SDC) $(CARRIER_LIB_SLOW)
TOP_CLOCKED = $(TOP_COMMON) $(CARRIER_LIB_FAST)

# PARTITION VIEWS
# A view written from the partition before its own tree gives the clock pin the load of the whole
# unbuffered clock net (4.9 pF), and the top's tree then grows a 2.5 ns delay chain to drive it.
# The top reads copies whose clock pin load is held to 50 fF, which leaves a view with the
# partition's tree (12 fF) as it is.
CARRIER_CLOCK_PIN_LIMIT = 50.0

$(TOP_BUILD)/views/rgm_carrier_%.lib: $(CARRIER_VIEW_DIR)/rgm_carrier_%.lib $(TOP_FLOW)/carrier_views.tcl
	@tclsh $(TOP_FLOW)/carrier_views.tcl $< $@ $(CARRIER_CLOCK_PIN_LIMIT)

# STAGES
# A stage runs again when the content of one of its inputs changes, not its time stamp: the
# .inputs file holds their checksums and is rewritten only when these differ. The checksums go to
# a file of the shell's own first, since several makes may check one stage at once.
define top_stage
$(TOP_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@temporary=$$@.$$$$$$$$; { echo '$$(run_layout)'; md5sum $(2); } > $$$$temporary; \
		if cmp -s $$$$temporary $$@; then rm $$$$temporary; else mv $$$$temporary $$@; fi

$(TOP_BUILD)/$(1).odb: THREADS = 4
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).inputs
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: $(1)"
	@$(TOP_ENV) $$(run_layout) $(TOP_FLOW)/$(3).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || \
		{ tail -n 30 $(TOP_BUILD)/logs/$(1).log; exit 1; }

$(TOP_BUILD)/$(1).def: $(TOP_BUILD)/$(1).odb ;
endef

$(eval $(call top_stage,2_floorplan,$(TOP_NETLIST) $(CARRIER_LEF) $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl,floorplan))
$(eval $(call top_stage,3_pdn,$(TOP_BUILD)/2_floorplan.odb $(TOP_COMMON) $(TOP_FLOW)/pdn.tcl,pdn))
$(eval $(call top_stage,4_scan,$(TOP_BUILD)/3_pdn.odb $(TOP_COMMON) $(TOP_FLOW)/scan.tcl,scan))
$(eval $(call top_stage,5_1_gplace,$(TOP_BUILD)/4_scan.odb $(TOP_COMMON) $(TOP_FLOW)/place.tcl,place))
$(eval $(call top_stage,5_2_dplace,$(TOP_BUILD)/5_1_gplace.odb $(TOP_COMMON) $(TOP_FLOW)/dplace.tcl,dplace))
$(TOP_BUILD)/5_2_dplace.v: $(TOP_BUILD)/5_2_dplace.odb ;
$(eval $(call top_stage,6_cts,$(TOP_BUILD)/5_2_dplace.odb $(TOP_CLOCKED) $(TOP_FLOW)/cts.tcl,cts))
$(eval $(call top_stage,7_grt,$(TOP_BUILD)/6_cts.odb $(TOP_CLOCKED) $(TOP_FLOW)/grt.tcl,grt))
$(eval $(call top_stage,8_drt,$(TOP_BUILD)/7_grt.odb $(TOP_CLOCKED) $(TOP_FLOW)/drt.tcl,drt))
$(eval $(call top_stage,9_fill,$(TOP_BUILD)/8_drt.odb $(TOP_CLOCKED) $(TOP_FLOW)/fill.tcl,fill))
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/9_fill.odb ;

# GDS
# The partition's GDS is merged where it exists. Until then the partition stays an empty cell, which
# the merge reports, and any other cell without a layout fails it, except the SRAMs, whose layouts
# in the kit are empty. The partition's GDS is no prerequisite, so that the top's GDS never starts
# the partition's own flow.
TOP_GDS_EMPTY = fakeram_256x128 fakeregfile_128x64
TOP_GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A merge into another GDS sets TOP_GDS and TOP_GDS_CARRIER_LEF, not CARRIER_LEF, which the stages
# hash.
TOP_GDS ?= $(TOP_BUILD)/final.gds
TOP_GDS_CARRIER_LEF ?= $(CARRIER_LEF)
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_GDS_CARRIER_LEF)

$(TOP_GDS): $(TOP_BUILD)/final.def $(TOP_FLOW)/gds.py
	@echo "top: final.gds"
	@klayout -zz -rd def=$< -rd out=$@.partial -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd "lefs=$(TOP_LEFS)" -rd "gds=$(TOP_GDS_CELLS) $(CARRIER_GDS)" \
		-rd "allow_empty=$(TOP_GDS_EMPTY) $(if $(wildcard $(CARRIER_GDS)),,rgm_carrier)" \
		-r $(TOP_FLOW)/gds.py > $(@D)/logs/final_gds.log 2>&1 || \
		{ cat $(@D)/logs/final_gds.log; rm -f $@.partial; exit 1; }
	@cat $(@D)/logs/final_gds.log
	@mv $@.partial $@

# SIGN-OFF POWER SOURCES
# Sign-off feeds the top at its bumps, from a committed copy of the feed points that the grid stage
# writes, because its configuration is read before any layout exists. check-top-sources fails on
# a stale copy, and top-sources renews it.
TOP_SOURCES = signoff/llobregat_rgm.sources.toml

top-sources: $(TOP_BUILD)/3_pdn.odb
	cp $(TOP_BUILD)/3_pdn.sources.toml $(TOP_SOURCES)

check-top-sources: $(TOP_BUILD)/3_pdn.odb
	@cmp -s $(TOP_BUILD)/3_pdn.sources.toml $(TOP_SOURCES) || \
		{ echo "$(TOP_SOURCES) differs from the grid stage's feed points: run make top-sources"; exit 1; }
	@echo "$(TOP_SOURCES) matches the grid stage's feed points"

.PHONY: top-floorplan top-pdn top-scan top-gplace top-dplace top-place top-cts top-grt top-drt \
	top-fill top-route top-gds top-check top-image top-routed-image top-sources check-top-sources FORCE
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-gplace: $(TOP_BUILD)/5_1_gplace.odb
top-dplace top-place: $(TOP_BUILD)/5_2_dplace.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-grt: $(TOP_BUILD)/7_grt.odb
top-drt: $(TOP_BUILD)/8_drt.odb
top-fill top-route: $(TOP_BUILD)/9_fill.odb
top-gds: $(TOP_GDS)

# CHECKS AND PICTURE
top-check: $(TOP_BUILD)/5_2_dplace.def
	CHECK_DEF=$< $(TOP_ENV) openroad -no_init -exit scripts/check_top_floorplan

top-image: $(TOP_BUILD)/5_2_dplace.def
	mkdir -p $(dir $(TOP_IMAGE))
	IMAGE_DEF=$< IMAGE_PNG=$(TOP_IMAGE) $(TOP_ENV) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit $(TOP_FLOW)/image.tcl

# The routed top with its signal wires, the picture of the README.
top-routed-image: $(TOP_BUILD)/final.def
	mkdir -p $(dir $(TOP_ROUTED_IMAGE))
	IMAGE_DEF=$< IMAGE_PNG=$(TOP_BUILD)/routed.png IMAGE_ROUTING=1 $(TOP_ENV) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit $(TOP_FLOW)/image.tcl
	$(IMAGEMAGICK) $(TOP_BUILD)/routed.png -colors 32 $(TOP_ROUTED_IMAGE)

FORCE:
