# Palette-EP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 6
REVISION ?= A
export REVISION

export PROJECT_DIR := $(CURDIR)
export BUILD_DIR := $(CURDIR)/build/flow/palette_ep
export TMPDIR := /tmp
ORFS_WORK := $(CURDIR)/build/flow/orfs
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/palette_ep/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/palette_ep/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)
OPENROAD := openroad -exit -no_init -threads $(THREADS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAGE_COMMON := flow/common.tcl flow/settings.tcl design.json constraints/palette_ep_func.sdc
ROUTE_COMMON := $(STAGE_COMMON) flow/settings_route.tcl constraints/palette_ep_shift.sdc

.PHONY: all synth floorplan place cts route final gds revision_b area correlation pin-tables pin-compare \
  channel-crossings \
  checksums check-faults revision-checks timing flow-check flow-check-faults early flow-ci \
  clean-flow test model formal formal-faults ci signoff clock-check clock-check-faults power-breakdown \
  power-breakdown-fault antenna-gds antenna-gds-faults FORCE
all: final
include flow/handoff.mk
include eco/stepping.mk

# Write the hash of a stage's inputs, touching the stamp only when the hash changes. Build files are named
# relative to the build folder, so that a build moved to another folder keeps its stamps.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sed -e 's| $(BUILD_DIR)/| |' -e 's| $(CURDIR)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one OpenROAD stage with its log
define stage
	@mkdir -p $(BUILD_DIR)/logs
	cd $(BUILD_DIR) && $(OPENROAD) $(CURDIR)/flow/$(1).tcl 2>&1 | tee logs/$(1).log
endef

# Run a stage that draws pictures, in an offscreen GUI session because save_image crashes without one
define gui_stage
	@mkdir -p $(BUILD_DIR)/logs
	cd $(BUILD_DIR) && QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads $(THREADS) \
	  $(CURDIR)/flow/$(1).tcl 2>&1 | tee logs/$(1).log
endef

ifneq ($(REVISION),B)
# Synthesis through ORFS
$(BUILD_DIR)/1_synth.inputs: FORCE
	$(call stamp,$(RTL) flow/config.mk flow/synth.tcl scripts/unit_cells.py constraints/palette_ep_func.sdc)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.inputs
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(ORFS) synth 2>&1 | tee $(BUILD_DIR)/logs/synth.log
	cp $(ORFS_REPORTS)/synth_stat_hierarchy.json $(ORFS_REPORTS)/synth_modules.txt $(ORFS_REPORTS)/synth_stat.txt \
	  $(BUILD_DIR)/reports/
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Count the synthesized cells by unit against the specification's budgets
$(BUILD_DIR)/reports/synth_units.txt: $(BUILD_DIR)/1_synth.v scripts/unit_cells.py doc/specification.rst
	python3 scripts/unit_cells.py $(BUILD_DIR)/reports/synth_stat_hierarchy.json \
	  $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib --units doc/specification.rst | tee $@.new
	mv $@.new $@
endif

# Floorplan, scan flops, power grid and placement in OpenROAD
$(BUILD_DIR)/2_floorplan.inputs: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(STAGE_COMMON) flow/floorplan.tcl $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/reports/synth_modules.txt)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.inputs
	$(call stage,floorplan)

ifneq ($(REVISION),B)
$(BUILD_DIR)/3_scan.inputs: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/scan.tcl $(BUILD_DIR)/2_floorplan.odb)

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.inputs
	$(call stage,scan)
endif

$(BUILD_DIR)/4_grid.inputs: $(BUILD_DIR)/3_scan.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/pdn.tcl $(BUILD_DIR)/3_scan.odb)

$(BUILD_DIR)/4_grid.odb: $(BUILD_DIR)/4_grid.inputs
	$(call stage,pdn)

# Spare groups at the places of the settings, fixed before placement
$(BUILD_DIR)/4_spares.inputs: $(BUILD_DIR)/4_grid.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/spares.tcl $(BUILD_DIR)/4_grid.odb $(PLACE_START))

$(BUILD_DIR)/4_spares.odb: $(BUILD_DIR)/4_spares.inputs
	$(call stage,spares)

$(BUILD_DIR)/5_1_global_place.inputs: $(BUILD_DIR)/4_spares.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/global_place.tcl $(BUILD_DIR)/4_spares.odb $(PLACE_START))

$(BUILD_DIR)/5_1_global_place.odb: $(BUILD_DIR)/5_1_global_place.inputs
	$(call stage,global_place)

