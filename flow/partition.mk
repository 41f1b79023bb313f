# PARTITION LAYOUT
# rgm_carrier from its synthesized netlist to a detailed placement, and the views the top reads.
# Each stage saves its database and DEF, and is redone only when the content of its inputs
# changes (the content_stamp of the Makefile).
CARRIER = build/rgm_carrier
CARRIER_FLOW = flow/rgm_carrier
CARRIER_LOGS = $(CARRIER)/logs
CARRIER_COMMON = $(CARRIER_FLOW)/settings.tcl $(CARRIER_FLOW)/open.tcl
CARRIER_SDC = constraints/rgm_carrier.func.sdc /opt/signoff/sdc.tcl
SCAN_SCRIPT = flow/common/scan.tcl
CARRIER_SETTINGS = "layout=$(LAYOUT_VERSION)" "platform=$(FLOW_HOME)/platforms/asap7"
CARRIER_VIEW_SOURCE ?= final
CARRIER_CORNERS = slow typical fast
CARRIER_VIEWS = $(foreach corner,$(CARRIER_CORNERS),$(CARRIER)/views/rgm_carrier_$(corner).lib) \
	$(CARRIER)/views/rgm_carrier.lef
CARRIER_IMAGE = doc/images/rgm_carrier_placed.png
CARRIER_ROUTED_IMAGE = doc/images/rgm_carrier_routed.png
OPENROAD ?= openroad
IMAGEMAGICK ?= magick

CARRIER_MEASURE = $(CARRIER_FLOW)/measure.tcl
CARRIER_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CARRIER_CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout

.PHONY: carrier-floorplan carrier-place carrier-cts carrier-route carrier-final carrier-gds \
	carrier-views carrier-check carrier-ir carrier-image carrier-routed-image \
	carrier-crossings

# $(1) stage, $(2) script
define carrier_stage
	@mkdir -p $(CARRIER_LOGS)
	@echo "$(1) of rgm_carrier"
	@start=$$(date +%s); $(run_layout) $(CARRIER_FLOW)/$(2).tcl > $(CARRIER_LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(CARRIER_LOGS)/$(1).log; exit 1; }; \
		echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(CARRIER_LOGS)/$(1).log
endef

# 2 FLOORPLAN
$(CARRIER)/2_floorplan.stamp: $(CARRIER)/1_synth.v FORCE
	$(call content_stamp,$< $(CARRIER_SDC) $(CARRIER_COMMON) $(CARRIER_FLOW)/floorplan.tcl,$(CARRIER_SETTINGS))

$(CARRIER)/2_floorplan.odb $(CARRIER)/2_floorplan.def &: $(CARRIER)/2_floorplan.stamp
	$(call carrier_stage,2_floorplan,floorplan)

# 3 POWER GRID
$(CARRIER)/3_pdn.stamp: $(CARRIER)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(CARRIER_COMMON) $(CARRIER_FLOW)/pdn.tcl,$(CARRIER_SETTINGS))

$(CARRIER)/3_pdn.odb $(CARRIER)/3_pdn.def &: $(CARRIER)/3_pdn.stamp
	$(call carrier_stage,3_pdn,pdn)

# 4 SCAN SWAP
$(CARRIER)/4_scan.stamp: $(CARRIER)/3_pdn.odb FORCE
	$(call content_stamp,$< $(CARRIER_COMMON) $(CARRIER_FLOW)/scan_swap.tcl $(SCAN_SCRIPT),$(CARRIER_SETTINGS))

$(CARRIER)/4_scan.odb $(CARRIER)/4_scan.def &: $(CARRIER)/4_scan.stamp
	$(call carrier_stage,4_scan,scan_swap)

# 5 PLACEMENT
$(CARRIER)/5_1_gplace.stamp: $(CARRIER)/4_scan.odb FORCE
	$(call content_stamp,$< $(CARRIER_SDC) $(CARRIER_COMMON) $(CARRIER_FLOW)/place.tcl $(CARRIER_FLOW)/regions.tcl $(SCAN_SCRIPT),$(CARRIER_SETTINGS))

$(CARRIER)/5_1_gplace.odb $(CARRIER)/5_1_gplace.def &: $(CARRIER)/5_1_gplace.stamp
	$(call carrier_stage,5_1_gplace,place)

$(CARRIER)/5_2_dplace.stamp: $(CARRIER)/5_1_gplace.odb FORCE
	$(call content_stamp,$< $(CARRIER_SDC) $(CARRIER_COMMON) $(CARRIER_FLOW)/dplace.tcl,$(CARRIER_SETTINGS))

$(CARRIER)/5_2_dplace.odb $(CARRIER)/5_2_dplace.def $(CARRIER)/5_2_dplace.v &: $(CARRIER)/5_2_dplace.stamp
	$(call carrier_stage,5_2_dplace,dplace)
	@cat $(CARRIER)/reports/5_2_dplace.txt

