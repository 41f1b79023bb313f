# ECO FOR RELEASE 1.1
# The frozen sources of release 1.0 (rtl/ tb/ model/ tests/) stay as they are. make eco-source
# copies them into build/eco/src, applies eco/round_half_even.patch there and regenerates the
# cases with the patched model. The copy is made again when the content of the patch, of a
# frozen file or of this file changes, and the cases must then be what the generator writes.
# eco/rgm_carrier.json and eco/llobregat_rgm.json describe the designs of that copy.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/round_half_even.patch
ECO_FROZEN = $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' \
	! -name '*.pyc' | LC_ALL=C sort)
# What the simulation adds to a design's files: the macros' models and the clock gate's cell.
ECO_SIM_MODELS = rtl/macro_models/fakeram_256x128.sv rtl/macro_models/fakeregfile_128x64.sv \
	tests/models/ICGx1_ASAP7_75t_L.sv
ECO_DESIGN ?= eco/rgm_carrier.json
# Runs by name (test=ties test=stalls,seed=1), or all of the description's.
ECO_RUNS ?=
ECO_THREADS = 2
run_eco_bench = SIMULATE=$(run_simulation) THREADS=$(ECO_THREADS) PYTHON=$(PYTHON) \
	MODELS="$(ECO_SIM_MODELS)" eco/run_bench.sh

.PHONY: eco eco-source eco-model eco-bench eco-bench-top eco-ties-frozen

eco: eco-model eco-bench eco-ties-frozen

$(ECO_DIR)/src.stamp: FORCE
	$(call content_stamp,$(ECO_FROZEN) $(ECO_PATCH) flow/eco.mk,"patch=$(ECO_PATCH)")

$(ECO_SRC)/.applied: $(ECO_DIR)/src.stamp
	@echo "eco-source: $(ECO_SRC) from the frozen rtl tb model tests, with $(ECO_PATCH)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_FROZEN) $(ECO_SRC)/
	@patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $(ECO_PATCH)
	@cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py > /dev/null
	@printf 'cases regenerated with the patched model: '; cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --check
	@printf '%s\n' $(filter tests/cases/%.hex,$(ECO_FROZEN)) | while read -r case; do \
		cmp -s $$case $(ECO_SRC)/$$case || echo "  $$case changed"; done
	@touch $@

eco-source: $(ECO_SRC)/.applied

# The reference model's tests in the copy.
eco-model: eco-source
	@cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/ | tail -1

# The bench runs of a description, on the copy: make eco-bench ECO_RUNS=test=ties.
eco-bench: eco-source
	@$(run_eco_bench) $(ECO_DESIGN) $(ECO_SRC) $(ECO_DIR)/bench.$(basename $(notdir $(ECO_DESIGN))) $(ECO_RUNS)

eco-bench-top:
	@$(MAKE) --no-print-directory eco-bench ECO_DESIGN=eco/llobregat_rgm.json

# The ties tests on release 1.0: the frozen sources with the patched model tests and bench
# beside them. Both must fail, and this target passes only when they do.
ECO_FROZEN_COPY = $(ECO_DIR)/frozen

eco-ties-frozen: eco-source
	@rm -rf $(ECO_FROZEN_COPY)
	@mkdir -p $(ECO_FROZEN_COPY)
	@cp --parents $(ECO_FROZEN) $(ECO_FROZEN_COPY)/
	@cp $(ECO_SRC)/model/test_model.py $(ECO_FROZEN_COPY)/model/
	@cp $(ECO_SRC)/tb/llobregat_rgm_tb.sv $(ECO_FROZEN_COPY)/tb/
	@echo "release 1.0 model with the ties tests:"
	@cd $(ECO_FROZEN_COPY) && $(PYTHON) -m pytest -q -p no:cacheprovider model/ -k ties \
		> ../frozen.model.log 2>&1; status=$$?; grep '^FAILED' ../frozen.model.log | head -3; \
		tail -1 ../frozen.model.log; \
		if [ $$status -eq 0 ]; then echo "the ties tests pass on release 1.0's model"; exit 1; fi
	@echo "release 1.0 RTL with the ties run of the patched bench:"
	@if $(run_eco_bench) $(ECO_DESIGN) $(ECO_FROZEN_COPY) $(ECO_DIR)/bench.frozen test=ties; then \
		echo "the ties run passes on release 1.0's RTL"; exit 1; fi
	@echo "eco-ties-frozen: the ties tests fail on release 1.0, as they must"

