# Settings shared by both levels

export PLATFORM = asap7
export FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Synthesis
# The adder map and ABC's own pass in the generic script cost the slow corner
# too much at this clock, and the mix of Vts stays under the 35% SLVT budget.
# The first Vt gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Yosys's own Verilog reader stops on the constant functions of port_crc32,
# so the slang front end reads the RTL.
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 853

# Timing corners
# Repair runs at slow and fast; the typical list serves the abstract views.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The fakeregfile ships no layout.
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export FLOW_SCAN_EN_FREE = 1
export POST_FLOORPLAN_TCL = $(FLOW_PROJECT)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_PROJECT)/flow/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_PROJECT)/flow/post_detail_place.tcl

# Clock tree and repair
# Port budgets follow the built tree, so the SDC is read again after it and
# timing is repaired there instead of in the stock step. Macro clock pins
# that a level lists are hung on the tree afterwards, by a buffer of their own.
export PRE_CTS_TCL = $(FLOW_PROJECT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_PROJECT)/flow/post_cts.tcl
export CTS_TAP_BUFFER = BUFx8_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
