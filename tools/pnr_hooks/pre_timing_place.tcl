# Timing-driven placement

# Let the placer swap pins and rebuild cones while it places for timing. Without it the
# sequencer's configuration compares stayed about 150 ps short after placement.
set_opt_config -placement_remap 1
