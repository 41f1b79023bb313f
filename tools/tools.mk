# SYNTHESIS
# Settings reach the script through the environment: TOP OUT_DIR THREADS LIBERTY DONT_USE LANES
# BLACKBOX RTL_FILES SDC.
SYNTHESIS_VERSION = $(shell gatesyn --version 2>/dev/null)
synthesize = gatesyn tools/synth.tcl

# EQUIVALENCE
EQUIVALENCE_VERSION = $(shell eqcheck --version 2>/dev/null)
check_equivalence = tools/equivalence.sh

# LAYOUT
LAYOUT_VERSION = $(shell laypnr --version 2>/dev/null)
run_layout = laypnr -no_init -no_splash -exit -threads $(THREADS)
export LAYOUT_STEPS = tools/layout_steps.tcl

# SIMULATION
SIMULATION_VERSION = $(shell poppy --version 2>/dev/null)
simulate = poppy sim
run_simulation = tools/simulate.sh

# A constraint that fails, names nothing or leaves a port without a delay stops the build.
check_synthesis_log = ! grep -E '\[SDC-00[26]\]'
