# ECO HAND-OFF AND CHECKS
# Release 1.1 keeps release 1.0's top database, DEF and netlist, and takes the ECO partition's
# database, netlist, views and GDS. Release 1.0's own targets run on that pair, each in a make of
# its own, with their outputs under ECO_ROOT. ECO_ROOT can also name a folder that holds a copy of
# the partition (rgm_carrier/final.* and rgm_carrier/views/), which the ECO's layout rules never
# touch.
ECO_ROOT ?= $(ECO_DIR)
ECO_PARTITION = $(ECO_ROOT)/rgm_carrier
ECO_TOP = $(ECO_ROOT)/llobregat_rgm
ECO_CHECK_DIR = $(ECO_ROOT)/checks
ECO_SIGNOFF_PARTITION ?= build/signoff/rgm_carrier_eco
ECO_SIGNOFF_TOP ?= build/signoff/llobregat_rgm_eco
# CARRIER_LEF and CARRIER_VIEW_DIR stay release 1.0's in these makes, since the top's stages hash
# what they name.
ECO_SETTINGS = HANDOFF_ROOT=$(ECO_ROOT) TOP_GDS=$(ECO_TOP)/final.gds \
	TOP_GDS_CARRIER_LEF=$(ECO_PARTITION)/views/rgm_carrier.lef CARRIER_GDS=$(ECO_PARTITION)/final.gds \
	CHECK_DIR=$(ECO_CHECK_DIR)

.PHONY: eco-top-gds eco-handoff eco-check-views eco-flat-timing eco-ir-sum eco-check-scan \
	eco-check-latency-final

# ABSTRACT
# The top was placed and routed on release 1.0's abstract of the partition. Its pins, outline and
# blockages must hold for the ECO too, so the ECO's abstract must equal that file.
$(ECO_TOP)/abstract.txt: $(CARRIER_LEF) $(ECO_PARTITION)/views/rgm_carrier.lef
	@mkdir -p $(@D)
	@if cmp -s $^; then \
		echo "abstract: $(word 2,$^) equals release 1.0's $<" > $@; \
	else \
		diff $^ | head -40; \
		echo "abstract: FAIL, $(word 2,$^) differs from release 1.0's $<, on which the top was routed"; \
		exit 1; \
	fi

# TOP GDS
# Release 1.0's DEF merged again by the rule of flow/top.mk, with the ECO partition's LEF and GDS.
# The partition's GDS is a prerequisite here, since a top without it is no part of release 1.1.
$(ECO_TOP)/final.gds: $(ECO_TOP)/abstract.txt $(ECO_PARTITION)/final.gds | $(ECO_TOP)/logs

$(ECO_TOP)/logs:
	@mkdir -p $@

eco-top-gds:
	@$(MAKE) --no-print-directory $(ECO_SETTINGS) top-gds
	@cat $(ECO_TOP)/abstract.txt

# TOP NETLIST
# Release 1.0's, linked beside the top's DEF and database of release 1.1 (make eco-top), so that
# the hand-off finds both levels under the ECO root.
$(ECO_TOP)/final.v: $(TOP_BUILD)/final.v
	@mkdir -p $(@D)
	ln -sfr $< $@

# HAND-OFF VIEWS
eco-handoff:
	@$(MAKE) --no-print-directory $(ECO_SETTINGS) views

eco-check-views:
	@$(MAKE) --no-print-directory $(ECO_SETTINGS) check-views

# FLAT TIMING AND IR DROP
# On the whole sign-off runs of both levels of release 1.1.
eco-flat-timing:
	@$(MAKE) --no-print-directory $(ECO_SETTINGS) FLAT_TOP_DIR=$(ECO_SIGNOFF_TOP) \
		FLAT_PARTITION_DIR=$(ECO_SIGNOFF_PARTITION) flat-timing

eco-ir-sum:
	@$(MAKE) --no-print-directory $(ECO_SETTINGS) IR_RUNS="$(ECO_SIGNOFF_PARTITION) $(ECO_SIGNOFF_TOP)" ir-sum

# SCAN SHIFT AND LATENCY
# The ECO keeps every register and release 1.0's chains, so its netlist is held to release 1.0's
# chain report.
eco-check-scan:
	@$(MAKE) --no-print-directory $(ECO_SETTINGS) SCAN_CARRIER_NETLIST=$(ECO_PARTITION)/final.v \
		check-scan-carrier check-scan-top

eco-check-latency-final:
	@$(MAKE) --no-print-directory $(ECO_SETTINGS) FINAL_NETLISTS="$(TOP_BUILD)/final.v $(ECO_PARTITION)/final.v" \
		check-latency-final

# UNCHANGED TOP
# Release 1.1 keeps release 1.0's top: its DEF must be release 1.0's byte for byte and its netlist
# release 1.0's file. The sign-off frozen check refuses a start equal to the final layout, so this
# stands in for it.
ECO_TOP_START_DEF ?= $(TOP_BUILD)/final.def

.PHONY: check-eco-top
check-eco-top: $(ECO_TOP)/final.def $(ECO_TOP)/final.v
	@cmp $(ECO_TOP_START_DEF) $(ECO_TOP)/final.def \
		|| { echo "check-eco-top: FAIL, $(ECO_TOP)/final.def differs from $(ECO_TOP_START_DEF)"; exit 1; }
	@test "$$(realpath $(ECO_TOP)/final.v)" = "$$(realpath $(TOP_BUILD)/final.v)" \
		|| { echo "check-eco-top: FAIL, $(ECO_TOP)/final.v is not release 1.0's netlist"; exit 1; }
	@echo "check-eco-top: PASS, the top's DEF and netlist are release 1.0's"
