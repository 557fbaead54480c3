# cagg, the top level with eight cagg_port partitions

include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export DESIGN_NAME = cagg
export DESIGN_NICKNAME = cagg
export FLOW_LEVEL_DIR = $(FLOW_PROJECT)/flow/cagg

# The partitions are hardened apart: synthesis sees cagg_port as a black box
# and the later steps take its abstract views. The front end still elaborates
# the partition's RTL, so the register file's Liberty is listed as well.
export VERILOG_FILES = $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv))
export SYNTH_BLACKBOXES = cagg_port
export SYNTH_CANONICALIZE_TCL = $(FLOW_LEVEL_DIR)/synth_canonicalize.tcl
export SDC_FILE = $(FLOW_PROJECT)/constraints/cagg.func.sdc
export FLOW_SDC = $(SDC_FILE)

PORT_VIEWS ?= $(FLOW_PROJECT)/build/flow/cagg_port/views
SRAMS = fakeram_256x128 fakeram7_2048x39 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(PORT_VIEWS)/cagg_port.lef
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS) fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
# The partition's layout, after its ECO, for the top's GDS merge
PORT_GDS ?= $(FLOW_PROJECT)/build/flow/cagg_port/results/asap7/cagg_port/eco/6_final.gds
export ADDITIONAL_GDS = $(PORT_GDS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/cagg_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/cagg_port_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/cagg_port_typical.lib

# Floorplan (see flow/cagg/plan.tcl)
export DIE_AREA = 0 0 559.872 280.8
export CORE_AREA = 1.08 1.08 558.792 279.72
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(FLOW_LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_LEVEL_DIR)/regions.tcl
export PRE_TAPCELL_TCL = $(FLOW_LEVEL_DIR)/channels.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_LEVEL_DIR)/detail_place.tcl
export PDN_TCL = $(FLOW_LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LEVEL_DIR)/band_straps.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Placement
export PLACE_DENSITY = 0.60
# The merge's registers in a region of their own, between these heights (um),
# across the column's west and middle thirds (flow/cagg/regions.tcl). A
# global route on the placement (make grt-probe-top) left 1,471 overflow
# with the merge at the column's north end (cagg-23) and 707 with it here
# (cagg-25), for 5% more wire; placement timing -26.2 ps at 2 endpoints
# against +0.0 ps.
export TOP_MERGE_ROWS = 100 205

# The AXI register bank crowds its pins, and the detailed placer's stock reach
# of 500 sites and 100 rows left four of its flops unplaced (DPL-0036).
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 300}
# The clock tree step drops the placement stage's settings, so its hook reads
# the same reach under a name of the project's own.
export FLOW_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
export POST_DETAIL_PLACE_TCL = $(FLOW_LEVEL_DIR)/post_detail_place.tcl

# Clock tree
# The SRAMs and the partitions come off the tree before it is built and are
# tapped after it: the SRAMs 50 ps ahead of the registers that drive them, a
# partition's clock pins ahead by the partition's own insertion in its slow
# view, so that its registers line up with the top's. core_clk is built to
# 600 ps at the slow corner, and each rxN_clk to the 350 ps of the partition
# pin's tree, so that cagg_rx_stage lines up with the partition behind it.
export CTS_EARLY_MACROS = $(SRAMS) cagg_port
export CTS_EARLY_TAP_PS = 50
export CTS_BLOCK_VIEWS = cagg_port $(PORT_VIEWS)/cagg_port_slow.lib
export CTS_EARLY_TAP_REACH_UM = 150
export CLOCK_INSERTION_PS = core_clk 600 $(foreach port,0 1 2 3 4 5 6 7,rx$(port)_clk 350)
# Partition 0's core_clk pin, 570 um of trunk from the clock port, wants
# 343 ps at SS once the partition's views carry its wires; its trunk of eight
# BUFx8_ASAP7_75t_L stages reached it 48.7 ps late (cagg-19). The same trunk
# in SLVT reaches it 66.7 ps sooner (probe on cagg-14's tree), and taps that
# come early are padded to their goal.
export CTS_TRUNK_BUFFER = BUFx8_ASAP7_75t_SL
# Leaves more than 25 ps (about one stage) after their clock's mean are tried
# on earlier tree nets nearby (flow/post_cts.tcl). After cagg-23's tree, 54 of
# the 959 core_clk leaves ran 30 to 133 ps late, most of them in the AXI
# corner, and the register spread was 171.7 ps at SS.
export CTS_LATE_LEAF_PS = 25

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL_DIR)/global_route.tcl
# The first global route after the top's tree was still removing overflow in
# its extra iterations after 24 minutes. It now stops after 15 and reports what
# overflow remains, which detailed routing then has to clear.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
# The clock nets are routed alone before the rest (flow/cagg/clock_route.tcl).
# Among the signal nets they detoured: core_clk skew 260.8 ps at SS on
# cagg-28's global routes, against 74.2 ps on their own detailed routes
# (cagg-29, extracted).
export CLOCK_ROUTE_FIRST = 1
# The stock stage's repair after the route took about a minute for every
# 1,000 of the top's 118,000 nets in repair_design alone (cagg-09, 11
# threads), having repaired 102 nets in its first 24,000, so it is skipped.
# The top's own stage runs the flow's timing repair alone instead, for setup
# and then hold, and routes the changed nets again: on cagg-13's tree with the
# present routing layers (cagg-17, 5 threads) setup went from -161.8 ps at 803
# endpoints to -122.1 ps at one in 15 minutes.
export SKIP_INCREMENTAL_REPAIR = 1
export FLOW_GRT_REPAIR_TIMING = 1
