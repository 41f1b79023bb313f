# HAND-OFF VIEWS
# What chip integration receives of each level, from its final routed database, in
# build/LEVEL/handoff/. The partition's LEF and Liberty are its own views, copied.
HANDOFF_FLOW = flow/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_LEVELS = rgm_carrier llobregat_rgm
HANDOFF_SCRIPTS = $(HANDOFF_FLOW)/open.tcl

# Each level's folder below the root holds its final database, DEF, netlist and GDS, and the
# partition's also its views. The sessions read the root from the environment.
HANDOFF_ROOT ?= build
HANDOFF_CARRIER_BUILD = $(HANDOFF_ROOT)/rgm_carrier
HANDOFF_TOP_BUILD = $(HANDOFF_ROOT)/llobregat_rgm
export HANDOFF_ROOT

# $(1) level
handoff_dir = $(HANDOFF_ROOT)/$(1)/handoff
handoff_views = $(addprefix $(call handoff_dir,$(1))/$(1),.gds .lef .v .pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)))

# $(1) level, $(2) script, $(3) log name, $(4) more settings
define handoff_session
	@mkdir -p $(call handoff_dir,$(1))/logs
	@echo "hand-off of $(1): $(3)"
	@HANDOFF_LEVEL=$(1) $(4) $(run_layout) $(HANDOFF_FLOW)/$(2).tcl \
		> $(call handoff_dir,$(1))/logs/$(3).log 2>&1 \
		|| { tail -20 $(call handoff_dir,$(1))/logs/$(3).log; exit 1; }
endef

# PARASITICS AND CONSTRAINTS
# $(1) level, $(2) corner, $(3) the level's libraries at that corner
define handoff_timing
$(call handoff_dir,$(1))/$(1)_$(2).spef $(call handoff_dir,$(1))/$(1).func.$(2).sdc &: $(HANDOFF_ROOT)/$(1)/final.odb \
		constraints/$(1).func.sdc $(HANDOFF_FLOW)/timing.tcl $(HANDOFF_SCRIPTS) $(LAYOUT_STEPS) $(3)
	$$(call handoff_session,$(1),timing,func_$(2),HANDOFF_CORNER=$(2) HANDOFF_MODE=func)

$(call handoff_dir,$(1))/$(1).shift.$(2).sdc: $(call handoff_dir,$(1))/$(1)_$(2).spef \
		constraints/$(1).shift.sdc $(HANDOFF_FLOW)/timing.tcl $(HANDOFF_SCRIPTS) $(3)
	$$(call handoff_session,$(1),timing,shift_$(2),HANDOFF_CORNER=$(2) HANDOFF_MODE=shift)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,rgm_carrier,$(corner),)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,llobregat_rgm,$(corner),\
	$(HANDOFF_CARRIER_BUILD)/views/rgm_carrier_$(corner).lib)))

# PARTITION
HANDOFF_CARRIER = $(call handoff_dir,rgm_carrier)

$(HANDOFF_CARRIER)/rgm_carrier.gds: $(HANDOFF_CARRIER_BUILD)/final.gds
$(HANDOFF_CARRIER)/rgm_carrier.v: $(HANDOFF_CARRIER_BUILD)/final.v
$(HANDOFF_CARRIER)/rgm_carrier.lef: $(HANDOFF_CARRIER_BUILD)/views/rgm_carrier.lef
$(HANDOFF_CARRIER)/rgm_carrier.pg.v: $(HANDOFF_CARRIER)/parts/rgm_carrier.pg.v
$(addprefix $(HANDOFF_CARRIER)/rgm_carrier,.gds .v .lef .pg.v):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CARRIER)/rgm_carrier_%.lib: $(HANDOFF_CARRIER_BUILD)/views/rgm_carrier_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CARRIER)/parts/rgm_carrier.pg.v: $(HANDOFF_CARRIER_BUILD)/final.odb $(HANDOFF_FLOW)/physical.tcl \
		$(HANDOFF_SCRIPTS)
	$(call handoff_session,rgm_carrier,physical,physical)

# TOP
# The netlists carry the partition as a module, appended to the top's own.
HANDOFF_TOP = $(call handoff_dir,llobregat_rgm)

$(HANDOFF_TOP)/llobregat_rgm.gds: $(HANDOFF_TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/parts/llobregat_rgm.pg.v $(HANDOFF_TOP)/llobregat_rgm.lef &: $(HANDOFF_TOP_BUILD)/final.odb \
		$(TOP_FLOW)/settings.tcl $(HANDOFF_FLOW)/physical.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_session,llobregat_rgm,physical,physical)

$(HANDOFF_TOP)/llobregat_rgm.v: $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_CARRIER_BUILD)/final.v
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_TOP)/llobregat_rgm.pg.v: $(HANDOFF_TOP)/parts/llobregat_rgm.pg.v $(HANDOFF_CARRIER)/parts/rgm_carrier.pg.v
	cat $^ > $@

