# laypnr options of the stages after placement

# Bound the skew of the clock tree in ps. Unbounded, laypnr's tree builder
# spends skew on timing.
export CTS_TOOL_ARGS = -max_skew 30

# Pad only the ends that miss the hold margin in the ECO. By default laypnr
# also pads ends that meet it narrowly, which took 1,963 buffers for two
# failing ends in a trial.
export ECO_HOLD_TOOL_ARGS = -hold_missed_only