# SYNTHESIS OF THE PATCHED PARTITION
# The patched copy synthesized as release 1.0 was, into its own folder. Only the cones of the
# registers that the patch changes are taken from this netlist into the routed database.
ECO_CARRIER = $(ECO_DIR)/rgm_carrier

.PHONY: eco-synth
eco-synth: eco-source
	@$(MAKE) --no-print-directory NAME=rgm_carrier BUILD=$(ECO_CARRIER) DESIGN_JSON=eco/rgm_carrier.json synth

# EQUIVALENCE OF THE PATCHED PARTITION
# A netlist of the ECO against the patched RTL: make eco-equiv (the synthesized netlist) or
# make eco-equiv ECO_NETLIST=final (the ECO's final netlist). The final netlist keeps release
# 1.0's scan chains, whose output neither design compares. Each netlist has its own folder, so
# that one's verdict is never taken for the other's.
ECO_NETLIST ?= synth
ECO_EQUIV_NETLIST_synth = $(ECO_CARRIER)/1_synth.v
ECO_EQUIV_NETLIST_final = $(ECO_CARRIER)/final.v
ECO_EQUIV_PORTS_final = scan_out

.PHONY: eco-equiv
eco-equiv: eco-synth
	@test -n "$(ECO_EQUIV_NETLIST_$(ECO_NETLIST))" \
		|| { echo "eco-equiv: ECO_NETLIST is synth or final, not '$(ECO_NETLIST)'"; exit 1; }
	@$(MAKE) --no-print-directory NAME=rgm_carrier BUILD=$(ECO_CARRIER) DESIGN_JSON=eco/rgm_carrier.json \
		NETLIST=$(ECO_EQUIV_NETLIST_$(ECO_NETLIST)) REMOVE_PORTS="$(ECO_EQUIV_PORTS_$(ECO_NETLIST))" \
		EQUIV_DIR=$(ECO_CARRIER)/equiv_$(ECO_NETLIST) equiv

# ECO LAYOUT OF THE PARTITION
# Release 1.0's routed partition with the patched cones, in two stages, into the same folder as the
# ECO synthesis. The start database is the release's final one, built by the flow if missing.
# Only registers that the patch changes take a new cone: the formatter's rounding registers.
ECO_REGISTERS = ^u_out_format\.rounded\[
ECO_START = $(CARRIER)/final.odb
ECO_CELL_LEFS = $(filter-out %asap7_tech_1x_201209.lef,$(CARRIER_LEFS))
ECO_STAGE_ENV = CARRIER_BUILD=$(ECO_CARRIER) ECO_START=$(ECO_START) ECO_START_DEF=$(CARRIER)/final.def \
	ECO_CONES=$(ECO_CARRIER)/eco_cones.tcl
ECO_CARRIER_VIEWS = $(foreach corner,$(CARRIER_CORNERS),$(ECO_CARRIER)/views/rgm_carrier_$(corner).lib) \
	$(ECO_CARRIER)/views/rgm_carrier.lef

# $(1) stage, $(2) script
define eco_stage
	@mkdir -p $(ECO_CARRIER)/logs
	@echo "$(1) of rgm_carrier"
	@start=$$(date +%s); $(ECO_STAGE_ENV) $(run_layout) $(CARRIER_FLOW)/$(2).tcl \
		> $(ECO_CARRIER)/logs/$(1).log 2>&1 || { tail -20 $(ECO_CARRIER)/logs/$(1).log; exit 1; }; \
		echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_CARRIER)/logs/$(1).log