ifneq ($(REVISION),B)
$(BUILD_DIR)/5_2_scan_chains.inputs: $(BUILD_DIR)/5_1_global_place.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/scan_chains.tcl $(BUILD_DIR)/5_1_global_place.odb)

$(BUILD_DIR)/5_2_scan_chains.odb: $(BUILD_DIR)/5_2_scan_chains.inputs
	$(call stage,scan_chains)
endif

$(BUILD_DIR)/5_3_detail_place.inputs: $(BUILD_DIR)/5_2_scan_chains.odb FORCE
	$(call stamp,$(STAGE_COMMON) flow/detail_place.tcl $(BUILD_DIR)/5_2_scan_chains.odb)

$(BUILD_DIR)/5_3_detail_place.odb: $(BUILD_DIR)/5_3_detail_place.inputs
	$(call stage,detail_place)

# Clock trees and timing repair in both modes: the planned fabric_clk tree, then the sample_clk tree
CTS_INPUTS := flow/cts.tcl flow/fabric_tree.tcl flow/sample_tree.tcl flow/clock_tree_procs.tcl

$(BUILD_DIR)/6_1_cts.inputs: $(BUILD_DIR)/5_3_detail_place.odb FORCE
	$(call stamp,$(ROUTE_COMMON) $(CTS_INPUTS) $(BUILD_DIR)/5_3_detail_place.odb)

$(BUILD_DIR)/6_1_cts.odb: $(BUILD_DIR)/6_1_cts.inputs
	$(call stage,cts)

$(BUILD_DIR)/6_2_shift_hold.inputs: $(BUILD_DIR)/6_1_cts.odb FORCE
	$(call stamp,$(ROUTE_COMMON) flow/shift_hold.tcl $(BUILD_DIR)/6_1_cts.odb)

$(BUILD_DIR)/6_2_shift_hold.odb: $(BUILD_DIR)/6_2_shift_hold.inputs
	$(call stage,shift_hold)

# Routing and fill
$(BUILD_DIR)/6_3_global_route.inputs: $(BUILD_DIR)/6_2_shift_hold.odb FORCE
	$(call stamp,$(ROUTE_COMMON) flow/global_route.tcl flow/clock_tree_procs.tcl $(BUILD_DIR)/6_2_shift_hold.odb)

$(BUILD_DIR)/6_3_global_route.odb: $(BUILD_DIR)/6_3_global_route.inputs
	$(call gui_stage,global_route)

$(BUILD_DIR)/6_4_detail_route.inputs: $(BUILD_DIR)/6_3_global_route.odb FORCE
	$(call stamp,$(ROUTE_COMMON) flow/detail_route.tcl $(BUILD_DIR)/6_3_global_route.odb)

$(BUILD_DIR)/6_4_detail_route.odb: $(BUILD_DIR)/6_4_detail_route.inputs
	$(call stage,detail_route)

$(BUILD_DIR)/6_5_fill.inputs: $(BUILD_DIR)/6_4_detail_route.odb FORCE
	$(call stamp,$(ROUTE_COMMON) flow/fill.tcl $(BUILD_DIR)/6_4_detail_route.odb)

$(BUILD_DIR)/6_5_fill.odb: $(BUILD_DIR)/6_5_fill.inputs
	$(call stage,fill)

# Timing ECO on the routed design
$(BUILD_DIR)/6_final.inputs: $(BUILD_DIR)/6_5_fill.odb FORCE
	$(call stamp,$(ROUTE_COMMON) flow/eco.tcl flow/eco_round.tcl flow/eco_routing.tcl flow/eco_measure.tcl \
	  flow/eco_skew.tcl flow/extract.tcl \
	  $(BUILD_DIR)/6_5_fill.odb)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.inputs
	$(call stage,eco)

# Stream a routed design to GDS in KLayout
$(BUILD_DIR)/%.gds: $(BUILD_DIR)/%.odb flow/stream.py
	cd $(BUILD_DIR) && klayout -zz -rd def_file=$(BUILD_DIR)/$*.def -rd out_file=$@ \
	  -r $(CURDIR)/flow/stream.py 2>&1 | tee logs/stream_$*.log

synth: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/reports/synth_units.txt
floorplan: $(BUILD_DIR)/4_grid.odb
place: $(BUILD_DIR)/5_3_detail_place.odb
cts: $(BUILD_DIR)/6_2_shift_hold.odb
route: $(BUILD_DIR)/6_5_fill.odb
gds: $(BUILD_DIR)/6_5_fill.gds
final: $(BUILD_DIR)/6_final.gds

