# After legalization: supplies, then a first setup repair

source $::env(FLOW_PROJECT)/flow/post_detail_place.tcl

# The placement stage repairs only slew and capacitance. At the top, the
# selects of the packer and the AXI master and the core reset fan out across
# the east column, and were left on weak buffers. Setup is repaired here with
# ideal clocks, so that placed timing shows what remains and the tree starts
# from it.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