# 6 CLOCK TREE
$(CARRIER)/6_cts.stamp: $(CARRIER)/5_2_dplace.odb FORCE
	$(call content_stamp,$< $(CARRIER_SDC) $(CARRIER_COMMON) $(CARRIER_MEASURE) $(CARRIER_FLOW)/cts.tcl,$(CARRIER_SETTINGS))

$(CARRIER)/6_cts.odb $(CARRIER)/6_cts.def &: $(CARRIER)/6_cts.stamp
	$(call carrier_stage,6_cts,cts)
	@grep -E '^(slow|fast|port)' $(CARRIER)/reports/6_cts.txt

# 7 GLOBAL ROUTE
$(CARRIER)/7_grt.stamp: $(CARRIER)/6_cts.odb FORCE
	$(call content_stamp,$< $(CARRIER_SDC) $(CARRIER_COMMON) $(CARRIER_MEASURE) $(CARRIER_FLOW)/grt.tcl,$(CARRIER_SETTINGS))

$(CARRIER)/7_grt.odb $(CARRIER)/7_grt.def &: $(CARRIER)/7_grt.stamp
	$(call carrier_stage,7_grt,grt)
	@grep -E '^(slow|fast|port)' $(CARRIER)/reports/7_grt.txt

# 8 DETAILED ROUTE
$(CARRIER)/8_drt.stamp: $(CARRIER)/7_grt.odb FORCE
	$(call content_stamp,$< $(CARRIER_SDC) $(CARRIER_COMMON) $(CARRIER_MEASURE) $(CARRIER_FLOW)/drt.tcl \
		$(LAYOUT_STEPS),$(CARRIER_SETTINGS))

$(CARRIER)/8_drt.odb $(CARRIER)/8_drt.def &: $(CARRIER)/8_drt.stamp
	$(call carrier_stage,8_drt,drt)
	@grep -E '^(slow|fast|port)' $(CARRIER)/reports/8_drt.txt

# 8.2 ROUTE ECO
# The nets at the violations that the detailed route leaves are routed again.
$(CARRIER)/8_2_drt_eco.stamp: $(CARRIER)/8_drt.odb FORCE
	$(call content_stamp,$< $(CARRIER)/reports/8_drt_drc.rpt $(CARRIER_SDC) $(CARRIER_COMMON) \
		$(CARRIER_MEASURE) $(CARRIER_FLOW)/drt_eco.tcl,$(CARRIER_SETTINGS))

$(CARRIER)/8_2_drt_eco.odb $(CARRIER)/8_2_drt_eco.def &: $(CARRIER)/8_2_drt_eco.stamp
	$(call carrier_stage,8_2_drt_eco,drt_eco)
	@grep -E '^(slow|fast|port)' $(CARRIER)/reports/8_2_drt_eco.txt

# 9 FILL AND FINAL DATABASE
$(CARRIER)/9_fill.stamp: $(CARRIER)/8_2_drt_eco.odb FORCE
	$(call content_stamp,$< $(CARRIER_COMMON) $(CARRIER_FLOW)/finish.tcl,$(CARRIER_SETTINGS))

$(CARRIER)/9_fill.odb $(CARRIER)/9_fill.def $(CARRIER)/final.odb $(CARRIER)/final.def \
		$(CARRIER)/final.v &: $(CARRIER)/9_fill.stamp
	$(call carrier_stage,9_fill,finish)

# GDS
# The cells' layouts merged into the routed DEF. The macros have no layout and stay empty.
# KLayout reads the LEF paths of its technology file relative to the DEF's folder.
$(CARRIER)/klayout.lyt:
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
		--lef-files $(CARRIER_LEFS) --reference-dir $(CARRIER)

$(CARRIER)/final.gds: $(CARRIER)/final.def $(CARRIER)/klayout.lyt
	@mkdir -p $(CARRIER_LOGS)
	@echo "GDS of rgm_carrier"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=rgm_carrier -rd in_def=$< \
		-rd in_files="$(CARRIER_CELL_GDS)" -rd seal_file="" -rd out_file=$(CARRIER)/final.partial.gds \
		-rd tech_file=$(CARRIER)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(CARRIER_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(CARRIER_LOGS)/gds.log; rm -f $(CARRIER)/final.partial.gds; exit 1; }
	@! grep -q 'ERROR' $(CARRIER_LOGS)/gds.log || { grep ERROR $(CARRIER_LOGS)/gds.log; exit 1; }
	@mv $(CARRIER)/final.partial.gds $@
	@ls -l $@

# VIEWS
# One session for each corner.
$(CARRIER)/views.stamp: $(CARRIER)/$(CARRIER_VIEW_SOURCE).odb FORCE
	$(call content_stamp,$< $(CARRIER_SDC) $(CARRIER_COMMON) $(CARRIER_FLOW)/views.tcl,$(CARRIER_SETTINGS))

