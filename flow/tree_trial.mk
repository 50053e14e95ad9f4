# Palette-EP fabric_clk tree trial

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TRIAL_DIR ?= $(PROJECT)/build/trials/tree
PLACED ?= $(PROJECT)/build/flow/palette_ep/5_3_detail_place.odb
REFERENCE ?= $(PROJECT)/build/flow/palette_ep/6_1_cts.odb
ACTIVITY ?= $(PROJECT)/build/signoff/palette_ep/activity/activity.tcl
TRIAL_THREADS ?= 4
OPENROAD := openroad -exit -no_init -threads $(TRIAL_THREADS)
export PROJECT_DIR := $(PROJECT)
export BUILD_DIR := $(TRIAL_DIR)
export REVISION ?= A

.PHONY: tree-trial tree-reference tree-levels tree-route tree-power

# Build the planned tree on a copy of the placed database
tree-trial: $(TRIAL_DIR)/6_1_tree.odb

$(TRIAL_DIR)/6_1_tree.odb: $(PLACED) $(PROJECT)/flow/clock_tree.tcl $(PROJECT)/flow/fabric_tree.tcl \
    $(PROJECT)/flow/clock_tree_procs.tcl $(PROJECT)/flow/common.tcl \
    $(PROJECT)/flow/settings.tcl $(PROJECT)/flow/settings_route.tcl
	mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	cp $(PLACED) $(TRIAL_DIR)/5_3_detail_place.odb
	cd $(TRIAL_DIR) && $(OPENROAD) $(PROJECT)/flow/clock_tree.tcl 2>&1 | tee logs/clock_tree.log

# Measure the stock tree of the flow's clock tree stage in the same way
tree-reference:
	mkdir -p $(TRIAL_DIR)/logs
	cd $(TRIAL_DIR) && TREE_REPORT_DB=$(REFERENCE) $(OPENROAD) $(PROJECT)/flow/clock_tree.tcl 2>&1 \
	  | tee logs/reference.log

# Print both trees by level
tree-levels: | $(TRIAL_DIR)/6_1_tree.odb
	cd $(TRIAL_DIR) && CHECK_DB=$(TRIAL_DIR)/6_1_tree.odb CHECK_CLOCK_SLEW=0.5 \
	  $(OPENROAD) $(PROJECT)/scripts/clock_tree_levels.tcl 2>&1 | tee logs/levels_trial.log
	cd $(TRIAL_DIR) && CHECK_DB=$(REFERENCE) CHECK_CLOCK_SLEW=0.5 \
	  $(OPENROAD) $(PROJECT)/scripts/clock_tree_levels.tcl 2>&1 | tee logs/levels_reference.log

# Repair the trial as the clock tree stage does, then route it once as the global route stage first does
tree-route: | $(TRIAL_DIR)/6_1_tree.odb
	cd $(TRIAL_DIR) && printf '%s\n' \
	  'source $$::env(PROJECT_DIR)/flow/common.tcl' \
	  'set ::clock_tree_built 1' \
	  'open_stage 6_1_tree $$corners' \
	  'set_dont_use $$dont_use_cells' \
	  'estimate_parasitics -placement' \
	  'repair_design -slew_margin $$route_slew_margin -cap_margin $$route_cap_margin' \
	  'repair_timing -setup -skip_last_gasp -sequence $$repair_moves -max_passes 200' \
	  'repair_timing -hold -hold_margin $$hold_margin -max_buffer_percent $$hold_buffer_percent' \
	  'global_connect' \
	  'detailed_placement' \
	  'estimate_parasitics -placement' \
	  'puts "tree_route: repaired at the tree stage"' \
	  'report_worst_slack -max -digits 3' \
	  'report_worst_slack -min -digits 3' \
	  'report_tns -digits 3' \
	  'save_stage 6_1_tree_repaired' \
	  'buffer_channel_crossings route_channel 0' \
	  'global_connect' \
	  'detailed_placement' \
	  'foreach {layer adjustment} $$route_adjustments { set_global_routing_layer_adjustment $$layer $$adjustment }' \
	  'global_route -congestion_iterations $$route_congestion_iterations -congestion_report_file reports/tree_congestion.rpt -allow_congestion -verbose' \
	  'estimate_parasitics -global_routing' \
	  'puts "tree_route: first global route"' \
	  'report_worst_slack -max -digits 3' \
	  'report_worst_slack -min -digits 3' \
	  'report_tns -digits 3' \
	  'save_stage 6_3_tree_route' \
	  | openroad -no_init -threads $(TRIAL_THREADS) 2>&1 | tee logs/tree_route.log

# Estimate the clock power of both trees at the typical corner with the workload's activity
tree-power: | $(TRIAL_DIR)/6_1_tree.odb
	cd $(TRIAL_DIR) && POWER_DB=$(TRIAL_DIR)/6_1_tree.odb POWER_ACTIVITY=$(ACTIVITY) \
	  $(OPENROAD) $(PROJECT)/flow/clock_power.tcl 2>&1 | tee logs/power_trial.log
	cd $(TRIAL_DIR) && POWER_DB=$(REFERENCE) POWER_ACTIVITY=$(ACTIVITY) \
	  $(OPENROAD) $(PROJECT)/flow/clock_power.tcl 2>&1 | tee logs/power_reference.log
