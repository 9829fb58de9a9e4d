# MFIT flow settings

# Design and platform
export DESIGN_NAME = mfit
export PLATFORM = asap7
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export SDC_FILE = $(CONSTRAINTS)_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_NETLIST_FILES = $(BUILD)/synth/mfit.v

# Cells that no stage may add. The small cells are the platform's own bar,
# scan flops and clock gates come in by instance or by the scan swap, and
# the other flops have no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# Timing corners, slow then fast
export CORNERS = slow fast

# Floorplan
export CORE_UTILIZATION = 63
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 1.08
export PLACE_SITE = asap7sc7p5t
export MACRO_PLACE_HALO = 2 2
export RING_BAND = 10.0
export RING_CHANNEL = 10.0
export STORE_CHANNEL = 18.0
export SOLVER_COLUMN_WIDTH = 19.0
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# Power grid
export PDN_TCL = flow/pdn.tcl
export PDN_M7_PITCH = 10.8
export PDN_M7_OFFSET = 2.7

# At 0.3 two M5 straps overlapped the east ends of the west ring banks'
# supply stripes by 16 and 40 nm, too little for a via; one track east
# clears them.
export PDN_M5_OFFSET = 0.348

# Placement
export PLACE_DENSITY = 0.70
# Sites left free on each side of every clock gate in global placement
export CLOCK_GATE_PADDING = 8
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Clock tree in SLVT buffers of three sizes, the largest at the root. An
# all-LVT BUFx12 tree had 337 to 371 ps of insertion, 41% of the period,
# and the 5% derate on its unshared part cost setup.
export CTS_BUF_CELL = BUFx12_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins in ps, the library's unit
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Stages after placement, on eight threads
export LAYOUT_THREADS = 8

# Clock tree stage. Leaf clusters of up to 32 sinks over 60 um take a
# level out of the tree.
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 60
export CTS_APPLY_NDR = root_only

# Clock gate of each SRAM, beside its clock pin
export SRAM_GATE_CELL = ICGx5_ASAP7_75t_SL

# Routing stage
export ROUTE_ADJUSTMENT_LOW = 0.25
export ROUTE_ADJUSTMENT_HIGH = 0.15

# ECO stage, margins in ps. Hold at FF must keep +6 ps at sign-off, whose
# extraction timed port paths up to 4 ps worse than the layout tool's, so
# the clk inputs get 4 ps more in hand.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 8
export ECO_PORT_HOLD_GUARD = 4

# Finishing stage. A gap takes filler of the flavour around it, so each
# flavour needs its own.
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
                    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
