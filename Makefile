# MFIT build

include tools/tools.mk
include tools/layout_options.mk
include flow/config.mk
include tools/eco_options.mk

BUILD = build/mfit
STAGE = scripts/stage.sh
export BUILD_DIR = $(BUILD)
export STAGE_STATE = $(BUILD)/stages
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/mfit_func.sdc
LAYOUT_COMMON = $(FUNC_SDC) flow/config.mk flow/common.tcl flow/late_common.tcl tools/tools.mk tools/layout_options.mk

SIGNOFF = signoff
SIGNOFF_JOBS ?= 2
TEST_CHECKS = lock,design,bench,coverage,mutants

.PHONY: all cases test synth floorplan place cts route eco final gds early check-floorplan \
        check-layout equivalence xcheck random-start scan-shift check-vt check-utilization check-gating \
        power-windows clock-report images layout-images views update-views signoff project-checks ci ci-steps tool-commands \
        worst-paths power-breakdown isolation unit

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
	    $(STAGE) views_$$mode -i "$(constraints_inputs) constraints/mfit_$$mode.sdc $(LAYOUT_COMMON)" \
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

# Copy the text views of the built 1.0 layout into views/1.0/ for committing
update-views: views
	cp $(addprefix $(VIEWS)/,$(TEXT_VIEWS)) views/1.0/

# Constraints, macros, supplies, routes and slack of the repaired layout
check-layout: eco
	$(PNR) scripts/check_layout.tcl

# Equivalence of the last netlist of the flow with the RTL
EQ_STAGE ?= eco
equivalence: $(EQ_STAGE)
	tools/eqcheck.sh $(BUILD)/$(EQ_STAGE)/mfit.v $(EQ_STAGE)

# Control outputs after reset, in four states
xcheck:
	scripts/xcheck.sh

# Bench runs from a random two-state start of the design
random-start:
	tools/random_start_sim.sh

# Unit benches of the lane, solver, sequencer, solve latency, register block
# and interpolator
UNITS = lane solver sequencer latency store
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

# Power by unit from the last power-windows run
power-breakdown:
	python3 scripts/power_breakdown.py

# Toggles of the lanes' product nets over zero-weight and unusable tiles
isolation: final
	ACTIVITY_SIM=tools/activity_sim.sh python3 scripts/isolation.py

clock-report: final
	$(PNR) scripts/clock_report.tcl

# Worst path of each timing group, timed again from a sign-off run's files
SIGNOFF_OUT ?= build/signoff/mfit
PATHS_DIR ?= build/paths
PATHS_RECORD ?= runs/08-worst-paths.rst
worst-paths:
	python3 scripts/worst_paths.py --run $(SIGNOFF_OUT) --out $(PATHS_DIR) --record $(PATHS_RECORD)

PROJECT_CHECKS = check-floorplan check-layout equivalence xcheck random-start views scan-shift check-vt check-utilization \
                 check-gating power-windows isolation clock-report

# Run every project check, and fail at the end if one failed
project-checks: gds
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory EQ_STAGE=final $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "every project check passed"

# Full sign-off of both releases, the two runs side by side with their logs
# in build/signoff, then the project checks of each layout
signoff: views eco-views
	@mkdir -p build/signoff; status=0; \
	$(SIGNOFF) run signoff/mfit.toml -j $(SIGNOFF_JOBS) --out build/signoff/mfit \
	    > build/signoff/mfit.log 2>&1 & release=$$!; \
	$(SIGNOFF) run signoff/mfit_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/mfit_eco \
	    > build/signoff/mfit_eco.log 2>&1 & eco=$$!; \
	wait $$release || status=1; \
	wait $$eco || status=1; \
	tail -n 40 build/signoff/mfit.log build/signoff/mfit_eco.log; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	$(MAKE) --no-print-directory project-checks-eco || status=1; \
	exit $$status

# Continuous integration
CI_STEPS = test unit random-start synth floorplan place early check-floorplan cts route eco check-layout equivalence \
           test-eco unit-eco model-eco eco-layout eco-check-layout eco-equivalence

ci:
	.ci/run

