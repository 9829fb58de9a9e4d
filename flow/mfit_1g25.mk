# Configuration mfit_1g25: the two-lane grade at 1.25 GHz (release 1.3)

BUILD = build/mfit_1g25
DESIGN_RECORD = design.json
CONSTRAINTS = constraints/mfit_1g25
VIEWS_RELEASE = views/1.3.1

# Frozen outline
# Core of the synthesized netlist with its flops swapped to scan flops
# (86,8xx cells: 14,114 um2 of standard cells and 8,427 um2 of macros) at 63%
# utilization, with the die 1.6 times as wide as tall once CORE_MARGIN is
# added on each side.
export CORE_WIDTH = 239.760
export CORE_HEIGHT = 149.040
