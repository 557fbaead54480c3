# Stand-in for the flow in the stage fingerprint self-test: four stages, each
# rebuilt by the dates of its inputs like the flow's own rules, and each
# writing what it read into its result

FLOW_HOME := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
include $(DESIGN_CONFIG)

export WORK_HOME ?= .
export FLOW_VARIANT ?= base
export SCRIPTS_DIR = $(FLOW_HOME)/scripts
export RESULTS_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
export LOG_DIR = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

ran = mkdir -p $(RESULTS_DIR) && echo $(1) >> $(WORK_HOME)/ran.log

.PHONY: synth floorplan place cts
synth: $(RESULTS_DIR)/1_2_yosys.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/1_2_yosys.v: $(VERILOG_FILES) $(SDC_FILE)
	$(call ran,synth)
	{ cat $(VERILOG_FILES); echo '$(SYNTH_ARGS) $(DONT_USE_CELLS)'; } > $@
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/1_2_yosys.v $(FOOTPRINT_TCL)
	$(call ran,floorplan)
	{ cat $^ $(FLOW_LEVEL_DIR)/plan.tcl; echo '$(DIE_AREA)'; } > $@
	cp $(RESULTS_DIR)/1_2_yosys.sdc $(RESULTS_DIR)/2_floorplan.sdc

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb
	$(call ran,place)
	{ cat $^; echo '$(PLACE_DENSITY)'; } > $@
	cp $(RESULTS_DIR)/2_floorplan.sdc $(RESULTS_DIR)/3_place.sdc

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb
	$(call ran,cts)
	{ cat $^ $(POST_CTS_TCL); echo '$(CTS_GOAL_PS)'; } > $@
	cp $(RESULTS_DIR)/3_place.sdc $(RESULTS_DIR)/4_cts.sdc
