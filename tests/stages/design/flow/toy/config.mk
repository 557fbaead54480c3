# toy, the design of the stage fingerprint self-test

export PLATFORM = fake
export DESIGN_NAME = toy
export FLOW_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_PROJECT := $(abspath $(FLOW_LEVEL_DIR)/../..)

export VERILOG_FILES = $(FLOW_PROJECT)/rtl/toy.sv
export SDC_FILE = $(FLOW_PROJECT)/constraints/toy.sdc
export SYNTH_ARGS = -flatten

export DIE_AREA = 0 0 10 10
export FOOTPRINT_TCL = $(FLOW_LEVEL_DIR)/footprint.tcl

export PLACE_DENSITY = 0.60

export POST_CTS_TCL = $(FLOW_LEVEL_DIR)/post_cts.tcl
export CTS_GOAL_PS = 300
