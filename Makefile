# MFIT build

# Configuration: mfit_1g25, the two-lane grade at 1.25 GHz, or mfit_3lane, the
# three-lane derivative at 1.11 GHz. Each has a settings file in flow/, a
# design record, constraints by mode, a sign-off configuration and a build
# folder of its own; every stage reads them from there.
CONFIGS = mfit_1g25 mfit_3lane
CONFIG ?= mfit_1g25
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG is $(CONFIG); it must be one of $(CONFIGS))
endif

include tools/tools.mk
include tools/layout_options.mk
include flow/config.mk
include flow/$(CONFIG).mk

STAGE = scripts/stage.sh
export CONFIG
export BUILD_DIR = $(BUILD)
export STAGE_STATE = $(BUILD)/stages
export DESIGN_RECORD
export SIGNOFF_CONFIG = signoff/$(CONFIG).toml
export LIMITS_FILE = signoff/$(CONFIG).limits.toml
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_RECORD))
export RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(DESIGN_RECORD))
FUNC_SDC = $(CONSTRAINTS)_func.sdc
LAYOUT_COMMON = $(FUNC_SDC) flow/config.mk flow/$(CONFIG).mk flow/common.tcl flow/late_common.tcl tools/tools.mk \
                tools/layout_options.mk

SIGNOFF = signoff
SIGNOFF_JOBS ?= 2
TEST_CHECKS = lock,design,bench,coverage,mutants

.PHONY: all cases model test test-config synth floorplan place cts route eco final gds early check-floorplan \
        check-layout equivalence xcheck random-start scan-shift check-vt check-utilization check-gating \
        power-windows clock-report scan-enable images layout-images views update-views signoff signoff-config $(CONFIGS:%=signoff-%) project-checks ci ci-steps tool-commands \
        worst-paths power-breakdown isolation unit sram-access

all: place

# Test cases from the reference model
cases:
	$(MAKE) -C model cases

# Reference model tests, and the committed cases against a fresh run of it
model:
	$(MAKE) -C model test check-cases

# Testbench on the RTL of every configuration
test:
	@status=0; \
	for config in $(CONFIGS); do \
	    echo "=== tests of $$config"; \
	    $(MAKE) --no-print-directory CONFIG=$$config test-config || status=1; \
	done; \
	exit $$status

test-config:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/test_$(CONFIG)

# Synthesis
synth:
	$(STAGE) synth -i "$(RTL) $(DESIGN_RECORD) $(FUNC_SDC) tools/synth.tcl tools/tools.mk" \
	    -o "$(BUILD)/synth/mfit.v" -t "$(SYNTH_VERSION)" -- \
	    $(SYNTH) $(BUILD)/synth $(FUNC_SDC) $(RTL)

# Layout stages, each from the database of the one before
floorplan_inputs = $(BUILD)/synth/mfit.v flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
floorplan_outputs = $(BUILD)/floorplan/mfit.odb
place_inputs = $(BUILD)/floorplan/mfit.odb flow/place.tcl flow/scan_stitch.tcl
place_outputs = $(BUILD)/place/mfit.odb $(BUILD)/place/mfit.def
cts_inputs = $(BUILD)/place/mfit.odb flow/cts.tcl
cts_outputs = $(BUILD)/cts/mfit.odb
route_inputs = $(BUILD)/cts/mfit.odb flow/route.tcl
route_outputs = $(BUILD)/route/mfit.odb
eco_inputs = $(BUILD)/route/mfit.odb flow/eco.tcl
eco_outputs = $(BUILD)/eco/mfit.odb $(BUILD)/eco/mfit.v
final_inputs = $(BUILD)/eco/mfit.odb flow/final.tcl
final_outputs = $(BUILD)/final/mfit.def $(BUILD)/final/mfit.odb $(BUILD)/final/mfit.v

floorplan: synth
place: floorplan
cts: place
route: cts
eco: route
final: eco