$(CARRIER_VIEWS) &: $(CARRIER)/views.stamp
	@mkdir -p $(CARRIER_LOGS)
	@for corner in $(CARRIER_CORNERS); do \
		echo "views of rgm_carrier at the $$corner corner, from $(CARRIER_VIEW_SOURCE)"; \
		VIEW_CORNER=$$corner VIEW_SOURCE=$(CARRIER_VIEW_SOURCE) $(run_layout) \
			$(CARRIER_FLOW)/views.tcl > $(CARRIER_LOGS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(CARRIER_LOGS)/views_$$corner.log; exit 1; }; \
	done

# CHECK AND PICTURE
# The check holds the placed design and the settings to the floorplan and scan targets.
$(CARRIER)/reports/check_floorplan.txt: $(CARRIER)/4_scan.def $(CARRIER)/5_2_dplace.def \
		$(CARRIER)/views/rgm_carrier.lef scripts/check_floorplan.tcl $(CARRIER_COMMON)
	@mkdir -p $(CARRIER_LOGS)
	@START_DEF=$(CARRIER)/4_scan.def PLACED_DEF=$(CARRIER)/5_2_dplace.def \
		ABSTRACT=$(CARRIER)/views/rgm_carrier.lef REPORT=$@ \
		$(run_layout) scripts/check_floorplan.tcl > $(CARRIER_LOGS)/check_floorplan.log 2>&1 \
		|| { tail -30 $(CARRIER_LOGS)/check_floorplan.log; rm -f $@; exit 1; }
	@cat $@

# Static drop estimate of the placed database, against the partition's 1% share.
$(CARRIER)/reports/ir.txt: $(CARRIER)/5_2_dplace.odb $(CARRIER_FLOW)/ir.tcl $(CARRIER_COMMON)
	@mkdir -p $(CARRIER_LOGS)
	@$(run_layout) $(CARRIER_FLOW)/ir.tcl > $(CARRIER_LOGS)/ir.log 2>&1 \
		|| { tail -20 $(CARRIER_LOGS)/ir.log; rm -f $@; exit 1; }
	@cat $@

# M6 crossings over each bank column on the global routes, by driving and receiving unit.
$(CARRIER)/reports/column_crossings.txt: $(CARRIER)/7_grt.odb scripts/column_crossings.tcl $(CARRIER_COMMON)
	@mkdir -p $(CARRIER_LOGS)
	@CROSSINGS_DB=$< CROSSINGS_REPORT=$@ $(run_layout) scripts/column_crossings.tcl \
		> $(CARRIER_LOGS)/column_crossings.log 2>&1 \
		|| { tail -20 $(CARRIER_LOGS)/column_crossings.log; rm -f $@; exit 1; }
	@cat $@

carrier-floorplan: $(CARRIER)/2_floorplan.odb
carrier-place: $(CARRIER)/5_2_dplace.odb
carrier-cts: $(CARRIER)/6_cts.odb
carrier-route: $(CARRIER)/8_2_drt_eco.odb
carrier-final: $(CARRIER)/final.def $(CARRIER)/final.v
carrier-gds: $(CARRIER)/final.gds
carrier-views: $(CARRIER_VIEWS)
carrier-check: $(CARRIER)/reports/check_floorplan.txt
carrier-ir: $(CARRIER)/reports/ir.txt
carrier-crossings: $(CARRIER)/reports/column_crossings.txt

# Drawn at 0.24 um a pixel, the coarsest at which the cells still show, then cut to 32 colours to
# keep the file small.
carrier-image: $(CARRIER)/5_2_dplace.def
	@mkdir -p $(dir $(CARRIER_IMAGE)) $(CARRIER_LOGS)
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(CARRIER)/placed.png \
		$(OPENROAD) -no_init -no_splash -exit $(CARRIER_FLOW)/image.tcl \
		> $(CARRIER_LOGS)/image.log 2>&1 || { tail -20 $(CARRIER_LOGS)/image.log; exit 1; }
	@$(IMAGEMAGICK) $(CARRIER)/placed.png -colors 32 $(CARRIER_IMAGE)
	@ls -l $(CARRIER_IMAGE)

# The routed partition at the same scale, its wires over the cells.
carrier-routed-image: $(CARRIER)/final.def
	@mkdir -p $(dir $(CARRIER_ROUTED_IMAGE)) $(CARRIER_LOGS)
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(CARRIER)/routed.png \
		$(OPENROAD) -no_init -no_splash -exit $(CARRIER_FLOW)/image.tcl \
		> $(CARRIER_LOGS)/routed_image.log 2>&1 || { tail -20 $(CARRIER_LOGS)/routed_image.log; exit 1; }
	@$(IMAGEMAGICK) $(CARRIER)/routed.png -colors 32 $(CARRIER_ROUTED_IMAGE)
	@ls -l $(CARRIER_ROUTED_IMAGE)
