# Palette-EP revision B stages that differ from revision A

# Netlist of revision A's final database without buffers, fill and diodes
$(BUILD_DIR)/1_synth.inputs: $(REVISION_A_DB) FORCE
	$(call stamp,$(REVISION_A_DB) eco/revision_b.tcl $(STAGE_COMMON))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.inputs
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	cp $(dir $(REVISION_A_DB))reports/synth_modules.txt $(BUILD_DIR)/reports/
	cd $(BUILD_DIR) && REVISION_A_DB=$(REVISION_A_DB) $(OPENROAD) $(CURDIR)/eco/revision_b.tcl 2>&1 \
	  | tee logs/revision_b.log

# Revision A's cell places, written with the netlist, from which global placement starts
PLACE_START := $(BUILD_DIR)/1_synth.locations

# The flops are scan flops already
$(BUILD_DIR)/3_scan.inputs: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb)

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.inputs
	cp $(BUILD_DIR)/2_floorplan.odb $@

# The chains keep revision A's order, so only the ports get their buffers again
$(BUILD_DIR)/5_2_scan_chains.inputs: $(BUILD_DIR)/5_1_global_place.odb FORCE
	$(call stamp,$(STAGE_COMMON) eco/revision_b_ports.tcl $(BUILD_DIR)/5_1_global_place.odb)

$(BUILD_DIR)/5_2_scan_chains.odb: $(BUILD_DIR)/5_2_scan_chains.inputs
	cd $(BUILD_DIR) && $(OPENROAD) $(CURDIR)/eco/revision_b_ports.tcl 2>&1 | tee logs/revision_b_ports.log
