# Configuration mfit_3lane: the three-lane derivative at 1.11 GHz (release 1.4)

BUILD = build/mfit_3lane
DESIGN_RECORD = designs/mfit_3lane.json
CONSTRAINTS = constraints/mfit_3lane
VIEWS_RELEASE = views/1.4.1

# Frozen outline
# Core of the derivative's first synthesis with its flops swapped to scan
# flops (118,024 cells: 18,787.1 um2 of standard cells and 8,426.9 um2 of
# macros) at 63% utilization, the die 1.6 times as wide as tall with
# CORE_MARGIN on each side: die 265.680 x 166.320 um.
export CORE_WIDTH = 263.520
export CORE_HEIGHT = 164.160

# Floorplan
# Cells at half density in a 3 um band outside the halo of each SRAM pin
# face, where the first layout overflowed the edge gcells by one track.
export MACRO_PIN_BAND = 3.0
export MACRO_PIN_BAND_DENSITY = 50

# Clock tree
# Each SRAM is clocked 10 ps ahead of the registers that drive it
export SRAM_CLOCK_LEAD = 10
