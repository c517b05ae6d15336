CHECK_DIR := build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4

PLACED_DB ?= build/flow/3_place.odb
export PLACED_DB

.PHONY: check-floorplan check-floorplan-fault check-floorplan-chain-fault check-floorplan-antenna-fault check-kept-wires-fault check-hold-guard-fault

check-floorplan: $(PLACED_DB)
	$(CHECK_OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a placed database with one log macro turned over
check-floorplan-fault: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	FAULT_IN=$(PLACED_DB) FAULT_OUT=$(CHECK_DIR)/rotated_macro.odb $(CHECK_OPENROAD) tests/faults/rotate_macro.tcl > $(CHECK_DIR)/rotated_macro.log
	! PLACED_DB=$(CHECK_DIR)/rotated_macro.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/rotated_macro.check
	grep 'FAIL .*in R180' $(CHECK_DIR)/rotated_macro.check
	@echo "the floorplan check caught the turned macro"

# and on one with a scan chain cut
check-floorplan-chain-fault: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	FAULT_IN=$(PLACED_DB) FAULT_OUT=$(CHECK_DIR)/cut_chain.odb $(CHECK_OPENROAD) tests/faults/cut_chain.tcl > $(CHECK_DIR)/cut_chain.log
	! PLACED_DB=$(CHECK_DIR)/cut_chain.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/cut_chain.check
	grep 'FAIL  chain 3: .*does not reach scan_out' $(CHECK_DIR)/cut_chain.check
	@echo "the floorplan check caught the cut chain"

# and on one read again with the kit's own antenna views
check-floorplan-antenna-fault: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	FAULT_IN=$(PLACED_DB) FAULT_OUT=$(CHECK_DIR)/kit_views.odb $(CHECK_OPENROAD) tests/faults/kit_views.tcl > $(CHECK_DIR)/kit_views.log
	FAULT_DEF_WRITTEN=1 FAULT_OUT=$(CHECK_DIR)/kit_views.odb $(CHECK_OPENROAD) tests/faults/kit_views.tcl >> $(CHECK_DIR)/kit_views.log
	! PLACED_DB=$(CHECK_DIR)/kit_views.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/kit_views.check
	grep 'FAIL  antenna: every input pin has a gate area (116 without, {sky130_sram' $(CHECK_DIR)/kit_views.check
	grep 'FAIL  antenna: no diode pin has a gate area (1 with one, sky130_fd_sc_hd__diode_2/DIODE)' $(CHECK_DIR)/kit_views.check
	@echo "the floorplan check caught the kit's antenna views"

# the ECO's kept-wires check must stop on a cell moved with a wire kept
check-kept-wires-fault: $(PLACED_DB) flow/kept_wires.tcl tests/faults/moved_wire.tcl
	@mkdir -p $(CHECK_DIR)
	FAULT_IN=$(PLACED_DB) $(CHECK_OPENROAD) tests/faults/moved_wire.tcl > $(CHECK_DIR)/moved_wire.log 2>&1 || { cat $(CHECK_DIR)/moved_wire.log; exit 1; }
	grep 'the kept-wires check caught the moved cell' $(CHECK_DIR)/moved_wire.log

# global placement and its constraint checks must stop on each deliberate
# fault, with its own message
FAULT_DIR := $(CHECK_DIR)/faults
FAULT_ENV = env FLOW_DIR=$(FAULT_DIR)/$(1) SDC_DIR=$(2)

.PHONY: check-flow-faults
check-flow-faults: build/flow/2_floorplan.odb
	rm -rf $(FAULT_DIR)
	mkdir -p $(foreach fault,unconstrained missing_object overlap cut_rail,$(FAULT_DIR)/$(fault)/reports)
	FAULT_OUT=$(FAULT_DIR)/unconstrained/sdc $(CHECK_OPENROAD) tests/faults/stop_compare_clock.tcl
	cp build/flow/2_floorplan.odb $(FAULT_DIR)/unconstrained/
	$(call FAULT_ENV,unconstrained,$(FAULT_DIR)/unconstrained/sdc) $(CHECK_OPENROAD) flow/global_place.tcl > $(FAULT_DIR)/unconstrained/global.log 2>&1
	! $(call FAULT_ENV,unconstrained,$(FAULT_DIR)/unconstrained/sdc) CHECK_MODE=fast $(CHECK_OPENROAD) flow/check_modes.tcl > $(FAULT_DIR)/unconstrained/check.log 2>&1
	grep -A 3 'unconstrained endpoints' $(FAULT_DIR)/unconstrained/check.log
	FAULT_OUT=$(FAULT_DIR)/missing_object/sdc $(CHECK_OPENROAD) tests/faults/missing_object.tcl
	cp build/flow/2_floorplan.odb $(FAULT_DIR)/missing_object/
	! $(call FAULT_ENV,missing_object,$(FAULT_DIR)/missing_object/sdc) $(CHECK_OPENROAD) flow/global_place.tcl > $(FAULT_DIR)/missing_object/global.log 2>&1
	grep 'names an object that does not exist' $(FAULT_DIR)/missing_object/global.log
	FAULT_IN=build/flow/2_floorplan.odb FAULT_OUT=$(FAULT_DIR)/overlap/2_floorplan.odb $(CHECK_OPENROAD) tests/faults/overlap_macro.tcl
	! $(call FAULT_ENV,overlap,sdc) $(CHECK_OPENROAD) flow/global_place.tcl > $(FAULT_DIR)/overlap/global.log 2>&1
	grep 'illegal macro placement' $(FAULT_DIR)/overlap/global.log
	FAULT_IN=build/flow/2_floorplan.odb FAULT_OUT=$(FAULT_DIR)/cut_rail/2_floorplan.odb $(CHECK_OPENROAD) tests/faults/cut_rail.tcl
	! $(call FAULT_ENV,cut_rail,sdc) $(CHECK_OPENROAD) flow/global_place.tcl > $(FAULT_DIR)/cut_rail/global.log 2>&1
	grep 'PSM-0069' $(FAULT_DIR)/cut_rail/global.log
	@echo "each fault stopped the flow"

# the ECO's hold guard must take out a hold cell that would leave another
# mode's setup under its floor, and keep one that would not
check-hold-guard-fault: $(PLACED_DB) flow/hold_guard.tcl tests/faults/hold_guard.tcl
	@mkdir -p $(CHECK_DIR)
	rm -rf $(CHECK_DIR)/hold_guard
	FAULT_IN=$(PLACED_DB) FLOW_DIR=$(CHECK_DIR)/hold_guard $(CHECK_OPENROAD) tests/faults/hold_guard.tcl > $(CHECK_DIR)/hold_guard.log 2>&1 || { cat $(CHECK_DIR)/hold_guard.log; exit 1; }
	grep 'the hold guard took out the cell before the tight pin and kept the other' $(CHECK_DIR)/hold_guard.log
