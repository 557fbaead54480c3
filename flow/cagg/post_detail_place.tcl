# After legalization: supplies, then a first setup repair

source $::env(FLOW_PROJECT)/flow/post_detail_place.tcl

# The placement stage repairs only slew and capacitance. At the top, the
# selects of the packer and the AXI master and the core reset fan out across
# the east column, and were left on weak buffers. Setup is repaired here with
# ideal clocks, so that placed timing shows what remains and the tree starts
# from it.
#
# The stage reads the SDC that the floorplan wrote, from before the chains
# and their lock-up latches existed, and with scan_en free. The repair reads
# the committed SDC again as sign-off does in func: scan_en at 0 and the
# lock-up crossings bounded. Without that it stalled at -320 ps on scan
# inputs between trees, which only shift times at 100 MHz.
set scan_en_free $::env(FLOW_SCAN_EN_FREE)
unset ::env(FLOW_SCAN_EN_FREE)
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
set ::env(FLOW_SCAN_EN_FREE) $scan_en_free
detailed_placement
check_placement -verbose
global_connect