ci-steps:
	@echo $(CI_STEPS)

tool-commands:
	@echo $(TOOL_COMMANDS)

# Release 1.1 layout ECO
#
# The functional patches in eco/ are applied to a copy of the RTL in
# build/eco/src, the copy is synthesized with the release's script and
# settings, and the ECO stages change the finished 1.0 layout only where the
# patched netlist differs from 1.0's. The 1.0 sources and stages stay as they
# are. Run `make eco-layout` once the 1.0 build exists.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TOUCHED := $(wildcard $(shell sed -n 's|^+++ b/\([^	 ]*\).*|\1|p' $(ECO_PATCHES) /dev/null | sort -u))
ECO_SRC = build/eco/src
ECO_SYNTH = build/eco/synth
export ECO_BUILD_DIR = build/mfit_eco
export ECO_SYNTH_DIR = $(ECO_SYNTH)
ECO_SRC_STATE = build/eco/stages
ECO_STATE = $(ECO_BUILD_DIR)/stages
ECO_RTL_LIST = python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(ECO_SRC)
ECO_COMMON = flow/eco_common.tcl tools/eco_options.mk $(LAYOUT_COMMON)

.PHONY: eco-src eco-synth eco-layout eco_diff eco_patch eco_repair eco_route eco_final eco_gds eco_timing eco_check \
        eco-equivalence eco-scan-shift

# Copy of the RTL with the patches applied
eco-src:
	@[ -n "$(ECO_PATCHES)" ] || { echo "no patch in eco/"; exit 1; }
	STAGE_STATE=$(ECO_SRC_STATE) $(STAGE) eco_src \
	    -i "rtl model tb scripts tools constraints tests/unit design.json $(ECO_PATCHES) $(ECO_TOUCHED)" \
	    -o "$(ECO_SRC)/design.json" -- scripts/eco_src.sh $(ECO_SRC) $(ECO_PATCHES)

# Synthesis of the patched copy, with the script and settings of the release
eco-synth: eco-src
	rtl="$$($(ECO_RTL_LIST))" && \
	STAGE_STATE=$(ECO_SRC_STATE) $(STAGE) eco_synth -i "$$rtl $(FUNC_SDC) tools/synth.tcl tools/tools.mk" \
	    -o "$(ECO_SYNTH)/mfit.v $(ECO_SYNTH)/registers.tsv" -t "$(SYNTH_VERSION)" -- \
	    $(SYNTH) $(ECO_SYNTH) $(FUNC_SDC) $$rtl

# ECO layout stages on the finished 1.0 layout, each saving a database in
# build/mfit_eco: the netlist difference, the patch with the new cells
# placed, repair, routing, the finished layout and its GDS
eco_diff_inputs = $(BUILD)/synth/mfit.v $(BUILD)/synth/registers.tsv $(BUILD)/final/mfit.v \
                  $(ECO_SYNTH)/mfit.v $(ECO_SYNTH)/registers.tsv scripts/eco_diff.py
eco_diff_outputs = $(ECO_BUILD_DIR)/diff/patch.tcl $(ECO_BUILD_DIR)/diff/report.txt
eco_patch_inputs = $(ECO_BUILD_DIR)/diff/patch.tcl $(BUILD)/final/mfit.odb $(BUILD)/place/chains.txt flow/eco_patch.tcl
eco_patch_outputs = $(addprefix $(ECO_BUILD_DIR)/patch/,mfit.odb chains.txt touched_nets.txt clock_sinks.txt \
                    start_cells.txt pins.txt)
eco_repair_inputs = $(ECO_BUILD_DIR)/patch/mfit.odb $(ECO_BUILD_DIR)/patch/touched_nets.txt flow/eco_repair.tcl
eco_repair_outputs = $(ECO_BUILD_DIR)/repair/mfit.odb $(ECO_BUILD_DIR)/repair/touched_nets.txt
eco_route_inputs = $(ECO_BUILD_DIR)/repair/mfit.odb $(ECO_BUILD_DIR)/repair/touched_nets.txt flow/eco_route.tcl
eco_route_outputs = $(ECO_BUILD_DIR)/route/mfit.odb $(ECO_BUILD_DIR)/route/rerouted_nets.txt
eco_final_inputs = $(ECO_BUILD_DIR)/route/mfit.odb $(ECO_BUILD_DIR)/route/rerouted_nets.txt \
                   $(addprefix $(ECO_BUILD_DIR)/patch/,chains.txt clock_sinks.txt start_cells.txt pins.txt) \
                   flow/eco_final.tcl
