# OWN CHECKS
CHECK_DIR = build/checks
CHECK_THREADS = 2
LATENCY_SEED ?= 1
TOP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/llobregat_rgm.json"))["files"]))')
SIM_MODELS = $(sort $(wildcard rtl/macro_models/*.sv)) tests/models/ICGx1_ASAP7_75t_L.sv
TOP_NETLISTS = build/llobregat_rgm/1_synth.v build/rgm_carrier/1_synth.v
SLVT_NETLISTS ?= build/rgm_carrier/1_synth.v build/llobregat_rgm/1_synth.v
CELL_MODELS = $(CHECK_DIR)/asap7_cells.v
run_check = SIMULATE=$(run_simulation) THREADS=$(CHECK_THREADS) tests/run_check.sh

.PHONY: checks check-reset-x check-reset-x-netlist check-latency check-latency-netlist check-latency-final check-slvt

checks: check-reset-x check-latency check-port-compare check-slvt

# FILE LISTS
$(CHECK_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) $(SIM_MODELS) > $@

# CELL MODELS
$(CELL_MODELS): tests/models/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/models/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

$(CHECK_DIR)/netlist.f: $(CELL_MODELS) FORCE
	@for netlist in $(TOP_NETLISTS); do \
		test -f $$netlist || { echo "$$netlist is missing: run make synth-rgm_carrier synth-llobregat_rgm"; exit 1; }; \
	done
	@printf '%s\n' $(TOP_NETLISTS) $(SIM_MODELS) $(CELL_MODELS) > $@

# RESET
check-reset-x: $(CHECK_DIR)/rtl.f
	@$(run_check) tests/reset_x/rgm_reset_x_tb.sv $< $(CHECK_DIR)/reset_x.rtl.log

check-reset-x-netlist: $(CHECK_DIR)/netlist.f
	@$(run_check) tests/reset_x/rgm_reset_x_tb.sv $< $(CHECK_DIR)/reset_x.netlist.log

# LATENCY
check-latency: $(CHECK_DIR)/rtl.f
	@SEED=$(LATENCY_SEED) $(run_check) tests/latency/rgm_latency_tb.sv $< $(CHECK_DIR)/latency.log

check-latency-netlist: $(CHECK_DIR)/netlist.f
	@SEED=$(LATENCY_SEED) $(run_check) tests/latency/rgm_latency_tb.sv $< $(CHECK_DIR)/latency.netlist.log

# LATENCY ON THE FINAL NETLISTS
# The routed netlists of both levels, as the bus plan measures them. Fill and tap cells have no
# logic model, so they get empty modules.
FINAL_NETLISTS ?= build/llobregat_rgm/final.v build/rgm_carrier/final.v

$(CHECK_DIR)/final.f: $(CELL_MODELS) FORCE
	@for netlist in $(FINAL_NETLISTS); do \
		test -f $$netlist || { echo "$$netlist is missing: run make top-gds"; exit 1; }; \
	done
	@grep -ho '^ *\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*' $(FINAL_NETLISTS) | sort -u \
		| awk '{ print "module " $$1 "();"; print "endmodule" }' > $(CHECK_DIR)/physical_cells.v
	@printf '%s\n' $(FINAL_NETLISTS) $(CHECK_DIR)/physical_cells.v $(SIM_MODELS) $(CELL_MODELS) > $@

check-latency-final: $(CHECK_DIR)/final.f
	@SEED=$(LATENCY_SEED) $(run_check) tests/latency/rgm_latency_tb.sv $< $(CHECK_DIR)/latency.final.log

# IDLE ENABLES
# The bench runs on two copies of the top, one with a table's chip enable or a lane's clock-gate
# enable forced, and every port and the status must stay equal. PORT_FAULTS=table_low or gate_low
# stops the table or the lane, which the ports must show.
PORT_FAULTS ?= table_high gate_high

.PHONY: check-port-compare
check-port-compare:
	@PYTHON=$(PYTHON) SIMULATE=$(run_simulation) THREADS=$(CHECK_THREADS) CHECK_DIR=$(CHECK_DIR) \
		FILES="$(TOP_RTL) $(SIM_MODELS)" tests/port_compare/run.sh $(PORT_FAULTS)

# SLVT SHARE
check-slvt:
	@$(PYTHON) scripts/check_slvt.py --max-pct $(SLVT_MAX_PCT) $(SLVT_NETLISTS)

# LAYOUT LEGALITY AND SUPPLIES
# Every instance placed legally and every supply pin on its supply net, at both levels.
.PHONY: check-layout
check-layout: build/rgm_carrier/5_2_dplace.odb build/llobregat_rgm/5_2_dplace.odb
	@mkdir -p $(CHECK_DIR)
	@for database in $^; do \
		LAYOUT_DB=$$database $(run_layout) scripts/check_layout.tcl > $(CHECK_DIR)/layout.log 2>&1 \
			|| { grep -E 'FAIL|rror' $(CHECK_DIR)/layout.log; exit 1; }; \
		tail -1 $(CHECK_DIR)/layout.log; \
	done

# BUS PLAN
# Stations, wire by layer, repeaters and passes over the partitions of every bus, read from the
# routed top, with the figures of the latency check on the final netlists. The database is only
# read, never rebuilt from here, so it is no prerequisite.
BUS_PLAN_DB ?= build/llobregat_rgm/final.odb
BUS_PLAN_SCRIPT = scripts/bus_plan.tcl

.PHONY: bus-plan
bus-plan: THREADS = 2
bus-plan:
	@mkdir -p $(CHECK_DIR)
	@BUS_PLAN_DB=$(BUS_PLAN_DB) BUS_PLAN_LATENCY=$(CHECK_DIR)/latency.final.log BUS_PLAN_OUT=$(CHECK_DIR)/bus_plan.txt \
		$(run_layout) $(BUS_PLAN_SCRIPT) > $(CHECK_DIR)/bus_plan.log 2>&1 \
		|| { grep -E 'rror|bus plan' $(CHECK_DIR)/bus_plan.log; exit 1; }
	@sed -n '/^bus  /,$$p' $(CHECK_DIR)/bus_plan.log

# SCAN SHIFT
# Every chain of the final netlists shifts a pattern in scan mode, and every scan_out then stays 0
# in the functional mode. SCAN_FAULT puts one fault into a copy of the netlist that holds the
# level's own chains, to see the check fail: 'cut CHAIN POSITION' leaves that flop's scan input
# open, 'swap CHAIN POSITION POSITION' exchanges the scan inputs of two flops.
# SCAN_PLUSARGS=+keep_scan_mode leaves scan_mode at 1 in the functional part, which must fail.
SCAN_CARRIER_NETLIST ?= build/rgm_carrier/final.v
SCAN_CARRIER_CHAINS ?= build/rgm_carrier/reports/scan_chains.txt
SCAN_TOP_NETLIST ?= build/llobregat_rgm/final.v
SCAN_TOP_CHAINS ?= build/llobregat_rgm/5_1_gplace.chains
SCAN_FAULT ?=
SCAN_PLUSARGS ?=
run_scan_check = PYTHON=$(PYTHON) SIMULATE=$(run_simulation) THREADS=$(CHECK_THREADS) CHECK_DIR=$(CHECK_DIR) \
	PLUSARGS="$(SCAN_PLUSARGS)" \
	MODELS="$(SIM_MODELS) $(CELL_MODELS)" FAULT="$(SCAN_FAULT)" \
	CARRIER_NETLIST=$(SCAN_CARRIER_NETLIST) CARRIER_CHAINS=$(SCAN_CARRIER_CHAINS) \
	TOP_NETLIST=$(SCAN_TOP_NETLIST) TOP_CHAINS=$(SCAN_TOP_CHAINS) tests/scan_shift/run.sh

.PHONY: check-scan-carrier check-scan-top

check-scan-carrier: $(CELL_MODELS)
	@$(run_scan_check) carrier

check-scan-top: $(CELL_MODELS)
	@$(run_scan_check) top

# IR DROP OVER THE LEVELS
# Each rail's static drop in the partition and at the top add up, against the whole limit.
IR_RUNS ?= build/signoff/rgm_carrier build/signoff/llobregat_rgm
IR_LIMIT_PCT = 3.0

.PHONY: ir-sum
ir-sum:
	@$(PYTHON) scripts/ir_sum.py --limit-pct $(IR_LIMIT_PCT) $(IR_RUNS)

# POWER BY UNIT
# The power groups of each level's whole run, and its instances summed by design unit.
POWER_RUNS ?= $(IR_RUNS)

.PHONY: power-units
power-units:
	@for run in $(POWER_RUNS); do $(PYTHON) scripts/power_units.py $$run || exit 1; echo; done

# CLOCK-GATE AND SRAM PATHS
# The worst setup and hold slack of the partition's whole run on the gate enables, the bank and
# table reads and the SRAM inputs.
GATE_PATHS_RUN ?= build/signoff/rgm_carrier

.PHONY: gate-paths
gate-paths:
	@$(PYTHON) scripts/gate_paths.py --expect-gates $(GATE_PATHS_RUN)

# ROUTED SLACK AND ROUTER VIOLATIONS
# Each level's last figures against the open items.
.PHONY: check-route-rgm_carrier check-route-llobregat_rgm
check-route-rgm_carrier:
	@$(PYTHON) scripts/check_route.py --level rgm_carrier --figures build/rgm_carrier/reports/8_2_drt_eco.txt \
		--violations build/rgm_carrier/reports/9_fill_violations.rpt

check-route-llobregat_rgm:
	@$(PYTHON) scripts/check_route.py --level llobregat_rgm --figures build/llobregat_rgm/reports/final.txt \
		--violations build/llobregat_rgm/reports/9_fill_violations.rpt
