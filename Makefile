# Lemvig-CAGG build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
SIGNOFF ?= signoff

# The platform's list plus DFFHQx4, which Yosys would pick for every flop and
# which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"
PORT_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cagg_port/config.mk \
  WORK_HOME=$(CURDIR)/build/flow/cagg_port
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cagg/config.mk \
  WORK_HOME=$(CURDIR)/build/flow/cagg

PORT_RESULTS = build/flow/cagg_port/results/asap7/cagg_port/base
PORT_LOGS = build/flow/cagg_port/logs/asap7/cagg_port/base
TOP_RESULTS = build/flow/cagg/results/asap7/cagg/base
TOP_LOGS = build/flow/cagg/logs/asap7/cagg/base
VIEWS = build/flow/cagg_port/views

# Stage fingerprints
# Every flow stage runs through scripts/stages.py, which compares a
# fingerprint of the named stages' inputs with the one stored beside their
# results: the settings that the flow's variable table or the hook scripts
# tie to the stage, the files that those settings and the rules name, and the
# content of the earlier stages' results that the stage reads. A stage whose
# fingerprint changed is removed with every later stage of its level before
# the command runs. A stage that matches gets its results re-dated, so the
# flow's date rules leave it alone, and when every named stage matches the
# command does not run. Results without a fingerprint, from a folder built
# before them, are redone unless STAGES_ADOPT=1 is given once.
STAGES = python3 scripts/stages.py
PORT_STAGES = $(STAGES) --flow '$(PORT_FLOW)' --chain 'synth floorplan place cts grt route finish eco views'
TOP_STAGES = $(STAGES) --flow '$(TOP_FLOW)' --chain 'synth floorplan place cts clock_route grt route finish eco'

.PHONY: bench-mutants all synth-port place-port cts-port grt-port route-port final-port eco-port \
  image-port-routed image-top-routed \
  views-port synth-top place-top cts-top grt-top grt-repair-top grt-probe-top route-top final-top eco-top place \
  check-port check-top ci-flow early check-floorplan check-floorplan-port \
  check-floorplan-bad images \
  model bench ci clean-port clean-top

all: place

place: place-port place-top

# Partition
synth-port:
	$(PORT_STAGES) synth -- $(PORT_FLOW) synth

place-port:
	$(PORT_STAGES) synth floorplan place -- $(PORT_FLOW) place

# Clock tree, routing and GDS, each from the stage database before it
cts-port: place-port
	$(PORT_STAGES) cts -- $(PORT_FLOW) cts

grt-port: cts-port
	$(PORT_STAGES) grt -- $(PORT_FLOW) grt

route-port: grt-port
	$(PORT_STAGES) route -- $(PORT_FLOW) route

final-port: route-port
	$(PORT_STAGES) finish -- $(PORT_FLOW) finish

# ECO on the routed partition into the variant eco: scan port buffers, hold in
# shift and func, legalization and routing of the touched nets, then the
# flow's final report and GDS. The base stage files are only read.
# A second round (PORT_ECO_SECOND_ROUND, on by default; 0 leaves it out)
# works from the first round's extracted result: it repairs slew first, on
# the routed parasitics, and then setup and hold to their margins. The first
# round alone left hold at +11.8 ps (func) and +10.0 ps (shift) at FF
# (cagg_port-13), but in cagg_port-14 its reroute left 27 pins of one net up
# to 8 ps over the slew limit at FF. Each round's detailed route runs in
# sessions of its own (eco_detail_route below): in the session of the repair,
# a route that had stopped on a pin without access point (DRT-1231,
# cagg_port-12 to cagg_port-14) and was started again on every net stalled at
# 1,925 markers.
PORT_ECO_SECOND_ROUND ?= 1
PORT_ECO_FLOW = $(PORT_FLOW) FLOW_VARIANT=eco
PORT_ECO_RESULTS = build/flow/cagg_port/results/asap7/cagg_port/eco
PORT_ECO_LOGS = build/flow/cagg_port/logs/asap7/cagg_port/eco

# The ECO's detailed route (flow/eco_detail_route.tcl), each attempt in a
# session of its own: $(1) the variant's flow, $(2) its results, $(3) its logs,
# $(4) the stem of its logs.
# When the router stops on a pin without access point (DRT-1231), the pin is
# added to 6_eco_drt_pins.txt and the next session frees the nets of its cell
# before it routes. Four sessions at most; a stop for any other reason ends
# the step.
define eco_detail_route
	rm -f $(2)/6_eco_drt_pins.txt $(2)/6_1_fill.odb
	for attempt in 1 2 3 4; do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_detail_route.tcl RUN_LOG_NAME_STEM=$(4)$$attempt; \
	  test -f $(2)/6_1_fill.odb && break; \
	  grep -o 'DRT-1231] Pin [^ ]* does not' $(3)/$(4)$$attempt.log | cut -d' ' -f3 \
	    >> $(2)/6_eco_drt_pins.txt || { tail -30 $(3)/$(4)$$attempt.log; exit 1; }; \
	done; \
	test -f $(2)/6_1_fill.odb || { echo "ECO detailed route stopped on DRT-1231 in 4 sessions"; exit 1; }
