# MFIT build

include tools/tools.mk
include flow/config.mk

BUILD = build/mfit
STAGE = scripts/stage.sh
export BUILD_DIR = $(BUILD)
export STAGE_STATE = $(BUILD)/stages
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/mfit_func.sdc
LAYOUT_COMMON = $(FUNC_SDC) flow/config.mk flow/common.tcl tools/tools.mk

SIGNOFF = signoff
SIGNOFF_JOBS ?= 2
TEST_CHECKS = lock,design,bench,mutants

.PHONY: all cases test synth floorplan place cts route final early check-floorplan \
        images signoff ci ci-steps tool-commands

all: place

# Test cases from the reference model
cases:
	$(MAKE) -C model cases

# Testbench on the RTL
test:
	$(SIGNOFF) run signoff/mfit.toml --only $(TEST_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/test

# Synthesis
synth:
	$(STAGE) synth -i "$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk" \
	    -o "$(BUILD)/synth/mfit.v" -t "$(SYNTH_VERSION)" -- \
	    $(SYNTH) $(BUILD)/synth $(FUNC_SDC) $(RTL)

# Layout stages, each from the database of the one before
floorplan_inputs = $(BUILD)/synth/mfit.v flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/outline.mk
floorplan_outputs = $(BUILD)/floorplan/mfit.odb
place_inputs = $(BUILD)/floorplan/mfit.odb flow/place.tcl flow/scan_stitch.tcl
place_outputs = $(BUILD)/place/mfit.odb $(BUILD)/place/mfit.def
cts_inputs = $(BUILD)/place/mfit.odb flow/cts.tcl
cts_outputs = $(BUILD)/cts/mfit.odb
route_inputs = $(BUILD)/cts/mfit.odb flow/route.tcl
route_outputs = $(BUILD)/route/mfit.odb
final_inputs = $(BUILD)/route/mfit.odb flow/final.tcl
final_outputs = $(BUILD)/final/mfit.def $(BUILD)/final/mfit.gds

floorplan: synth
place: floorplan
cts: place
route: cts
final: route

floorplan place cts route final:
	$(STAGE) $@ -i "$($@_inputs) $(LAYOUT_COMMON)" -o "$($@_outputs)" -t "$(PNR_VERSION)" -- \
	    $(PNR) flow/$@.tcl

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run signoff/mfit.toml --early $(BUILD)/place/mfit.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = $(firstword $(wildcard scripts/check_floorplan.tcl scripts/check_floorplan.py))
check-floorplan: place
ifeq ($(suffix $(CHECK_FLOORPLAN)),.py)
	python3 $(CHECK_FLOORPLAN)
else
	$(PNR) scripts/check_floorplan.tcl
endif

# Layout pictures of the placed design
images: place
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/place/mfit.def IMAGE_DIR=$(BUILD)/place \
	    openroad -no_init -exit flow/images.tcl

# Full sign-off of the finished layout
signoff: final
	$(SIGNOFF) run signoff/mfit.toml -j $(SIGNOFF_JOBS) --out build/signoff/mfit

# Continuous integration
CI_STEPS = test synth floorplan place early check-floorplan

ci:
	.ci/run

ci-steps:
	@echo $(CI_STEPS)

tool-commands:
	@echo $(TOOL_COMMANDS)
