# Palette-EP hand-off views

HANDOFF_SOURCE ?= $(BUILD_DIR)
HANDOFF_DIR ?= build/handoff/revision_a
HANDOFF_THREADS ?= 2
HANDOFF_FROM := $(abspath $(HANDOFF_SOURCE))
HANDOFF_TO := $(abspath $(HANDOFF_DIR))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_TO)/palette_ep,.gds .lef .v _slow.spef _fast.spef _func.sdc _shift.sdc \
  _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib)

.PHONY: handoff handoff-check handoff-check-faults

handoff: $(HANDOFF_VIEWS)

# Run one step of flow/handoff.tcl with its log
define handoff_step
	@mkdir -p $(HANDOFF_TO)/logs
	cd $(HANDOFF_TO) && HANDOFF_SOURCE=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_TO) $(2) \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff.tcl 2>&1 | tee logs/$(1).log
endef

# Note the content of the layout that the views are made from. The views hang on this stamp, not on the layout's
# date, because callers pass -o on the layout to keep make from building it again, and -o also kept views that an
# older layout had left in a reused folder.
$(HANDOFF_TO)/layout.inputs: $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.gds FORCE
	$(call stamp,$(addprefix $(HANDOFF_FROM)/6_final,.odb .gds _slow.spef _fast.spef))

# Copy the layout and the extracted parasitics
$(HANDOFF_TO)/palette_ep.gds: $(HANDOFF_TO)/layout.inputs
	cp $(HANDOFF_FROM)/6_final.gds $@

$(HANDOFF_TO)/palette_ep_%.spef: $(HANDOFF_TO)/layout.inputs
	cp $(HANDOFF_FROM)/6_final_$*.spef $@

# Write the netlist and the abstract
$(HANDOFF_TO)/palette_ep.v $(HANDOFF_TO)/palette_ep.lef &: $(HANDOFF_TO)/layout.inputs flow/handoff.tcl
	$(call handoff_step,layout,HANDOFF_STEP=layout)

# Resolve the constraints of each mode on the routed block
$(HANDOFF_TO)/palette_ep_%.sdc: $(HANDOFF_TO)/layout.inputs constraints/palette_ep_%.sdc flow/handoff.tcl
	$(call handoff_step,constraints_$*,HANDOFF_STEP=constraints HANDOFF_MODE=$*)

# Write a timing model for each mode and corner, each in a session with only that corner loaded
$(HANDOFF_TO)/palette_ep_func_%.lib: $(HANDOFF_TO)/palette_ep_func.sdc flow/handoff.tcl flow/handoff_model.tcl
	$(call handoff_step,model_func_$*,HANDOFF_STEP=model HANDOFF_MODE=func HANDOFF_CORNER=$*)

$(HANDOFF_TO)/palette_ep_shift_%.lib: $(HANDOFF_TO)/palette_ep_shift.sdc flow/handoff.tcl flow/handoff_model.tcl
	$(call handoff_step,model_shift_$*,HANDOFF_STEP=model HANDOFF_MODE=shift HANDOFF_CORNER=$*)

# Load every view against a stub top level and the netlist, and compare each model with the flat block
handoff-check: handoff
	@mkdir -p $(HANDOFF_TO)/logs
	HANDOFF_DIR=$(HANDOFF_TO) openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/check_handoff.tcl 2>&1 \
	  | tee $(HANDOFF_TO)/logs/check_handoff.log
	@grep -q '^check_handoff: PASS$$' $(HANDOFF_TO)/logs/check_handoff.log

# Damage one output's minimum arc and one input's hold constraint in a copy of the functional fast model, and
# expect the comparison to fail on exactly those ports
HANDOFF_FAULTS := $(HANDOFF_TO)/faults
HANDOFF_FAULT_OUTPUT := ahb_hreadyout
HANDOFF_FAULT_INPUT := carrier_valid

handoff-check-faults: handoff
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/logs
	cp $(HANDOFF_VIEWS) $(HANDOFF_FAULTS)/
	tclsh tests/cases/handoff_model_fault.tcl $(HANDOFF_FAULTS)/palette_ep_func_fast.lib $(HANDOFF_FAULT_OUTPUT) \
	  $(HANDOFF_FAULT_INPUT)
	HANDOFF_DIR=$(HANDOFF_FAULTS) HANDOFF_CHECK_ONLY="func fast" openroad -exit -no_init -threads $(HANDOFF_THREADS) \
	  scripts/check_handoff.tcl > $(HANDOFF_FAULTS)/logs/check_handoff.log 2>&1; \
	status=$$?; \
	grep -e 'check_handoff: FAIL' -e 'check_handoff: summary' $(HANDOFF_FAULTS)/logs/check_handoff.log; \
	failed_ports=$$(sed -n 's/^check_handoff: FAIL func fast: \(input\|output\) \([^ ]*\) .*kinder.*/\2/p' \
	  $(HANDOFF_FAULTS)/logs/check_handoff.log | sort -u | tr '\n' ' '); \
	echo "handoff-check-faults: check exit status $$status, ports kinder in the model: $$failed_ports"; \
	test $$status -ne 0 && test "$$failed_ports" = "$(sort $(HANDOFF_FAULT_INPUT) $(HANDOFF_FAULT_OUTPUT)) "
	@echo "handoff-check-faults: pass"