# One corner a session, from the SPEF of that corner.
$(HANDOFF_TOP)/llobregat_rgm_%.lib: $(HANDOFF_TOP)/llobregat_rgm_%.spef \
		$(HANDOFF_CARRIER_BUILD)/views/rgm_carrier_%.lib constraints/llobregat_rgm.func.sdc \
		$(HANDOFF_FLOW)/model.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_session,llobregat_rgm,model,model_$*,HANDOFF_CORNER=$*)

.PHONY: views $(addprefix views-,$(HANDOFF_LEVELS))
$(foreach level,$(HANDOFF_LEVELS),$(eval views-$(level): $(call handoff_views,$(level))))
views: $(addprefix views-,$(HANDOFF_LEVELS))

# CHECKS
# Each view is held to the final database or netlist of its level. The SDC is read by the timer
# alone, as another team's flow reads it, and then timed again against the project's constraints.
HANDOFF_CHECK_DIR = $(CHECK_DIR)/handoff
HANDOFF_CHECK_LIBS = $(call flat_libs,SS)
STA ?= sta

# In the functional mode scan_en and scan_mode are held at 0, and every scan_out is gated low by
# scan_mode, so these ports carry no arcs in a model of that mode. APB write data bits 31 to 9
# are read by no register. The resets have no early check, since they are cut for hold.
HANDOFF_NO_ARCS = scan_en scan_mode scan_out* $(foreach bit,$(shell seq 9 31),apb_pwdata[$(bit)])
HANDOFF_LATE_ONLY = rst_n presetn

# The top's functional mode cuts setup at the partitions' scan_in pins. On the netlist with the
# partition as a module those pins are hierarchical, and no setup path may be timed through them.
HANDOFF_SDC_KNOWN =
handoff_cut = $(if $(filter llobregat_rgm.func.%,$(notdir $(1))),u_carrier*/scan_in*)

.PHONY: check-views check-views-read check-views-lef check-views-liberty check-views-sdc check-views-timing
check-views: check-views-read check-views-lef check-views-liberty check-views-sdc check-views-timing

# Every abstract and timing model reads in the open layout tool without a message.
HANDOFF_LEFS = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_dir,$(level))/$(level).lef)
HANDOFF_LIBS = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_dir,$(level))/$(level)_$(corner).lib))

check-views-read: $(HANDOFF_LEFS) $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@CHECK_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(HANDOFF_LEFS)" CHECK_LIBS="$(HANDOFF_LIBS)" \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_handoff_read.tcl > $(HANDOFF_CHECK_DIR)/read.log 2>&1 \
		|| { tail -5 $(HANDOFF_CHECK_DIR)/read.log; echo "FAIL: the views do not read"; exit 1; }
	@! grep -E '^\[(WARNING|ERROR)|^(Warning|Error)' $(HANDOFF_CHECK_DIR)/read.log || { echo "FAIL: messages above"; exit 1; }
	@tail -1 $(HANDOFF_CHECK_DIR)/read.log

check-views-lef: $(HANDOFF_LEFS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_ROOT)/$(level)/final.def)
	@for level in $(HANDOFF_LEVELS); do \
		$(PYTHON) scripts/check_lef_pins.py $(HANDOFF_ROOT)/$$level/handoff/$$level.lef $(HANDOFF_ROOT)/$$level/final.def || exit 1; \
	done

check-views-liberty: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
	@for level in $(HANDOFF_LEVELS); do \
		$(PYTHON) scripts/check_liberty_ports.py --netlist $(HANDOFF_ROOT)/$$level/handoff/$$level.v --top $$level \
			--no-arcs $(foreach port,$(HANDOFF_NO_ARCS),'$(port)') --late-only $(HANDOFF_LATE_ONLY) \
			-- $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$$level/handoff/$${level}_$(corner).lib) || exit 1; \
	done

# $(1) level, $(2) SDC
define handoff_sdc_check
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@CHECK_SDC=$(2) CHECK_LIBS="$(HANDOFF_CHECK_LIBS)" CHECK_NETLIST=$(call handoff_dir,$(1))/$(1).v CHECK_TOP=$(1) \
		CHECK_KNOWN="$(HANDOFF_SDC_KNOWN)" CHECK_CUT="$(call handoff_cut,$(2))" $(STA) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl \
		> $(HANDOFF_CHECK_DIR)/$(notdir $(2)).log 2>&1 \
		|| { grep -E '^FAIL|rror' $(HANDOFF_CHECK_DIR)/$(notdir $(2)).log; exit 1; }
	@tail -1 $(HANDOFF_CHECK_DIR)/$(notdir $(2)).log

endef

check-views-sdc: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call handoff_sdc_check,$(level),$(call handoff_dir,$(level))/$(level).$(mode).$(corner).sdc))))

check-views-timing: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_CHECK_DIR)/timing.$$level.$$mode.$$corner.log; \
		HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			$(run_layout) scripts/check_handoff_timing.tcl > $$log 2>&1 || { grep FAIL $$log | head; tail -1 $$log; exit 1; }; \
		tail -1 $$log; \
	done; done; done
