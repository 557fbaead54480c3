# Partition hold buffer budget of 0.1% of standard-cell area, which the
# partition exceeds, for the hold buffer report's failing case
set budget(cagg_port,hold_area) 0.1
