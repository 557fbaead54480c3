# Partition utilization target of 40%, far below the placed partition, for
# the floorplan report's failing case
set port_utilization 40.0