eco_final_outputs = $(addprefix $(ECO_BUILD_DIR)/final/mfit,.odb .def .v .sdc .spef) $(ECO_BUILD_DIR)/final/chains.txt

# The patch rewrites the solver contexts' program, scoreboard and read stage,
# so every sink inside them takes the new cone, and proofs decide the rest
ECO_TAKE = u_solver\.g_context

eco_diff: eco-synth final
	STAGE_STATE=$(ECO_STATE) $(STAGE) $@ -i "$(eco_diff_inputs)" -o "$(eco_diff_outputs)" -- \
	    python3 scripts/eco_diff.py --old $(BUILD)/synth --new $(ECO_SYNTH) --layout $(BUILD)/final/mfit.v \
	    --out $(ECO_BUILD_DIR)/diff --take '$(ECO_TAKE)'
eco_patch: eco_diff
eco_repair: eco_patch
eco_route: eco_repair
eco_final: eco_route

# Each stage script sets eight threads for the layout tool (LAYOUT_THREADS).
# A target-specific thread count would pass down to the 1.0 stages that the
# ECO depends on and make them run again.
eco_patch eco_repair eco_route eco_final:
	STAGE_STATE=$(ECO_STATE) $(STAGE) $@ -i "$($@_inputs) $(ECO_COMMON)" -o "$($@_outputs)" -t "$(PNR_VERSION)" -- \
	    $(PNR) flow/$@.tcl

eco_gds: eco_final
	STAGE_STATE=$(ECO_STATE) $(STAGE) $@ -i "$(ECO_BUILD_DIR)/final/mfit.def scripts/merge_gds.py" \
	    -o "$(ECO_BUILD_DIR)/final/mfit.gds" \
	    -t "$$($(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null)" -- \
	    $(PYTHON_EXE) scripts/merge_gds.py $(ECO_BUILD_DIR)/final/mfit.def $(ECO_BUILD_DIR)/final/mfit.gds

# Timing of the finished ECO layout in both modes
eco_timing: eco_final
	set -e; for mode in func shift; do \
	    STAGE_STATE=$(ECO_STATE) $(STAGE) eco_timing_$$mode \
	        -i "$(addprefix $(ECO_BUILD_DIR)/final/mfit,.odb .spef) constraints/mfit_$$mode.sdc flow/eco_timing.tcl $(ECO_COMMON)" \
	        -o "$(ECO_BUILD_DIR)/final/timing_$$mode.txt" -t "$(PNR_VERSION)" -- \
	        env ECO_MODE=$$mode $(PNR) flow/eco_timing.tcl; \
	done

# The sinks of the ECO netlist against the patched netlist, by simulation
eco_check: eco_final
	STAGE_STATE=$(ECO_STATE) $(STAGE) $@ -i "$(ECO_BUILD_DIR)/final/mfit.v $(ECO_SYNTH)/mfit.v scripts/eco_diff.py" \
	    -o "$(ECO_BUILD_DIR)/final/check.txt" -- \
	    python3 scripts/eco_diff.py --old $(BUILD)/synth --new $(ECO_SYNTH) --layout $(BUILD)/final/mfit.v \
	    --out $(ECO_BUILD_DIR)/final --check $(ECO_BUILD_DIR)/final/mfit.v

eco-layout: eco_gds eco_timing eco_check

# Equivalence of the ECO netlist with the patched RTL, as for 1.0
eco-equivalence: eco_final
	STAGES=$(ECO_SYNTH)/stages DESIGN_RECORD=$(ECO_SRC)/design.json \
	    tools/eqcheck.sh $(ECO_BUILD_DIR)/final/mfit.v eco_final

