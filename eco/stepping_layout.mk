# Palette-EP steppings A1 and B1: the patched RTL in spare cells and metal on the 1.2 layouts

STEPPING_SYNTH := $(CURDIR)/build/flow/palette_ep_stepping
STEPPING_ORFS := $(CURDIR)/build/flow/orfs_stepping
read_files = import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))
STEPPING_RTL := $(addprefix $(CURDIR)/,$(shell python3 -c '$(read_files)' eco/stepping.json files))
STEPPING_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(shell python3 -c '$(read_files)' design.json macros),\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: steppings stepping-synth stepping-checks stepping-layers-fault handoff-steppings stepping-pictures

# Synthesis of the patched RTL, as the frozen RTL's
$(STEPPING_SYNTH)/1_synth.inputs: $(STEPPING_SOURCES)/applied FORCE
	$(call stamp,$(STEPPING_RTL) flow/config.mk flow/synth.tcl constraints/palette_ep_func.sdc)

# Run ORFS serially: under make -j2 its rules for the netlist and the SDC each started Yosys in the same folder,
# and one read the other's half-written statistics
$(STEPPING_SYNTH)/1_synth.v: $(STEPPING_SYNTH)/1_synth.inputs
	rm -rf $(STEPPING_ORFS)
	mkdir -p $(STEPPING_SYNTH)/logs
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(STEPPING_ORFS) NUM_CORES=$(THREADS) VERILOG_FILES="$(STEPPING_RTL)" synth 2>&1 \
	  | tee $(STEPPING_SYNTH)/logs/synth.log
	cp $(STEPPING_ORFS)/results/ihp-sg13g2/palette_ep/base/1_2_yosys.v $@

stepping-synth: $(STEPPING_SYNTH)/1_synth.v

# One stepping: its base layout's netlist, the patch mapped onto the spares, the metal-only change and its GDS
define stepping_rules
$(1)_DIR := $(CURDIR)/build/flow/palette_ep_$(1)

$$($(1)_DIR)/base.inputs: $(2)/6_final.odb FORCE
	$$(call stamp,$(2)/6_final.odb)

$$($(1)_DIR)/base.v: $$($(1)_DIR)/base.inputs
	mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	SCAN_DATABASE=$(2)/6_final.odb SCAN_NETLIST=$$@ openroad -exit -no_init tests/scan/write_netlist.tcl

$$($(1)_DIR)/patch.inputs: $$($(1)_DIR)/base.v $(STEPPING_SYNTH)/1_synth.v FORCE
	$$(call stamp,$$($(1)_DIR)/base.v $(STEPPING_SYNTH)/1_synth.v eco/stepping_cones.py)

$$($(1)_DIR)/patch.tcl: $$($(1)_DIR)/patch.inputs
	python3 eco/stepping_cones.py --liberty $(STEPPING_LIBS) --patched $(STEPPING_SYNTH)/1_synth.v \
	  --final $$($(1)_DIR)/base.v --out $$($(1)_DIR)/patch.json 2>&1 | tee $$($(1)_DIR)/logs/cones.log

$$($(1)_DIR)/6_final.inputs: $$($(1)_DIR)/patch.tcl FORCE
	$$(call stamp,$(2)/6_final.odb $$($(1)_DIR)/patch.tcl eco/stepping.tcl flow/eco_routing.tcl $(ROUTE_COMMON))

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.inputs
	cd $$($(1)_DIR) && BUILD_DIR=$$($(1)_DIR) STEPPING_BASE=$(2)/6_final.odb STEPPING_PATCH=$$($(1)_DIR)/patch.tcl \
	  $(OPENROAD) $(CURDIR)/eco/stepping.tcl 2>&1 | tee logs/stepping.log

$$($(1)_DIR)/6_final.spef: $$($(1)_DIR)/6_final.odb flow/extract.tcl
	cd $$($(1)_DIR) && BUILD_DIR=$$($(1)_DIR) EXTRACT_STAGE=6_final $(OPENROAD) $(CURDIR)/flow/extract.tcl 2>&1 \
	  | tee logs/extract.log

$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/stream.py
	cd $$($(1)_DIR) && klayout -zz -rd def_file=$$($(1)_DIR)/6_final.def -rd out_file=$$@ \
	  -r $(CURDIR)/flow/stream.py 2>&1 | tee logs/stream_6_final.log

# Check that the changed layout now holds the patched RTL: no point may differ any more
$$($(1)_DIR)/reports/cones_after.json: $$($(1)_DIR)/6_final.odb $(STEPPING_SYNTH)/1_synth.v eco/stepping_cones.py
	python3 eco/stepping_cones.py --liberty $(STEPPING_LIBS) --patched $(STEPPING_SYNTH)/1_synth.v \
	  --final $$($(1)_DIR)/6_final.v --registers $$($(1)_DIR)/stepping_registers.txt \
	  --out $$@ --expect-none 2>&1 | tee $$($(1)_DIR)/logs/cones_after.log

