# Configuration mfit_3lane: the three-lane derivative at 1.11 GHz (release 1.4)

BUILD = build/mfit_3lane
DESIGN_RECORD = designs/mfit_3lane.json
CONSTRAINTS = constraints/mfit_3lane
VIEWS_RELEASE = views/1.4

# Outline: sized by the floorplan stage from the netlist until the RTL freeze

# Floorplan
# Cells at half density in a 3 um band outside the halo of each SRAM pin
# face, where the first layout overflowed the edge gcells by one track.
export MACRO_PIN_BAND = 3.0
export MACRO_PIN_BAND_DENSITY = 50

# Clock tree
# Each SRAM is clocked 10 ps ahead of the registers that drive it
export SRAM_CLOCK_LEAD = 10