endef

.PHONY: eco-cones eco-place eco-route eco-timing eco-gds eco-views eco-layout
# The cones are written again on each call and replace the file only when they differ.
eco-cones: eco-synth
	@$(PYTHON) scripts/eco_cones.py --netlist $(ECO_CARRIER)/1_synth.v \
		$(addprefix --lef ,$(ECO_CELL_LEFS)) --registers '$(ECO_REGISTERS)' --out $(ECO_CARRIER)/eco_cones.tcl.partial
	@cmp -s $(ECO_CARRIER)/eco_cones.tcl.partial $(ECO_CARRIER)/eco_cones.tcl \
		&& rm $(ECO_CARRIER)/eco_cones.tcl.partial || mv $(ECO_CARRIER)/eco_cones.tcl.partial $(ECO_CARRIER)/eco_cones.tcl

$(ECO_CARRIER)/eco_cones.tcl: eco-cones ;

$(ECO_CARRIER)/10_1_eco_place.stamp: $(ECO_START) $(ECO_CARRIER)/eco_cones.tcl FORCE
	$(call content_stamp,$(ECO_START) $(ECO_CARRIER)/eco_cones.tcl $(CARRIER_SDC) $(CARRIER_COMMON) \
		$(CARRIER_MEASURE) $(CARRIER_FLOW)/eco_place.tcl,$(CARRIER_SETTINGS))

$(ECO_CARRIER)/10_1_eco_place.odb: $(ECO_CARRIER)/10_1_eco_place.stamp
	$(call eco_stage,10_1_eco_place,eco_place)
	@cat $(ECO_CARRIER)/reports/10_1_eco_place.txt

# FROZEN CELLS
# The partition's ECO configuration lets the start cells that the first stage removed differ from
# release 1.0. Sign-off reads its configuration before any layout exists, so it includes a
# committed copy of the stage's list. check-eco-removed fails on a stale copy, and eco-removed
# renews it.
ECO_REMOVED = signoff/rgm_carrier_eco.removed.toml
ECO_REMOVED_REPORT = $(ECO_CARRIER)/reports/10_1_eco_removed.txt

.PHONY: eco-removed check-eco-removed
eco-removed: $(ECO_CARRIER)/10_1_eco_place.odb
	$(PYTHON) scripts/eco_removed.py $(ECO_REMOVED_REPORT) > $(ECO_REMOVED).partial
	mv $(ECO_REMOVED).partial $(ECO_REMOVED)

check-eco-removed: $(ECO_CARRIER)/10_1_eco_place.odb
	@$(PYTHON) scripts/eco_removed.py $(ECO_REMOVED_REPORT) > $(ECO_CARRIER)/eco_removed.toml
	@cmp -s $(ECO_CARRIER)/eco_removed.toml $(ECO_REMOVED) || \
		{ echo "$(ECO_REMOVED) differs from the first ECO stage's removed cells: run make eco-removed"; exit 1; }
	@echo "$(ECO_REMOVED) matches the first ECO stage's removed cells ($$(grep -c '^    "' $(ECO_REMOVED)))"

$(ECO_CARRIER)/10_2_eco_route.stamp: $(ECO_CARRIER)/10_1_eco_place.odb FORCE
	$(call content_stamp,$< $(CARRIER_SDC) $(CARRIER_COMMON) $(CARRIER_MEASURE) $(CARRIER_FLOW)/eco_route.tcl,$(CARRIER_SETTINGS))

$(ECO_CARRIER)/10_2_eco_route.odb: $(ECO_CARRIER)/10_2_eco_route.stamp
	$(call eco_stage,10_2_eco_route,eco_route)
	@grep _ps $(ECO_CARRIER)/reports/10_2_eco_route.txt

