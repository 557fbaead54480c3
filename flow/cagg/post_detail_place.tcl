# After legalization: supplies, then a first setup repair

source $::env(FLOW_PROJECT)/flow/post_detail_place.tcl

# The placement stage repairs only slew and capacitance. At the top, the
# selects of the packer and the AXI master and the core reset fan out across
# the east column, and were left on weak buffers. Setup is repaired here with
# ideal clocks, so that placed timing shows what remains and the tree starts
# from it.
#
# The repair holds scan_en at 0, as sign-off does in func. Left free, the scan
# inputs at each change of tree are timed at the core period, which they never
# see since shift runs at 100 MHz, and the repair stalled on them at -320 ps
# while the functional paths kept their weak buffers.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
