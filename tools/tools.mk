# Tool commands

# Synthesis takes the output folder, the SDC and the RTL files.
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Place and route runs one stage script and exits.
PNR_THREADS ?= 4
PNR = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Simulation compiles and runs at once: SIM -f FILES.f --top TOP --seed N
SIM = poppy sim
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Equivalence takes a job file.
EQCHECK = eqcheck --config
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)
# The equivalence job: NETLIST STAGE
EQUIVALENCE = tools/eqcheck.sh

# Commands that each stage needs, for the check in CI
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