# Revision B, rebuilt from revision A's final database with the strip cut off
REVISION_B_DIR := $(CURDIR)/build/flow/palette_ep_revb
include flow/pictures.mk
include eco/stepping_layout.mk
revision_b: final
	$(MAKE) REVISION=B BUILD_DIR=$(REVISION_B_DIR) ORFS_WORK=$(CURDIR)/build/flow/orfs_revb \
	  REVISION_A_DB=$(BUILD_DIR)/6_final.odb $(REVISION_B_DIR)/6_final.gds

ifeq ($(REVISION),B)
include eco/revision_b.mk
endif

STAGES := 2_floorplan 3_scan 4_grid 4_spares 5_1_global_place 5_2_scan_chains 5_3_detail_place 6_1_cts 6_2_shift_hold \
  6_3_global_route 6_4_detail_route 6_5_fill 6_final

# Standard-cell area by kind at every stage
area: $(BUILD_DIR)/6_final.odb
	cd $(BUILD_DIR) && AREA_DB="$(addprefix $(BUILD_DIR)/,$(addsuffix .odb,$(STAGES)))" \
	  AREA_CSV=$(BUILD_DIR)/reports/area_account.csv $(OPENROAD) $(CURDIR)/scripts/area_account.tcl 2>&1 \
	  | tee logs/area_account.log

# Estimated against extracted parasitics, and SRAM outputs on the worst paths
correlation: $(BUILD_DIR)/6_final.odb
	cd $(BUILD_DIR) && $(OPENROAD) $(CURDIR)/scripts/parasitic_correlation.tcl 2>&1 | tee logs/correlation.log
	cd $(BUILD_DIR) && $(OPENROAD) $(CURDIR)/scripts/sram_output_paths.tcl 2>&1 | tee logs/sram_output_paths.log

# Nets across the central channel of the final layout
channel-crossings: $(BUILD_DIR)/6_final.odb
	CHECK_DB=$< $(OPENROAD) scripts/channel_crossings.tcl

# Pin order tables of the final layout
pin-tables: $(BUILD_DIR)/6_final.odb
	cd $(BUILD_DIR) && PIN_DB=$(BUILD_DIR)/6_final.odb PIN_TABLES=$(BUILD_DIR)/reports/pin_tables.rst \
	  PIN_REVISION="revision $(REVISION)" $(OPENROAD) $(CURDIR)/scripts/pin_table.tcl 2>&1 | tee logs/pin_table.log

# Revision B's pins against revision A's
pin-compare: $(REVISION_B_DIR)/6_final.odb
	PINS_A=$(BUILD_DIR)/6_final.odb PINS_B=$(REVISION_B_DIR)/6_final.odb $(OPENROAD) scripts/compare_pins.tcl

# Checksums of the placed and the final layout, to compare builds
checksums: $(BUILD_DIR)/5_3_detail_place.odb
	DEF_DB=$(BUILD_DIR)/5_3_detail_place.odb DEF_OUT=$(BUILD_DIR)/5_3_detail_place.def \
	  openroad -exit -no_init scripts/write_def.tcl
	cd $(BUILD_DIR) && sha256sum 1_synth.v 5_3_detail_place.def $(wildcard $(BUILD_DIR)/6_final.def) \
	  | tee reports/checksums.txt

# Show the pin comparison and the area account failing on damaged copies
check-faults: $(BUILD_DIR)/5_2_scan_chains.odb
	SOURCE_DB=$(BUILD_DIR)/2_floorplan.odb OUTPUT_DIR=build/checks/pins $(OPENROAD) tests/cases/revision_b_pins.tcl
	PINS_A=$(BUILD_DIR)/2_floorplan.odb PINS_B=build/checks/pins/revision_b.odb $(OPENROAD) scripts/compare_pins.tcl
	out=$$(PINS_A=$(BUILD_DIR)/2_floorplan.odb PINS_B=build/checks/pins/revision_b_moved_pin.odb \
	  $(OPENROAD) scripts/compare_pins.tcl 2>&1); status=$$?; echo "$$out"; \
	  [ $$status -ne 0 ] && grep -q "west: FAIL.*carrier_valid" <<< "$$out"
	SOURCE_DB=$< OUTPUT_DIR=build/checks/area $(OPENROAD) tests/cases/area_unknown_cell.tcl
	out=$$(AREA_DB=build/checks/area/area_unknown_cell.odb $(OPENROAD) scripts/area_account.tcl 2>&1); status=$$?; \
	  echo "$$out"; [ $$status -ne 0 ] && grep -q "match no kind.*stray_cell_0" <<< "$$out"