$(ECO_CARRIER)/10_3_eco_timing.stamp: $(ECO_CARRIER)/10_2_eco_route.odb FORCE
	$(call content_stamp,$< $(CARRIER)/final.def $(CARRIER_SDC) $(CARRIER_COMMON) $(CARRIER_MEASURE) \
		$(CARRIER_FLOW)/eco_timing.tcl,$(CARRIER_SETTINGS))

$(ECO_CARRIER)/final.odb $(ECO_CARRIER)/final.def $(ECO_CARRIER)/final.v &: $(ECO_CARRIER)/10_3_eco_timing.stamp
	$(call eco_stage,10_3_eco_timing,eco_timing)
	@grep _ps $(ECO_CARRIER)/reports/10_3_eco_timing.txt

# GDS AND VIEWS
# As for release 1.0, from the ECO's final database.
$(ECO_CARRIER)/klayout.lyt:
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
		--lef-files $(CARRIER_LEFS) --reference-dir $(ECO_CARRIER)

$(ECO_CARRIER)/final.gds: $(ECO_CARRIER)/final.def $(ECO_CARRIER)/klayout.lyt
	@echo "GDS of rgm_carrier after the ECO"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=rgm_carrier -rd in_def=$< \
		-rd in_files="$(CARRIER_CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO_CARRIER)/final.partial.gds \
		-rd tech_file=$(ECO_CARRIER)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_CARRIER)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO_CARRIER)/logs/gds.log; rm -f $(ECO_CARRIER)/final.partial.gds; exit 1; }
	@! grep -q 'ERROR' $(ECO_CARRIER)/logs/gds.log || { grep ERROR $(ECO_CARRIER)/logs/gds.log; exit 1; }
	@mv $(ECO_CARRIER)/final.partial.gds $@
	@ls -l $@

$(ECO_CARRIER)/views.stamp: $(ECO_CARRIER)/final.odb FORCE
	$(call content_stamp,$< $(CARRIER_SDC) $(CARRIER_COMMON) $(CARRIER_FLOW)/views.tcl,$(CARRIER_SETTINGS))

$(ECO_CARRIER_VIEWS) &: $(ECO_CARRIER)/views.stamp
	@for corner in $(CARRIER_CORNERS); do \
		echo "views of rgm_carrier at the $$corner corner, after the ECO"; \
		VIEW_CORNER=$$corner VIEW_SOURCE=final CARRIER_BUILD=$(ECO_CARRIER) $(run_layout) \
			$(CARRIER_FLOW)/views.tcl > $(ECO_CARRIER)/logs/views_$$corner.log 2>&1 \
			|| { tail -20 $(ECO_CARRIER)/logs/views_$$corner.log; exit 1; }; \
	done

eco-place: $(ECO_CARRIER)/10_1_eco_place.odb
eco-route: $(ECO_CARRIER)/10_2_eco_route.odb
eco-timing: $(ECO_CARRIER)/final.odb
eco-gds: $(ECO_CARRIER)/final.gds
eco-views: $(ECO_CARRIER_VIEWS)
eco-layout: eco-gds eco-views

# PICTURE
# The routed partition after the ECO, with the cells that release 1.0's database did not hold
# marked. Fill cells are left unmarked.
ECO_IMAGE = doc/images/rgm_carrier_eco_routed.png
ECO_IMAGE_MARK = $(ECO_CARRIER)/reports/eco_added_cells.txt
def_cells = sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) \([^ ]*\).*/\1 \2/p' $(1) \
	| grep -v ' FILLER' | cut -d' ' -f1 | LC_ALL=C sort

