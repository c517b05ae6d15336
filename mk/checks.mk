CHECK_DIR := build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4

.PHONY: check-floorplan check-floorplan-fault

check-floorplan: build/flow/3_place.odb
	$(CHECK_OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a placed database with one log macro turned over
check-floorplan-fault: build/flow/3_place.odb
	@mkdir -p $(CHECK_DIR)
	FAULT_OUT=$(CHECK_DIR)/rotated_macro.odb $(CHECK_OPENROAD) tests/faults/rotate_macro.tcl > $(CHECK_DIR)/rotated_macro.log
	! PLACED_DB=$(CHECK_DIR)/rotated_macro.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/rotated_macro.check
	grep 'FAIL .*in R180' $(CHECK_DIR)/rotated_macro.check
	@echo "the floorplan check caught the turned macro"