# Hold the placement to the setup targets at the slow corner
timing: place
	cd $(BUILD_DIR) && $(OPENROAD) $(CURDIR)/scripts/check_place_timing.tcl 2>&1 | tee logs/check_place_timing.log

# Hold the placed design and the flow settings to the floorplan and scan targets
flow-check: $(BUILD_DIR)/5_2_scan_chains.odb
	cd $(BUILD_DIR) && CHECK_DB=$(BUILD_DIR)/5_2_scan_chains.odb \
	  $(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl 2>&1 | tee logs/check_floorplan.log

# Show that the check fails on a damaged copy of the placed design
flow-check-faults: $(BUILD_DIR)/5_2_scan_chains.odb
	cd $(BUILD_DIR) && $(OPENROAD) $(CURDIR)/scripts/check_floorplan_faults.tcl 2>&1 | tee logs/check_floorplan_faults.log

# Constraints and placement before routing, by the sign-off command
early: $(BUILD_DIR)/5_2_scan_chains.odb
	signoff run signoff/palette_ep.toml --early $(BUILD_DIR)/5_2_scan_chains.odb --out build/signoff/early

# The flow part of CI, from an empty build folder
flow-ci: clean-flow
	$(MAKE) flow-check
	$(MAKE) early
	$(MAKE) check-faults

clean-flow:
	rm -rf build/flow

# Lint, the four-state run and the reference model
test:
	scripts/lint.sh
	tests/four_state/run.sh
	python3 tests/model/run.py

model:
	python3 tests/model/run.py

# Mutant proofs, outside CI
formal:
	FORMAL_JOBS=3 tests/formal/run.sh

# Show that the mutant proofs fail where they must
formal-faults:
	FORMAL_JOBS=3 tests/formal/run.sh --faults

# Rebuild both revisions and both steppings to GDS, draw the revisions' pictures, then run the sign-off command and
# the project's own checks on each. Revision A's checks run while revision B is built, and revision B's while the
# steppings are built, each with its output kept in a log and printed after.
STEPPING_THREADS := $(shell echo $$(( ($(THREADS) + 1) / 2 )))
signoff: final $(BUILD_DIR)/reports/synth_units.txt
	@mkdir -p build/checks
	status=0; \
	$(MAKE) revision-checks CHECK_NAME=palette_ep CHECK_REVISION=A CHECK_DIR=$(BUILD_DIR) \
	  > build/checks/revision_a.log 2>&1 & checks_a=$$!; \
	$(MAKE) revision_b || status=1; \
	$(MAKE) pictures || status=1; \
	wait $$checks_a || status=1; \
	cat build/checks/revision_a.log; \
	tests/four_state/run.sh || status=1; \
	$(MAKE) revision-checks CHECK_NAME=palette_ep_revb CHECK_REVISION=B CHECK_DIR=$(REVISION_B_DIR) \
	  > build/checks/revision_b.log 2>&1 & checks_b=$$!; \
	$(MAKE) -j2 steppings THREADS=$(STEPPING_THREADS) || status=1; \
	wait $$checks_b || status=1; \
	cat build/checks/revision_b.log; \
	$(MAKE) pin-compare || status=1; \
	FOUR_STATE_DESIGN=eco/stepping.json tests/four_state/run.sh || status=1; \
	$(MAKE) stepping-checks CHECK_NAME=palette_ep_a1 CHECK_REVISION=A CHECK_DIR=$(a1_DIR) || status=1; \
	$(MAKE) stepping-checks CHECK_NAME=palette_ep_b1 CHECK_REVISION=B CHECK_DIR=$(b1_DIR) || status=1; \
	$(MAKE) stepping-layers-fault || status=1; \
	exit $$status

# The clock report of one layout on sign-off's parasitics
clock-check:
	mkdir -p build/checks/clock/$(CHECK_NAME)
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  ln -sf $(CURDIR)/build/signoff/$(CHECK_NAME)/parasitics/$${corner#*:}.spef \
	    build/checks/clock/$(CHECK_NAME)/$${corner%%:*}.spef; \
	done
	CHECK_DB=$(CHECK_DIR)/6_final.odb CHECK_SPEF=$(CURDIR)/build/checks/clock/$(CHECK_NAME)/CORNER.spef \
	  CHECK_REVISION=$(CHECK_REVISION) openroad -exit -no_init scripts/clock_report.tcl

# Show that the clock report fails on damaged copies of the layout, a spare gate tied low among them
clock-check-faults: clock-check
	CHECK_DB=$(CHECK_DIR)/6_final.odb CHECK_SPEF=$(CURDIR)/build/checks/clock/$(CHECK_NAME)/CORNER.spef \
	  CHECK_REVISION=$(CHECK_REVISION) SELF_TEST=1 openroad -exit -no_init scripts/clock_report.tcl

# Workload power of one layout by cell kind and by unit, from its sign-off folder. The kinds take the roles of
# revision A's synthesized netlist, as the area account does.
POWER_SYNTH ?= $(BUILD_DIR)/1_synth.v
POWER_THREADS ?= 2
power_out = $(abspath $(OUT))
power-breakdown:
	@if [ -z "$(CHECK_DIR)" ] || [ -z "$(SIGNOFF_DIR)" ] || [ -z "$(OUT)" ]; then \
	  echo "power-breakdown: give CHECK_DIR, SIGNOFF_DIR and OUT"; exit 1; fi
	mkdir -p $(power_out)
	cd $(power_out) && PROJECT_DIR=$(CURDIR) BUILD_DIR=$(abspath $(CHECK_DIR)) REVISION=$(or $(CHECK_REVISION),A) \
	  PICTURE_KIND=layout PICTURE_DATA=$(power_out)/layout.txt \
	  openroad -exit -no_init -threads 1 $(CURDIR)/scripts/picture_dump.tcl 2>&1 | tee $(power_out)/layout.log
	POWER_SIGNOFF=$(abspath $(SIGNOFF_DIR)) POWER_DB=$(abspath $(CHECK_DIR))/6_final.odb \
	  POWER_SYNTH=$(abspath $(POWER_SYNTH)) POWER_TABLE=$(power_out)/kinds.tsv \
	  openroad -exit -no_init -threads $(POWER_THREADS) scripts/clock_power_split.tcl 2>&1 | tee $(power_out)/power.log
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_DIR) --kinds $(power_out)/kinds.tsv \
	  --layout $(power_out)/layout.txt --out $(power_out)

# Show that the breakdown fails on a sign-off folder whose instances.tsv has lost the SRAMs' rows
power-breakdown-fault: power-breakdown
	mkdir -p $(power_out)/damaged/power
	cp $(SIGNOFF_DIR)/report.json $(power_out)/damaged/
	cp $(SIGNOFF_DIR)/power/clocks.log $(power_out)/damaged/power/
	awk -F '\t' '$$2 !~ /^RM_IHPSG13_/' $(SIGNOFF_DIR)/power/instances.tsv > $(power_out)/damaged/power/instances.tsv
	out=$$(python3 scripts/power_breakdown.py --signoff $(power_out)/damaged --kinds $(power_out)/kinds.tsv \
	  --layout $(power_out)/layout.txt --out $(power_out)/damaged 2>&1); status=$$?; echo "$$out"; \
	  [ $$status -ne 0 ] && grep -q "FAIL 10 instances of the layout have no row" <<< "$$out" \
	  && grep -q "FAIL the parts add up to .* not to power_mw" <<< "$$out"

# Antenna ratios on one final GDS, with the metal and gates inside the SRAMs, which sign-off's antenna check does
# not see (scripts/antenna_gds.py)
antenna-gds:
	python3 scripts/antenna_gds.py --gds $(CHECK_DIR)/6_final.gds --top palette_ep --out build/checks/antenna/$(CHECK_NAME) \
	  --threads 2

# Show that the GDS antenna check fails on a gate whose metal no diffusion protects, or one that only Metal2
# joins, and passes one within the allowance and one that a diode protects
ANTENNA_CASES := build/checks/antenna/cases
antenna-gds-faults:
	python3 tests/cases/antenna_gates.py $(ANTENNA_CASES)
	for case in bare late; do \
	  out=$$(python3 scripts/antenna_gds.py --gds $(ANTENNA_CASES)/$$case.gds --top antenna_case \
	    --out $(ANTENNA_CASES)/$$case --threads 1 2>&1); status=$$?; echo "$$out"; \
	  [ $$status -ne 0 ] && grep -q "FAIL gate in antenna_case at .*: metal ratio 240.0 up to Metal1" <<< "$$out" \
	    || exit 1; \
	done
	for case in standing protected; do \
	  python3 scripts/antenna_gds.py --gds $(ANTENNA_CASES)/$$case.gds --top antenna_case \
	    --out $(ANTENNA_CASES)/$$case --threads 1 || exit 1; \
	done

# The sign-off command and the own checks on one revision's final layout. The GDS antenna check runs beside them
# and its log is printed at the end.
revision-checks:
	@mkdir -p build/checks/antenna
	status=0; \
	$(MAKE) antenna-gds > build/checks/antenna/$(CHECK_NAME).log 2>&1 & antenna=$$!; \
	CHECK_DB=$(CHECK_DIR)/6_final.odb POWER_OUT=signoff/$(CHECK_NAME).power.toml \
	  openroad -exit -no_init scripts/power_sources.tcl || status=1; \
	signoff run signoff/$(CHECK_NAME).toml -j $(THREADS) || status=1; \
	SCAN_DESIGN=$(CHECK_DIR)/6_final.odb python3 tests/scan/run.py || status=1; \
	CHECK_GDS=$(CHECK_DIR)/6_final.gds python3 scripts/check_gds_layers.py || status=1; \
	$(MAKE) clock-check-faults || status=1; \
	CHECK_DB=$(CHECK_DIR)/6_final.odb CHECK_SPEF=$(CURDIR)/build/checks/clock/$(CHECK_NAME)/CORNER.spef \
	  CHECK_CORNER=slow CHECK_CLOCK_SLEW=0.5 openroad -exit -no_init scripts/clock_tree_levels.tcl \
	  > build/checks/clock/$(CHECK_NAME)/levels.log 2>&1 || status=1; \
	tail -n 40 build/checks/clock/$(CHECK_NAME)/levels.log; \
	python3 scripts/rule_layers.py $(CHECK_DIR)/6_final.def | tee build/checks/clock/$(CHECK_NAME)/rule_layers.log \
	  || status=1; \
	$(MAKE) power-breakdown-fault SIGNOFF_DIR=build/signoff/$(CHECK_NAME) OUT=build/checks/power/$(CHECK_NAME) \
	  || status=1; \
	CHECK_DB=$(CHECK_DIR)/6_final.odb CHECK_REVISION=$(CHECK_REVISION) \
	  openroad -exit -no_init scripts/check_targets.tcl || status=1; \
	CHECK_DB=$(CHECK_DIR)/6_final.odb openroad -exit -no_init scripts/channel_crossings.tcl || status=1; \
	CHECK_DB=$(CHECK_DIR)/6_final.odb CHECK_REVISION=$(CHECK_REVISION) BUILD_DIR=$(CHECK_DIR) \
	  $(OPENROAD) scripts/check_spares.tcl || status=1; \
	CHECK_DB=$(CHECK_DIR)/6_final.odb CHECK_REVISION=$(CHECK_REVISION) BUILD_DIR=$(CHECK_DIR) SELF_TEST=1 \
	  $(OPENROAD) scripts/check_spares.tcl || status=1; \
	REVISION=$(CHECK_REVISION) BUILD_DIR=$(CHECK_DIR) CORRELATION_OUT=$(CURDIR)/build/checks/correlation/$(CHECK_NAME) \
	  $(OPENROAD) scripts/parasitic_correlation.tcl 2>&1 | tee build/checks/correlation_$(CHECK_NAME).log \
	  || status=1; \
	AREA_DB="$(addprefix $(CHECK_DIR)/,$(addsuffix .odb,$(STAGES)))" AREA_SYNTH=$(BUILD_DIR)/1_synth.v \
	  AREA_CSV=$(CHECK_DIR)/reports/area_account.csv openroad -exit -no_init scripts/area_account.tcl || status=1; \
	$(MAKE) -j2 handoff-check HANDOFF_SOURCE=$(CHECK_DIR) HANDOFF_DIR=build/handoff/$(CHECK_NAME) \
	  -o $(CHECK_DIR)/6_final.odb -o $(CHECK_DIR)/6_final.gds || status=1; \
	$(MAKE) handoff-check-faults HANDOFF_SOURCE=$(CHECK_DIR) HANDOFF_DIR=build/handoff/$(CHECK_NAME) \
	  -o $(CHECK_DIR)/6_final.odb -o $(CHECK_DIR)/6_final.gds || status=1; \
	wait $$antenna || status=1; \
	cat build/checks/antenna/$(CHECK_NAME).log; \
	exit $$status

# Everything that runs on a landing
ci:
	scripts/lint.sh
	signoff run signoff/palette_ep.toml --only lock,design,bench
	tests/four_state/run.sh
	$(MAKE) flow-ci