.PHONY: eco-image
eco-image: $(ECO_CARRIER)/final.def $(CARRIER)/final.def
	@mkdir -p $(dir $(ECO_IMAGE))
	@$(call def_cells,$(CARRIER)/final.def) > $(ECO_IMAGE_MARK).start
	@$(call def_cells,$<) > $(ECO_IMAGE_MARK).final
	@LC_ALL=C comm -13 $(ECO_IMAGE_MARK).start $(ECO_IMAGE_MARK).final > $(ECO_IMAGE_MARK)
	@rm $(ECO_IMAGE_MARK).start $(ECO_IMAGE_MARK).final
	@echo "$$(wc -l < $(ECO_IMAGE_MARK)) cells added by the ECO"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(ECO_CARRIER)/routed.png IMAGE_MARK=$(ECO_IMAGE_MARK) \
		IMAGE_MARK_DRAW=$(ECO_CARRIER)/marks.draw $(OPENROAD) -no_init -no_splash -exit $(CARRIER_FLOW)/image.tcl \
		> $(ECO_CARRIER)/logs/image.log 2>&1 || { tail -20 $(ECO_CARRIER)/logs/image.log; exit 1; }
	@$(IMAGEMAGICK) $(ECO_CARRIER)/routed.png -fill red -stroke red -draw "$$(cat $(ECO_CARRIER)/marks.draw)" \
		-colors 32 $(ECO_IMAGE)
	@ls -l $(ECO_IMAGE)

# TOP
# Release 1.0's top layout read against the ECO partition's abstract, into build/eco/llobregat_rgm.
ECO_TOP = $(ECO_DIR)/llobregat_rgm

$(ECO_TOP)/final.def $(ECO_TOP)/final.odb &: $(TOP_BUILD)/final.def \
		$(ECO_CARRIER)/views/rgm_carrier.lef $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/open.tcl
	@mkdir -p $(ECO_TOP)/logs
	@echo "top of release 1.1 from release 1.0's layout"
	@TOP_BUILD=$(ECO_TOP) CARRIER_LEF=$(ECO_CARRIER)/views/rgm_carrier.lef ECO_START_DEF=$(TOP_BUILD)/final.def \
		$(run_layout) $(TOP_FLOW)/eco.tcl > $(ECO_TOP)/logs/eco.log 2>&1 || { tail -20 $(ECO_TOP)/logs/eco.log; exit 1; }
	@if cmp -s $(TOP_BUILD)/final.def $(ECO_TOP)/final.def; then echo "the top's DEF is release 1.0's"; \
		else echo "the top's DEF differs from release 1.0's"; fi

.PHONY: eco-top
eco-top: $(ECO_TOP)/final.def

# The frozen check's start: release 1.0's top as a database that the sign-off timer reads, from
# release 1.0's final DEF and partition abstract (flow/llobregat_rgm/eco_start.tcl).
$(ECO_TOP)/start.odb: $(TOP_BUILD)/final.def $(CARRIER_LEF) $(TOP_FLOW)/eco_start.tcl $(TOP_FLOW)/settings.tcl
	@mkdir -p $(ECO_TOP)/logs
	@echo "release 1.0's top as the frozen check's start"
	@ECO_START_DEF=$(TOP_BUILD)/final.def ECO_START_DB=$@ CARRIER_LEF=$(CARRIER_LEF) \
		$(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW)/eco_start.tcl > $(ECO_TOP)/logs/eco_start.log 2>&1 \
		|| { tail -20 $(ECO_TOP)/logs/eco_start.log; exit 1; }

.PHONY: eco-top-start
eco-top-start: $(ECO_TOP)/start.odb

# ROUTE CHECK
# Negative slack or router violations of the ECO's final database that signoff/pending does not list.
.PHONY: check-route-eco
check-route-eco: $(ECO_CARRIER)/final.odb
	@$(PYTHON) scripts/check_route.py --level rgm_carrier_eco --figures $(ECO_CARRIER)/reports/10_3_eco_timing.txt \
		--violations $(ECO_CARRIER)/reports/10_3_eco_fill_violations.rpt