# Layers that differ from the base GDS, which only drawn metal and vias up to Metal5 may
$$($(1)_DIR)/reports/changed_layers.txt: $$($(1)_DIR)/6_final.gds $(2)/6_final.gds eco/stepping_layers.py scripts/kit_layers.py
	python3 eco/stepping_layers.py $(2)/6_final.gds $$< --out $$@
endef

$(eval $(call stepping_rules,a1,$(BUILD_DIR)))
$(eval $(call stepping_rules,b1,$(REVISION_B_DIR)))

steppings: $(foreach name,a1 b1,$($(name)_DIR)/6_final.gds $($(name)_DIR)/6_final.spef)

# Show that the layer check fails on a stepping GDS with an Activ and a TopMetal1 box added. The kit's stream map
# names only the routing layers, so the check names 1/0 'unnamed'.
stepping-layers-fault: $(a1_DIR)/6_final.gds
	mkdir -p build/checks/stepping_layers
	python3 tests/stepping/layers_fault.py $< build/checks/stepping_layers/damaged.gds
	out=$$(python3 eco/stepping_layers.py $(BUILD_DIR)/6_final.gds build/checks/stepping_layers/damaged.gds \
	  --out build/checks/stepping_layers/damaged_layers.txt 2>&1); status=$$?; echo "$$out"; \
	  [ $$status -ne 0 ] && grep -q "FAIL: .*1/0 (unnamed).*126/0 (TopMetal1)" <<< "$$out"

# Sign-off, the own checks and the power breakdown of one stepping. Its hand-off views, with the list of changed
# layers, are written and checked beside the sign-off run.
stepping-checks:
	@mkdir -p build/checks/antenna
	status=0; \
	$(MAKE) antenna-gds > build/checks/antenna/$(CHECK_NAME).log 2>&1 & antenna=$$!; \
	$(MAKE) $(CHECK_DIR)/reports/changed_layers.txt || status=1; \
	$(MAKE) -j2 handoff-check HANDOFF_SOURCE=$(CHECK_DIR) HANDOFF_DIR=build/handoff/$(CHECK_NAME) \
	  -o $(CHECK_DIR)/6_final.odb -o $(CHECK_DIR)/6_final.gds > build/checks/handoff_$(CHECK_NAME).log 2>&1 & \
	  handoff=$$!; \
	signoff run signoff/$(CHECK_NAME).toml -j $(THREADS) || status=1; \
	$(MAKE) $(CHECK_DIR)/reports/cones_after.json || status=1; \
	SCAN_DESIGN=$(CHECK_DIR)/6_final.odb python3 tests/scan/run.py || status=1; \
	CHECK_GDS=$(CHECK_DIR)/6_final.gds python3 scripts/check_gds_layers.py || status=1; \
	$(MAKE) clock-check || status=1; \
	$(MAKE) power-breakdown SIGNOFF_DIR=build/signoff/$(CHECK_NAME) OUT=build/checks/power/$(CHECK_NAME) || status=1; \
	wait $$handoff || status=1; \
	cat build/checks/handoff_$(CHECK_NAME).log; \
	cp $(CHECK_DIR)/reports/changed_layers.txt build/handoff/$(CHECK_NAME)/changed_layers.txt || status=1; \
	wait $$antenna || status=1; \
	cat build/checks/antenna/$(CHECK_NAME).log; \
	exit $$status

# Hand-off views of both steppings, each with the list of GDS layers that its masks change
handoff-steppings: steppings $(a1_DIR)/reports/changed_layers.txt $(b1_DIR)/reports/changed_layers.txt
	$(MAKE) handoff HANDOFF_SOURCE=$(a1_DIR) HANDOFF_DIR=build/handoff/palette_ep_a1 -o $(a1_DIR)/6_final.odb
	$(MAKE) handoff HANDOFF_SOURCE=$(b1_DIR) HANDOFF_DIR=build/handoff/palette_ep_b1 -o $(b1_DIR)/6_final.odb
	cp $(a1_DIR)/reports/changed_layers.txt build/handoff/palette_ep_a1/changed_layers.txt
	cp $(b1_DIR)/reports/changed_layers.txt build/handoff/palette_ep_b1/changed_layers.txt

# A picture of each stepping's change around its spares, from the stepping databases as they stand (named relative
# to the checkout, so that make only checks that they exist)
define stepping_picture
	@mkdir -p $(PICTURE_WORK)/palette_ep_$(1) runs
	cd $(PICTURE_WORK)/palette_ep_$(1) && PROJECT_DIR=$(CURDIR) BUILD_DIR=$($(1)_DIR) REVISION=$(2) \
	  PICTURE_KIND=stepping PICTURE_DATA=stepping.txt \
	  openroad -exit -no_init -threads $(PICTURE_THREADS) $(CURDIR)/scripts/picture_dump.tcl
	klayout -zz -r scripts/layout_picture.py -rd data=$(PICTURE_WORK)/palette_ep_$(1)/stepping.txt \
	  -rd png=runs/palette_ep_$(1)_stepping.png -rd "title=palette_ep stepping $(3)"
endef

stepping-pictures: build/flow/palette_ep_a1/6_final.odb build/flow/palette_ep_b1/6_final.odb
	$(call stepping_picture,a1,A,A1)
	$(call stepping_picture,b1,B,B1)