# Merge the kit's cell and macro layouts into the routed DEF
PYTHON_EXE ?= /opt/eda/bin/python3
gds: final
	$(STAGE) gds -i "$(BUILD)/final/mfit.def scripts/merge_gds.py" -o "$(BUILD)/final/mfit.gds" \
	    -t "$$($(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null)" -- \
	    $(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/final/mfit.def $(BUILD)/final/mfit.gds

floorplan place cts route eco final:
	$(STAGE) $@ -i "$($@_inputs) $(LAYOUT_COMMON)" -o "$($@_outputs)" -t "$(PNR_VERSION)" -- \
	    $(PNR) flow/$@.tcl

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place/mfit.def -j $(SIGNOFF_JOBS) --out build/signoff/early_$(CONFIG)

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

# Layout and congestion pictures of the finished layout
layout-images: final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/final/mfit.def IMAGE_DIR=$(BUILD)/final \
	    openroad -no_init -exit scripts/layout_images.tcl

# Hand-off views of the finished macro, with constraints for each mode and a
# timing model for each mode and corner, every one in a session of its own
VIEWS = $(BUILD)/views
export VIEW_CORNERS = SS FF TT
export VIEW_MODES = func shift
views_inputs = $(BUILD)/final/mfit.odb $(BUILD)/final/mfit.gds flow/views.tcl flow/views_common.tcl
views_outputs = $(addprefix $(VIEWS)/mfit,.gds .lef _pins.txt .v $(VIEW_CORNERS:%=_%.spef))
constraints_inputs = $(BUILD)/final/mfit.odb $(VIEWS)/mfit_$(firstword $(VIEW_CORNERS)).spef \
                     flow/view_constraints.tcl flow/views_common.tcl
model_inputs = $(BUILD)/final/mfit.odb flow/timing_model.tcl flow/views_common.tcl
VIEW_SUMS = mfit.gds mfit.v $(VIEW_CORNERS:%=mfit_%.spef)
TEXT_VIEWS = mfit.lef mfit_pins.txt $(VIEW_MODES:%=mfit_%.sdc) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=mfit_$(mode)_%.lib))

views: gds
	$(STAGE) views -i "$(views_inputs) $(LAYOUT_COMMON)" -o "$(views_outputs)" -t "$(PNR_VERSION)" -- \
	    $(PNR) flow/views.tcl
	set -e; for mode in $(VIEW_MODES); do \
	    $(STAGE) views_$$mode -i "$(constraints_inputs) $(CONSTRAINTS)_$$mode.sdc $(LAYOUT_COMMON)" \
	        -o "$(VIEWS)/mfit_$$mode.sdc" -t "$(PNR_VERSION)" -- \
	        env VIEWS_MODE=$$mode $(PNR) flow/view_constraints.tcl; \
	    for corner in $(VIEW_CORNERS); do \
	        $(STAGE) views_$${mode}_$$corner \
	            -i "$(model_inputs) $(VIEWS)/mfit_$$mode.sdc $(VIEWS)/mfit_$$corner.spef $(LAYOUT_COMMON)" \
	            -o "$(VIEWS)/mfit_$${mode}_$$corner.lib" -t "$(PNR_VERSION)" -- \
	            env VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(PNR) flow/timing_model.tcl; \
	    done; \
	done
	cd $(VIEWS) && sha256sum $(VIEW_SUMS) > SHA256SUMS
	$(PNR) flow/check_views.tcl

# Copy the text views of the built layout into the release's folder for committing
update-views: views
	mkdir -p $(VIEWS_RELEASE)
	cp $(addprefix $(VIEWS)/,$(TEXT_VIEWS)) $(VIEWS_RELEASE)/

# Constraints, macros, supplies, routes and slack of the repaired layout
check-layout: eco
	$(PNR) scripts/check_layout.tcl

# Equivalence of the last netlist of the flow with the RTL
EQ_STAGE ?= eco
equivalence: $(EQ_STAGE)
	$(EQUIVALENCE) $(BUILD)/$(EQ_STAGE)/mfit.v $(EQ_STAGE)

# Control outputs after reset, in four states
xcheck:
	scripts/xcheck.sh