# Scan shift of the ECO netlist on its chains
eco-scan-shift: eco_final
	scripts/scan_shift.sh $(ECO_BUILD_DIR)/final/mfit.v $(ECO_BUILD_DIR)/final/chains.txt eco_final

.PHONY: eco-views eco-update-views test-eco unit-eco model-eco eco-check-floorplan eco-check-layout eco-xcheck \
        eco-check-vt eco-check-utilization eco-check-gating eco-power-windows eco-isolation eco-clock-report \
        project-checks-eco

# Hand-off views of the ECO layout, built by the 1.0 view stages in the ECO's
# build folder
eco-views: eco_gds
	$(MAKE) --no-print-directory -o gds views BUILD=$(ECO_BUILD_DIR)

# Copy the text views of the ECO layout into views/ for committing
eco-update-views: eco-views
	cp $(addprefix $(ECO_BUILD_DIR)/views/,$(TEXT_VIEWS)) views/

# Bench, unit benches and model of the patched copy
ECO_TEST_CHECKS = lock,design,bench
test-eco: eco-src
	$(SIGNOFF) run signoff/mfit_eco.toml --only $(ECO_TEST_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/test_eco

# The benches run from the copy's real path, because the model's Makefile
# counts its build folder from its own real path.
unit-eco: eco-src
	@failed=""; \
	for unit in $(UNITS); do \
	    echo "=== $$unit (patched copy)"; \
	    sh $(realpath $(ECO_SRC))/tests/unit/$$unit/run.sh || failed="$$failed $$unit"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit benches of the patched copy failed:$$failed"; exit 1; fi

model-eco: eco-src
	$(MAKE) -C $(ECO_SRC)/model test check-cases CASES=$(abspath tests/cases)

# Project checks of the ECO layout, the same scripts as for 1.0
eco-check-floorplan: eco_final
	CHECK_DEF=$(ECO_BUILD_DIR)/final/mfit.def CHECK_FLOORPLAN_DEF=$(BUILD)/floorplan/mfit.def \
	    CHECK_CHAINS=$(ECO_BUILD_DIR)/final/chains.txt $(PNR) scripts/check_floorplan.tcl
eco-check-layout: eco_final
	BUILD_DIR=$(ECO_BUILD_DIR) CHECK_LAYOUT_STAGE=final $(PNR) scripts/check_layout.tcl
eco-xcheck: eco-src
	scripts/xcheck.sh eco/bench.f
eco-check-vt: eco_final
	BUILD_DIR=$(ECO_BUILD_DIR) $(PNR) scripts/check_vt_share.tcl
eco-check-utilization: eco_final
	CHECK_DEF=$(BUILD)/floorplan/mfit.def $(PNR) scripts/check_utilization.tcl
	BUILD_DIR=$(ECO_BUILD_DIR) CHECK_STAGE=final $(PNR) scripts/check_utilization.tcl
eco-check-gating: eco_final
	BUILD_DIR=$(ECO_BUILD_DIR) $(PNR) scripts/check_gating.tcl
eco-power-windows: eco_final
	BUILD_DIR=$(ECO_BUILD_DIR) ACTIVITY_SIM=tools/activity_sim.sh python3 scripts/power_windows.py
	BUILD_DIR=$(ECO_BUILD_DIR) python3 scripts/power_breakdown.py
eco-isolation: eco_final
	BUILD_DIR=$(ECO_BUILD_DIR) ACTIVITY_SIM=tools/activity_sim.sh python3 scripts/isolation.py
eco-clock-report: eco_final
	BUILD_DIR=$(ECO_BUILD_DIR) $(PNR) scripts/clock_report.tcl

ECO_PROJECT_CHECKS = eco-check-floorplan eco-check-layout eco-equivalence eco-xcheck eco-views eco-scan-shift \
                     eco-check-vt eco-check-utilization eco-check-gating eco-power-windows eco-isolation eco-clock-report

project-checks-eco: eco-layout
	@failed=""; \
	for check in $(ECO_PROJECT_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks of the ECO failed:$$failed"; exit 1; fi; \
	echo "every project check of the ECO passed"
