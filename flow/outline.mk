# Frozen outline

# Core of the first full synthesis (89,158 cells: 13,034 um2 of standard cells
# and 8,427 um2 of macros) at 63% utilization, with the die 1.6 times as wide
# as tall once CORE_MARGIN is added on each side.
export CORE_WIDTH = 234.144
export CORE_HEIGHT = 145.260