# Bench runs from a random two-state start of the design
random-start:
	tools/random_start_sim.sh

# Unit benches of the lane, solver, sequencer, solve latency, register block,
# interpolator, parameter store and tile ring
UNITS = lane solver sequencer latency store ring
unit:
	@failed=""; \
	for unit in $(UNITS); do \
	    echo "=== $$unit"; \
	    sh tests/unit/$$unit/run.sh || failed="$$failed $$unit"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit benches failed:$$failed"; exit 1; fi

# Targets that the sign-off command does not measure, on the final layout
scan-shift: final
	scripts/scan_shift.sh $(BUILD)/final/mfit.v $(BUILD)/place/chains.txt final

check-vt: final
	$(PNR) scripts/check_vt_share.tcl

check-utilization: final
	CHECK_STAGE=floorplan $(PNR) scripts/check_utilization.tcl
	CHECK_STAGE=final $(PNR) scripts/check_utilization.tcl

check-gating: final
	$(PNR) scripts/check_gating.tcl

power-windows: final
	ACTIVITY_SIM=tools/activity_sim.sh python3 scripts/power_windows.py
	python3 scripts/power_breakdown.py
	set -e; for corner in TT SS; do \
	    POWER_DEF=$(BUILD)/final/mfit.def LEAKAGE_CORNER=$$corner openroad -no_init -exit scripts/power_leakage.tcl \
	        > $(BUILD)/power/leakage_$$corner.log 2>&1 || { tail $(BUILD)/power/leakage_$$corner.log; exit 1; }; \
	    grep '^LEAKAGE' $(BUILD)/power/leakage_$$corner.log; \
	    grep -c '^LEAKAGE' $(BUILD)/power/leakage_$$corner.log | grep -qx 5; \
	done

# Access rate and expected power of each SRAM by workload window, on the RTL
sram-access:
	scripts/sram_access.sh

# Power by unit from the last power-windows run
power-breakdown:
	python3 scripts/power_breakdown.py

# Toggles of the lanes' product nets over zero-weight and unusable tiles
isolation: final
	ACTIVITY_SIM=tools/activity_sim.sh python3 scripts/isolation.py

clock-report: final
	$(PNR) scripts/clock_report.tcl

# Arrival of scan_en at the scan enables and the clock gates' test enables
scan-enable: final
	$(PNR) scripts/scan_enable_timing.tcl

# Worst path of each timing group, timed again from a sign-off run's files
SIGNOFF_OUT ?= build/signoff/$(CONFIG)
PATHS_DIR ?= build/paths
PATHS_RECORD ?= runs/08-worst-paths.rst
worst-paths:
	python3 scripts/worst_paths.py --run $(SIGNOFF_OUT) --out $(PATHS_DIR) --record $(PATHS_RECORD)

PROJECT_CHECKS = check-floorplan check-layout equivalence xcheck random-start views scan-shift check-vt check-utilization \
                 check-gating power-windows isolation clock-report scan-enable

# Run every project check, and fail at the end if one failed
project-checks: gds
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory EQ_STAGE=final $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "every project check passed"

# Full sign-off of every configuration, then the project checks of its
# layout. The configurations build into folders of their own, so make -j2
# signs them off side by side.
signoff: $(CONFIGS:%=signoff-%)

$(CONFIGS:%=signoff-%): signoff-%:
	$(MAKE) --no-print-directory CONFIG=$* signoff-config

signoff-config: views
	@mkdir -p build/signoff; status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(CONFIG) \
	    > build/signoff/$(CONFIG).log 2>&1 || status=1; \
	tail -n 40 build/signoff/$(CONFIG).log; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

# Any target for the three-lane derivative: make 3lane-TARGET
3lane-%:
	$(MAKE) --no-print-directory CONFIG=mfit_3lane $*

# Continuous integration
CI_STEPS = model test unit random-start synth floorplan place early check-floorplan cts route eco check-layout equivalence \
            3lane-check-floorplan

ci:
	.ci/run

ci-steps:
	@echo $(CI_STEPS)

tool-commands:
	@echo $(TOOL_COMMANDS)
