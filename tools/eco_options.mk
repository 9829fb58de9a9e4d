# laypnr options of the functional ECO stages of release 1.1
#
# Only the ECO stages take this file as an input, so that a change here
# leaves the 1.0 stages as they are.

# Setup repair as laypnr does it by default, sizing every cell that the ECO
# frees together. With -few_cells, which changes a few cells at a time on the
# failing paths, the copied cones of the solver patch stayed 46 ps short.
export ECO_PATCH_SETUP_TOOL_ARGS =

# Pad only the ends that miss the hold margin, as in the 1.0 ECO stage.
export ECO_PATCH_HOLD_TOOL_ARGS = -hold_missed_only
