# Configuration mfit_3lane: the three-lane derivative at 1.11 GHz (release 1.4)

BUILD = build/mfit_3lane
DESIGN_RECORD = designs/mfit_3lane.json
CONSTRAINTS = constraints/mfit_3lane
VIEWS_RELEASE = views/1.4

# Outline: sized by the floorplan stage from the netlist until the RTL freeze