endef

eco-port: final-port
	$(PORT_STAGES) eco -- $(MAKE) $(PORT_ECO_RESULTS)/6_final.odb

$(PORT_ECO_RESULTS)/6_final.odb: $(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.spef \
  $(PORT_RESULTS)/6_final.sdc flow/eco_shift.tcl flow/eco_route.tcl flow/eco_detail_route.tcl
	$(PORT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_eco_shift \
	  ECO_SOURCE=$(CURDIR)/$(PORT_RESULTS)/6_final.odb ECO_SPEF=$(CURDIR)/$(PORT_RESULTS)/6_final.spef \
	  ECO_PORT_BUFFERS="scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[3]"
	$(PORT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	  ECO_SPEF=$(CURDIR)/$(PORT_RESULTS)/6_final.spef
	$(call eco_detail_route,$(PORT_ECO_FLOW),$(PORT_ECO_RESULTS),$(PORT_ECO_LOGS),6_eco_drt)
	cp $(PORT_RESULTS)/6_final.sdc $(PORT_ECO_RESULTS)/6_1_fill.sdc
	$(PORT_ECO_FLOW) do-6_report do-gds
ifeq ($(PORT_ECO_SECOND_ROUND),1)
	$(PORT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route2 \
	  ECO_ROUTE_SOURCE=$(CURDIR)/$(PORT_ECO_RESULTS)/6_final.odb ECO_SPEF=$(CURDIR)/$(PORT_ECO_RESULTS)/6_final.spef
	$(call eco_detail_route,$(PORT_ECO_FLOW),$(PORT_ECO_RESULTS),$(PORT_ECO_LOGS),6_eco2_drt)
	$(PORT_ECO_FLOW) do-6_report do-gds
endif

# Picture of the routed partition for the documents
image-port-routed: eco-port
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen CHECK_ODB=$(PORT_ECO_RESULTS)/6_final.odb \
	  IMAGE=doc/images/cagg_port_routed.png WIDTH=300 \
	  openroad -no_init -no_splash -exit -threads 1 flow/save_routed_image.tcl > /dev/null
	convert doc/images/cagg_port_routed.png -colors 32 PNG8:doc/images/cagg_port_routed.png

# Constraints, macros and supplies of the placed partition in both modes,
# and its timing summary
check-port: place-port
	for mode in func shift; do \
	  $(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    CHECK_ODB=$(CURDIR)/$(PORT_RESULTS)/3_place.odb \
	    CHECK_SDC=$(CURDIR)/constraints/cagg_port.$$mode.sdc > /dev/null || \
	    { tail -40 $(PORT_LOGS)/check_$$mode.log; exit 1; }; \
	done
	python3 flow/scan_log.py $(PORT_LOGS)/check_func.log $(PORT_LOGS)/check_shift.log
	$(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_func \
	  CHECK_ODB=$(CURDIR)/$(PORT_RESULTS)/3_place.odb \
	  CHECK_SDC=$(CURDIR)/constraints/cagg_port.func.sdc > /dev/null
	sed -n '/=== summary/,/=== worst/p' $(PORT_LOGS)/report_func.log

# Abstract of the partition for the top: LEF and one Liberty view a corner,
# each written in a session of its own. VIEW_SOURCE names the stage database:
# by default the routed one after its ECO, a 3_ stage from the base run. A
# routed view reads the stage's SPEF, since the extraction in the view's own
# session leaves the timer without wire parasitics (35 to 85 ps short on the
# partition's clock-to-output at SS).
VIEW_SOURCE ?= 6_final
VIEW_PLACED = $(filter 3_%,$(VIEW_SOURCE))
VIEW_INPUTS = $(if $(VIEW_PLACED),$(PORT_RESULTS)/$(VIEW_SOURCE).odb,$(addprefix $(PORT_ECO_RESULTS)/$(VIEW_SOURCE),.odb .spef))

views-port:
	$(MAKE) $(if $(VIEW_PLACED),place-port,eco-port)
	$(PORT_STAGES) views -- $(MAKE) write-views-port VIEW_SOURCE=$(VIEW_SOURCE)

.PHONY: write-views-port
write-views-port: $(VIEW_INPUTS) flow/write_views.tcl
	mkdir -p $(VIEWS)
	for corner in slow typical fast; do \
	  $(if $(VIEW_PLACED),$(PORT_FLOW),$(PORT_ECO_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	    VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/$(VIEWS) VIEW_SOURCE=$(VIEW_SOURCE) \
	    $(if $(VIEW_PLACED),,VIEW_SPEF=$(CURDIR)/$(PORT_ECO_RESULTS)/$(VIEW_SOURCE).spef) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# CI stops at placement, so its views come from the placed partition.
early: VIEW_SOURCE = 3_place

clean-port:
	rm -rf build/flow/cagg_port

# Top
# The netlist alone needs no partition views: cagg_port is a black box.
synth-top:
	$(TOP_STAGES) synth -- $(TOP_FLOW) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v

# The top takes whatever views stand; make views-port renews them.
$(VIEWS)/cagg_port.lef:
	$(MAKE) views-port

place-top: $(VIEWS)/cagg_port.lef
	$(TOP_STAGES) synth floorplan place -- $(TOP_FLOW) place

check-top: place-top
	for mode in func shift; do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    CHECK_ODB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb \
	    CHECK_SDC=$(CURDIR)/constraints/cagg.$$mode.sdc > /dev/null || \
	    { tail -40 $(TOP_LOGS)/check_$$mode.log; exit 1; }; \
	done
	python3 flow/scan_log.py $(TOP_LOGS)/check_func.log $(TOP_LOGS)/check_shift.log
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_func \
	  CHECK_ODB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb \
	  CHECK_SDC=$(CURDIR)/constraints/cagg.func.sdc > /dev/null
	sed -n '/=== summary/,/=== worst/p' $(TOP_LOGS)/report_func.log

# Clock tree, routing and GDS of the top, each from the stage database before it
cts-top: place-top
	$(TOP_STAGES) cts -- $(TOP_FLOW) cts

# The top's global route runs flow/cagg/global_route_stage.tcl in place of
# the flow's stage, which stops on the top's residue of overflow after its
# route and writes no database (see the script).
grt-top: cts-top
	$(TOP_STAGES) clock_route grt -- $(MAKE) $(TOP_RESULTS)/5_1_grt.odb

# The clock nets are routed first, alone, global and detailed
# (flow/cagg/clock_route.tcl); the global route of the other nets keeps
# their wires, and its repair runs in a session of its own.
$(TOP_RESULTS)/5_0_clock_routed.odb: $(TOP_RESULTS)/4_cts.odb flow/cagg/global_route.tcl flow/cagg/clock_route.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cagg/clock_route.tcl RUN_LOG_NAME_STEM=5_0_clock_route

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/5_0_clock_routed.odb flow/cagg/global_route_stage.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cagg/global_route_stage.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cagg/global_route_stage.tcl RUN_LOG_NAME_STEM=5_1_grt_repair \
	  GRT_REPAIR_ONLY=1

# The repair after the global route alone, on the routes that an earlier run
# of the stage saved (5_1_grt_unrepaired.odb); it writes 5_1_grt.odb.
grt-repair-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cagg/global_route_stage.tcl RUN_LOG_NAME_STEM=5_1_grt_repair \
	  GRT_REPAIR_ONLY=1

# A stand-alone global route with five extra rounds on the placed top
# (PROBE_STAGE = 3_place) or its clock tree (4_cts), to judge a placement in
# minutes; it writes only its log and congestion report.
PROBE_STAGE ?= 3_place
grt-probe-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cagg/global_route_stage.tcl RUN_LOG_NAME_STEM=grt_probe_$(PROBE_STAGE) \
	  PROBE_STAGE=$(PROBE_STAGE)

# The top's detailed route: the router's iterations up to TOP_ROUTE_ITERATIONS
# (the flow's default of 64), no antenna rounds, since the platform has no
# antenna diode and the flow's rounds would only run the whole route again.
# Its DRC report is written after every iteration from the second on. On
# cagg-14's global route with every second M5 strap pair removed (cagg-20, 11
# threads) iteration 0 took 61 minutes and left 57,971 markers, iteration 1
# 76 minutes and 11,589; the whole route is estimated at four to five hours
# and needs about 30 GB. TOP_ROUTE_ITERATIONS = 0 runs the first iteration
# alone, to judge a placement or grid in about an hour.
TOP_ROUTE_ITERATIONS ?= 64

route-top: grt-top
	$(TOP_STAGES) route -- $(TOP_FLOW) SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	  DETAILED_ROUTE_ARGS="-droute_end_iter $(TOP_ROUTE_ITERATIONS) -drc_report_iter_step 1 -verbose 1" \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-top: route-top
	$(TOP_STAGES) finish -- $(TOP_FLOW) finish

# ECO on the routed top into the variant eco, with the partition's scripts:
# hold in shift and func, setup, legalization and routing of the touched nets,
# then the flow's final report and GDS. Scan inputs that the hold repair
# leaves short get chains of HB4xp67 delay cells (flow/eco_hold_chains.tcl).
# The scan inputs of the top's own chains (scan_in[32] to scan_in[47]) meet a
# scan flop directly, since the flow buffered the ports before the chains were
# stitched; they get a buffer here. The other chains start and end inside the
# partitions, whose ports are buffered, and the flow put a buffer on every
# scan output. The top's slew repair is left out (ECO_REPAIR_DESIGN = 0).
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco
TOP_ECO_RESULTS = build/flow/cagg/results/asap7/cagg/eco
TOP_ECO_LOGS = build/flow/cagg/logs/asap7/cagg/eco
TOP_SCAN_IN_BUFFERS = $(foreach chain,32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47,scan_in[$(chain)])

eco-top: final-top
	$(TOP_STAGES) eco -- $(MAKE) $(TOP_ECO_RESULTS)/6_final.odb

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
  $(TOP_RESULTS)/6_final.sdc flow/eco_shift.tcl flow/eco_route.tcl flow/eco_detail_route.tcl \
  flow/eco_hold_chains.tcl
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_eco_shift \
	  ECO_SOURCE=$(CURDIR)/$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef \
	  ECO_PORT_BUFFERS="$(TOP_SCAN_IN_BUFFERS)" ECO_HOLD_CHAIN_CELL=HB4xp67_ASAP7_75t_R
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	  ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef ECO_SETUP_MARGIN=20 ECO_REPAIR_DESIGN=0
	$(call eco_detail_route,$(TOP_ECO_FLOW),$(TOP_ECO_RESULTS),$(TOP_ECO_LOGS),6_eco_drt)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ECO_FLOW) do-6_report do-gds

clean-top:
	rm -rf build/flow/cagg

# CI
ci-flow:
	rm -rf build/flow/cagg_port
	$(MAKE) check-port

early: views-port synth-top
	$(SIGNOFF) run signoff/cagg_port.toml --early $(PORT_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/cagg.toml --early $(TOP_RESULTS)/1_2_yosys.v

check-floorplan: check-floorplan-port
	CHECK_LEVEL=cagg openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-port:
	CHECK_LEVEL=cagg_port openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The floorplan check must fail on settings whose core gives about 70%.
check-floorplan-bad:
	! CHECK_LEVEL=cagg_port CAGG_PORT_CONFIG=tests/cases/cagg_port_utilization_70.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	@echo "floorplan check failed on the 70% settings, as it must"

# Placement pictures for the documents, small enough to commit
# Picture of the routed top for the documents, from the ECO'd database where
# it stands and the routed one otherwise
TOP_ROUTED_ODB = $(firstword $(wildcard $(TOP_ECO_RESULTS)/6_final.odb) $(TOP_RESULTS)/6_final.odb)

image-top-routed:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen CHECK_ODB=$(TOP_ROUTED_ODB) \
	  IMAGE=doc/images/cagg_routed.png WIDTH=900 \
	  openroad -no_init -no_splash -exit -threads 1 flow/save_routed_image.tcl > /dev/null
	convert doc/images/cagg_routed.png -colors 32 PNG8:doc/images/cagg_routed.png

images:
	mkdir -p doc/images
	for entry in cagg_port:300 cagg:900; do \
	  level=$${entry%%:*}; width=$${entry##*:}; \
	  CHECK_ODB=build/flow/$$level/results/asap7/$$level/base/3_place.odb \
	    BOXES=build/flow/$$level/placed_boxes.txt \
	    openroad -no_init -no_splash -exit -threads 1 flow/save_image.tcl > /dev/null && \
	  klayout -b -r flow/draw_image.py -rd BOXES=build/flow/$$level/placed_boxes.txt \
	    -rd IMAGE=doc/images/$${level}_placed.png -rd WIDTH=$$width || exit 1; \
	done

model:
	command -v rumur > /dev/null || { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	bash model/murphi/run.sh

bench:
	$(SIGNOFF) run signoff/cagg.toml --only lock,design,bench --out build/signoff/bench

# The bench passes, so mutants and coverage join the landing check.
bench-mutants:
	$(SIGNOFF) run signoff/cagg.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

# CI places only the partition; the top is checked by check-floorplan.
ci: bench-mutants ci-flow early check-floorplan-port check-floorplan-bad \
  four-state four-state-bad scan-shift-port scan-shift-bad scan-shift-exception-bad \
  report-cells-bad report-floorplan-bad flat-timing-bad check-stages check-stages-bad

.PHONY: four-state four-state-bad scan-shift-port scan-shift-bad scan-shift-exception-bad \
  check-stages check-stages-bad

# Stage fingerprints on a stand-in flow of four stages and an ECO rule in a
# throw-away folder: touched inputs, a comment and another thread count redo
# nothing, a changed input redoes its stage and the later ones only, and a
# missing input stops the call.
check-stages:
	scripts/check_stages.sh

# The self-test must fail on a variable table that ties the placement
# density to the clock tree stage.
check-stages-bad:
	scripts/check_stages.sh tests/cases/stages_table_density_in_cts.yaml; test $$? -eq 1
	@echo "stage self-test failed with the placement density tied to the clock tree, as it must"

# Four-state reset runs in Icarus
four-state:
	scripts/four_state.sh cagg_port
	scripts/four_state.sh cagg

# Each run must fail with one reset left unasserted.
four-state-bad:
	scripts/four_state.sh cagg tests/cases/four_state_cagg_cfg_reset_unasserted.args; test $$? -eq 1
	scripts/four_state.sh cagg_port tests/cases/four_state_cagg_port_rx_reset_unasserted.args; test $$? -eq 1
	@echo "four-state runs failed with a reset left unasserted, as they must"

# Scan shift through every chain of the placed partition. The flow is not
# rerun here; the database and the stitch log can be given as copies.
SCAN_PORT_ODB ?= $(PORT_RESULTS)/3_place.odb
SCAN_PORT_LOG ?= $(PORT_LOGS)/3_3_place_gp.log

scan-shift-port:
	scripts/scan_shift.sh cagg_port $(SCAN_PORT_ODB) $(SCAN_PORT_LOG)

# The shift must fail with two chains crossed in the netlist.
scan-shift-bad:
	scripts/scan_shift.sh cagg_port $(SCAN_PORT_ODB) $(SCAN_PORT_LOG) \
	  tests/cases/scan_shift_swap_link.tcl; test $$? -eq 1
	@echo "scan shift failed with two chains crossed, as it must"

# The shift must fail when a hold false path names the scan inputs of chain
# flops, which the run then holds at X.
scan-shift-exception-bad:
	SCAN_SHIFT_SDC=tests/cases/cagg_port_shift_hold_exception_on_chain.sdc \
	  SCAN_SHIFT_BUILD=build/own_sim/scan_cagg_port_exception \
	  scripts/scan_shift.sh cagg_port $(SCAN_PORT_ODB) $(SCAN_PORT_LOG); test $$? -eq 1
	@echo "scan shift failed with a hold false path on chain inputs, as it must"

# Scan shift through every chain of the placed top, the partition chains
# included, with the partition netlist from SCAN_PORT_ODB and SCAN_PORT_LOG.
# A run takes about 25 minutes in Icarus, so ci does not include it.
.PHONY: scan-shift-top scan-shift-top-bad

SCAN_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
SCAN_TOP_LOG ?= $(TOP_LOGS)/3_3_place_gp.log
SCAN_SHIFT_TOP = SCAN_PORT_ODB=$(SCAN_PORT_ODB) SCAN_PORT_LOG=$(SCAN_PORT_LOG) \
  scripts/scan_shift.sh cagg $(SCAN_TOP_ODB) $(SCAN_TOP_LOG)

scan-shift-top:
	$(SCAN_SHIFT_TOP)

# The shift must fail with a top chain and a partition chain crossed.
scan-shift-top-bad:
	$(SCAN_SHIFT_TOP) tests/cases/scan_shift_top_swap_link.tcl; test $$? -eq 1
	@echo "scan shift of the top failed with a top and a partition chain crossed, as it must"

# Physical reports
# Each session keeps its log in REPORTS and shows its report and any error.
# They read the routed databases unless PORT_ODB, TOP_ODB or PORT_CTS_ODB
# names another stage. With PORT_SPEF or TOP_SPEF left empty, the clock report
# estimates parasitics from placement.
REPORTS ?= build/reports
PORT_ODB ?= $(PORT_ECO_RESULTS)/6_final.odb
PORT_CTS_ODB ?= $(PORT_RESULTS)/4_cts.odb
PORT_PLACED_ODB ?= $(PORT_RESULTS)/3_place.odb
PORT_SPEF ?= $(PORT_ECO_RESULTS)/6_final.spef
PORT_NETLIST ?= $(PORT_ECO_RESULTS)/6_final.v
TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_PLACED_ODB ?= $(TOP_RESULTS)/3_place.odb
REPORT_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 1
REPORT_STA = FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit
REPORT_SHOW = awk '/^=== /{shown = 1} (shown && !/^Warning|^\[WARNING/) || /^Error|^\[ERROR/'

.PHONY: report-cells-port report-cells-top report-cells-bad \
  report-hold-port report-hold-top report-hold-bad \
  report-clocks-port report-clocks-top report-clocks-bad \
  report-floorplan-port report-floorplan-top report-floorplan-bad \
  report-regions-top report-regions-bad \
  flat-timing flat-timing-port flat-timing-placed flat-timing-bad reports

reports: report-cells-port report-clocks-port report-floorplan-port flat-timing-port \
  report-cells-top report-clocks-top report-floorplan-top report-regions-top flat-timing \
  report-hold-port report-hold-top

report-cells-port report-cells-top: report-cells-%:
	@mkdir -p $(REPORTS)
	@level=$(if $(filter port,$*),cagg_port,cagg); \
	LEVEL=$$level CHECK_ODB=$(if $(filter port,$*),$(PORT_ODB),$(TOP_ODB)) \
	  $(REPORT_OPENROAD) scripts/report_cells.tcl > $(REPORTS)/cells_$$level.log 2>&1; \
	status=$$?; $(REPORT_SHOW) $(REPORTS)/cells_$$level.log; exit $$status

# Hold buffers by class of path, after the cell report that counts them, on
# the final database of each level (the top's after its ECO where it stands)
HOLD_TOP_ODB ?= $(TOP_ROUTED_ODB)
HOLD_REPORT = LEVEL=$$level CHECK_ODB=$$odb $(REPORT_OPENROAD) scripts/report_cells.tcl > $$log 2>&1; \
	cells=$$?; \
	LEVEL=$$level CHECK_ODB=$$odb CELL_LOG=$$log $(REPORT_OPENROAD) scripts/report_hold_buffers.tcl >> $$log 2>&1; \
	classes=$$?; status=$$(( cells || classes ))

report-hold-port report-hold-top: report-hold-%:
	@mkdir -p $(REPORTS)
	@level=$(if $(filter port,$*),cagg_port,cagg); odb=$(if $(filter port,$*),$(PORT_ODB),$(HOLD_TOP_ODB)); \
	log=$(REPORTS)/hold_$$level.log; $(HOLD_REPORT); $(REPORT_SHOW) $$log; exit $$status

# One corner a session, and every corner runs before the target fails.
report-clocks-port report-clocks-top: report-clocks-%:
	@mkdir -p $(REPORTS)
	@level=$(if $(filter port,$*),cagg_port,cagg); failed=0; \
	for corner in SS TT FF; do \
	  LEVEL=$$level CORNER=$$corner VIEWS=$(CURDIR)/$(VIEWS) \
	    CHECK_ODB=$(if $(filter port,$*),$(PORT_ODB),$(TOP_ODB)) \
	    SPEF=$(if $(filter port,$*),$(PORT_SPEF),$(TOP_SPEF)) \
	    $(REPORT_OPENROAD) scripts/report_clocks.tcl > $(REPORTS)/clocks_$${level}_$$corner.log 2>&1 || failed=1; \
	  $(REPORT_SHOW) $(REPORTS)/clocks_$${level}_$$corner.log; \
	done; exit $$failed

report-floorplan-port report-floorplan-top: report-floorplan-%:
	@mkdir -p $(REPORTS)
	@level=$(if $(filter port,$*),cagg_port,cagg); \
	LEVEL=$$level CHECK_ODB=$(if $(filter port,$*),$(PORT_ODB),$(TOP_ODB)) \
	  $(REPORT_OPENROAD) scripts/report_floorplan.tcl > $(REPORTS)/floorplan_$$level.log 2>&1; \
	status=$$?; $(REPORT_SHOW) $(REPORTS)/floorplan_$$level.log; exit $$status

# Standard-cell area by unit and utilization by placement region of the top,
# after its tree and repair (or of any database given as TOP_REGIONS_ODB)
TOP_REGIONS_ODB ?= $(TOP_RESULTS)/4_cts.odb
REPORT_PYTHON = openroad -python -no_splash -exit

# DRC_REPORT may name a detailed router's report, whose markers are then
# counted by region.
report-regions-top:
	@mkdir -p $(REPORTS)
	@LEVEL=cagg CHECK_ODB=$(TOP_REGIONS_ODB) DRC_REPORT=$(DRC_REPORT) \
	  $(REPORT_PYTHON) scripts/report_regions.py > $(REPORTS)/regions_cagg.log 2>&1; \
	status=$$?; $(REPORT_SHOW) $(REPORTS)/regions_cagg.log; exit $$status

# Both modes at every corner, one session each
FLAT_RUN = failed=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	  log=$(REPORTS)/flat_$${FLAT_LEVEL}_$${mode}_$$corner.log; \
	  LEVEL=$$FLAT_LEVEL MODE=$$mode CORNER=$$corner \
	    $(REPORT_STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  $(REPORT_SHOW) $$log; \
	done; done; exit $$failed

flat-timing:
	@mkdir -p $(REPORTS)
	@export FLAT_LEVEL=cagg TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	  PORT_NETLIST=$(PORT_NETLIST) PORT_SPEF=$(PORT_SPEF); $(FLAT_RUN)

flat-timing-port:
	@mkdir -p $(REPORTS)
	@export FLAT_LEVEL=cagg_port PORT_NETLIST=$(PORT_NETLIST) PORT_SPEF=$(PORT_SPEF); $(FLAT_RUN)

# Before routing: netlists and estimated parasitics of the partition after
# its tree and of the placed top
flat-timing-placed:
	@mkdir -p $(REPORTS)
	CHECK_ODB=$(PORT_CTS_ODB) NETLIST=$(REPORTS)/cagg_port_placed.v \
	  SPEF=$(REPORTS)/cagg_port_placed.spef $(REPORT_OPENROAD) scripts/write_placed_parasitics.tcl \
	  > $(REPORTS)/placed_parasitics_cagg_port.log 2>&1 || { tail -5 $(REPORTS)/placed_parasitics_cagg_port.log; exit 1; }
	CHECK_ODB=$(TOP_PLACED_ODB) NETLIST=$(REPORTS)/cagg_placed.v \
	  SPEF=$(REPORTS)/cagg_placed.spef VIEWS=$(CURDIR)/$(VIEWS) $(REPORT_OPENROAD) scripts/write_placed_parasitics.tcl \
	  > $(REPORTS)/placed_parasitics_cagg.log 2>&1 || { tail -5 $(REPORTS)/placed_parasitics_cagg.log; exit 1; }
	@export FLAT_LEVEL=cagg TOP_NETLIST=$(REPORTS)/cagg_placed.v TOP_SPEF=$(REPORTS)/cagg_placed.spef \
	  PORT_NETLIST=$(REPORTS)/cagg_port_placed.v PORT_SPEF=$(REPORTS)/cagg_port_placed.spef; $(FLAT_RUN)

# Failing cases: each report must stop on its bad input, for the reason given.
REPORT_BAD = $(REPORT_SHOW) $(REPORTS)/$@.log; \
	if [ $$status -eq 0 ]; then echo "$@: the report passed on a bad input"; exit 1; fi; \
	grep -q "$$expected" $(REPORTS)/$@.log || { echo "$@: failed, but not with '$$expected'"; exit 1; }; \
	echo "$@: failed as it must"

report-cells-bad:
	@mkdir -p $(REPORTS)
	@LEVEL=cagg_port CHECK_ODB=$(PORT_PLACED_ODB) REPORT_SETTINGS=tests/cases/cells_slvt_1pct.tcl \
	  $(REPORT_OPENROAD) scripts/report_cells.tcl > $(REPORTS)/$@.log 2>&1; \
	status=$$?; expected="MISS SLVT share"; $(REPORT_BAD)

# A hold buffer budget of 0.1% must fail the partition, and the class split
# must fail against a cell report that counts one buffer.
report-hold-bad:
	@mkdir -p $(REPORTS)
	@level=cagg_port; odb=$(PORT_ODB); log=$(REPORTS)/$@.log; \
	export REPORT_SETTINGS=tests/cases/hold_budget_0p1pct.tcl; $(HOLD_REPORT); \
	expected="MISS hold buffer area"; $(REPORT_BAD)
	@sed 's/^hold buffers [0-9]* /hold buffers 1 /' $(REPORTS)/$@.log > $(REPORTS)/$@-count.cells
	@log=$(REPORTS)/$@-count.log; \
	LEVEL=cagg_port CHECK_ODB=$(PORT_ODB) CELL_LOG=$(REPORTS)/$@-count.cells \
	  $(REPORT_OPENROAD) scripts/report_hold_buffers.tcl > $$log 2>&1; status=$$?; \
	$(REPORT_SHOW) $$log; \
	if [ $$status -eq 0 ]; then echo "$@: the class split passed against a count of one"; exit 1; fi; \
	grep -q "FAIL hold classes" $$log || { echo "$@: the class split failed, but not with 'FAIL hold classes'"; exit 1; }; \
	echo "$@: the class split failed against a count of one, as it must"

report-clocks-bad:
	@mkdir -p $(REPORTS)
	@LEVEL=cagg_port CORNER=SS CHECK_ODB=$(PORT_CTS_ODB) REPORT_SETTINGS=tests/cases/clocks_rx_skew_5ps.tcl \
	  $(REPORT_OPENROAD) scripts/report_clocks.tcl > $(REPORTS)/$@.log 2>&1; \
	status=$$?; expected="MISS rx_clk skew"; $(REPORT_BAD)

report-floorplan-bad:
	@mkdir -p $(REPORTS)
	@LEVEL=cagg_port CHECK_ODB=$(PORT_PLACED_ODB) REPORT_SETTINGS=tests/cases/floorplan_utilization_40.tcl \
	  $(REPORT_OPENROAD) scripts/report_floorplan.tcl > $(REPORTS)/$@.log 2>&1; \
	status=$$?; expected="FAIL cagg_port: utilization"; $(REPORT_BAD)

# A ceiling of 10% must fail every region that holds logic, and a router
# report with a line it cannot read must stop the count.
report-regions-bad:
	@mkdir -p $(REPORTS)
	@LEVEL=cagg CHECK_ODB=$(TOP_REGIONS_ODB) REPORT_SETTINGS=tests/cases/regions_ceiling_10.py \
	  $(REPORT_PYTHON) scripts/report_regions.py > $(REPORTS)/$@.log 2>&1; \
	status=$$?; expected="MISS region utilization: queue channel 1"; $(REPORT_BAD)
	@LEVEL=cagg CHECK_ODB=$(TOP_REGIONS_ODB) DRC_REPORT=tests/cases/regions_drc_unread.rpt \
	  $(REPORT_PYTHON) scripts/report_regions.py > $(REPORTS)/$@.log 2>&1; \
	status=$$?; expected="line 6 is not read"; $(REPORT_BAD)

# The synthesized netlists serve, since the check stops before parasitics.
flat-timing-bad:
	@mkdir -p $(REPORTS)
	@LEVEL=cagg MODE=func CORNER=SS TOP_NETLIST=$(TOP_RESULTS)/1_2_yosys.v TOP_SPEF=$(TOP_SPEF) \
	  PORT_NETLIST=$(PORT_RESULTS)/1_2_yosys.v PORT_SPEF=$(PORT_SPEF) \
	  REPORT_SETTINGS=tests/cases/flat_timing_nine_ports.tcl \
	  $(REPORT_STA) scripts/flat_timing.tcl > $(REPORTS)/$@.log 2>&1; \
	status=$$?; expected="has no partition u_port8"; $(REPORT_BAD)

# Hand-off sets
# Each level's set is built from its final database (after its ECO where one
# stands) into HANDOFF/LEVEL: copies of the database, GDS, netlist, SPEF and
# SDCs, a LEF abstract and one Liberty view a corner, with the pin check and
# the Liberty check of each corner. The top's views read the partition's
# hand-off views, so the partition goes first. Every level runs before the
# target fails.
HANDOFF ?= build/handoff
HANDOFF_LEVELS ?= cagg_port cagg

.PHONY: handoff handoff-bad

handoff:
	@failed=""; for level in $(HANDOFF_LEVELS); do \
	  FLOW_HOME=$(FLOW_HOME) DONT_USE="$(DONT_USE)" HANDOFF=$(HANDOFF) \
	    scripts/handoff_build.sh $$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: failed:$$failed"; exit 1; fi; \
	echo "handoff: every level passed"

# The pin check must fail on the partition's LEF with q_valid renamed, and
# the Liberty check on its slow view with the setup of q_ready 100 ps later,
# each against the partition's own hand-off set.
HANDOFF_BAD = $(HANDOFF)/bad
HANDOFF_EXPECT = cat $$log; \
	if [ $$status -eq 0 ]; then echo "$@: the check passed on a bad input"; exit 1; fi; \
	grep -q "$$expected" $$log || { echo "$@: failed, but not with '$$expected'"; exit 1; }

handoff-bad:
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)
	@sed -e 's/^\(  PIN\|  END\) q_valid$$/\1 q_valid_renamed/' $(HANDOFF)/cagg_port/cagg_port.lef > $(HANDOFF_BAD)/cagg_port.lef
	@log=$(HANDOFF_BAD)/pins.log; \
	python3 scripts/handoff_check_pins.py $(HANDOFF_BAD)/cagg_port.lef $(HANDOFF)/cagg_port/cagg_port.v cagg_port > $$log 2>&1; \
	status=$$?; expected="FAIL pins: LEF pin q_valid_renamed has no port in the netlist"; $(HANDOFF_EXPECT)
	@python3 tests/cases/handoff_shift_arc.py $(HANDOFF)/cagg_port/cagg_port_slow.lib q_ready core_clk setup_rising \
	  rise_constraint 100 > $(HANDOFF_BAD)/cagg_port_slow.lib
	@log=$(HANDOFF_BAD)/liberty.log; \
	python3 scripts/handoff_check_liberty.py $(HANDOFF_BAD)/cagg_port_slow.lib $(HANDOFF)/cagg_port/checks/timing_slow.log \
	  > $$log 2>&1; \
	status=$$?; expected="FAIL timing: cagg_port slow q_ready setup rise"; $(HANDOFF_EXPECT)
	@echo "handoff-bad: the pin and Liberty checks failed on their bad inputs, as they must"

# Sign-off of both levels
# Rebuilds each level to GDS where its inputs changed, then runs the sign-off
# command on each level and the project's own reports and simulations on the
# routed databases. Independent steps run side by side in three phases, each
# step with its own log and time in $(SIGNOFF_OUT)/steps (times.txt): the
# partition's flow beside the top's synthesis; then the top's flow beside the
# partition's sign-off and reports; then the top's sign-off beside its
# reports. Every step runs before the target fails, and each failure is named
# at the end. PORT_CORES and TOP_CORES split the machine between the levels.
SIGNOFF_OUT ?= build/signoff/full
PORT_CORES ?= 4
TOP_CORES ?= 11
SIGNOFF_JOBS ?= $(NUM_CORES)
RUN_STEPS = scripts/run_steps.sh $(SIGNOFF_OUT)/steps

.PHONY: signoff reports-port reports-top signoff-port signoff-top scan-shift-port-routed scan-shift-top-routed

reports-port: report-cells-port report-clocks-port report-floorplan-port flat-timing-port
reports-top: report-cells-top report-clocks-top report-floorplan-top report-regions-top flat-timing

signoff:
	@rm -f $(SIGNOFF_OUT)/steps/times.txt; failed=""; \
	$(RUN_STEPS) "eco-port NUM_CORES=$(NUM_CORES)" "synth-top NUM_CORES=1" || failed="$$failed phase-1"; \
	$(RUN_STEPS) "views-port NUM_CORES=$(PORT_CORES)" || failed="$$failed views-port"; \
	$(RUN_STEPS) "final-top NUM_CORES=$(TOP_CORES)" "signoff-port SIGNOFF_JOBS=$(PORT_CORES)" \
	  "reports-port -k" "four-state" "scan-shift-port-routed" || failed="$$failed phase-2"; \
	$(RUN_STEPS) "signoff-top SIGNOFF_JOBS=$(NUM_CORES)" "reports-top -k" "scan-shift-top-routed" || failed="$$failed phase-3"; \
	cat $(SIGNOFF_OUT)/steps/times.txt; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed (see $(SIGNOFF_OUT)/steps)"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-port:
	$(SIGNOFF) run signoff/cagg_port.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/cagg_port

signoff-top:
	$(SIGNOFF) run signoff/cagg.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/cagg

scan-shift-port-routed:
	$(MAKE) scan-shift-port SCAN_PORT_ODB=$(PORT_ECO_RESULTS)/6_final.odb

scan-shift-top-routed:
	$(MAKE) scan-shift-top SCAN_PORT_ODB=$(PORT_ECO_RESULTS)/6_final.odb SCAN_TOP_ODB=$(TOP_RESULTS)/6_final.odb

# Feed points of the top's supply nets, pasted under [power] in signoff/cagg.toml
.PHONY: power-sources-top
power-sources-top:
	CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb OUT=build/power_sources_cagg.toml openroad -no_init -no_splash -exit -threads 1 scripts/power_sources.tcl
