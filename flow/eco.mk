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
