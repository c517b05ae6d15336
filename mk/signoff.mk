SIGNOFF_OUT ?= build/signoff/loggerhead_erc
# SIGNOFF_RECORD=1 writes the run's main figures to runs/signoff.csv, which the
# record check holds later runs to; record only after a change that is meant
# to move them, and commit the file
SIGNOFF_RECORD ?=
SIGNOFF_RUN ?= signoff run signoff/loggerhead_erc.toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT)$(if $(SIGNOFF_RECORD), --record)
SIGNOFF_LOGS := $(FLOW_DIR)/logs/signoff
SIGNOFF_SUMMARY := $(FLOW_DIR)/reports/signoff_summary.txt
FAULT_RUN_DIR := $(FLOW_DIR)/faults
FINAL_FILES := $(addprefix $(FLOW_DIR)/,6_final.odb 6_final.gds 6_final.spef 6_final.v 1_synth.v)
TIMED = /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/$(1).time

.PHONY: clock-tree clock-tree-placed clock-tree-fault flow-slack utilization utilization-fault signoff

# clock insertion, skew and slew
# Every corner runs even when an earlier one fails. The summary keeps the
# tables and the verdict of each corner, and a corner without a verdict fails.
# clock-tree-placed runs the same check on the tree stage's database with
# its placement estimate, before routing.
CLOCK_NAME ?= clock_tree
CLOCK_INPUTS ?=
CLOCK_SUMMARY = $(FLOW_DIR)/reports/$(CLOCK_NAME).txt

clock-tree: $(KIT_FILES)
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  echo "clock tree at $$corner"; \
	  rm -f $(FLOW_DIR)/reports/$(CLOCK_NAME)_$$corner.txt; \
	  CLOCK_CORNER=$$corner CLOCK_REPORT=$(FLOW_DIR)/reports/$(CLOCK_NAME)_$$corner.txt $(CLOCK_INPUTS) \
	    $(call TIMED,$(CLOCK_NAME)_$$corner) $(OPENROAD) scripts/clock_tree.tcl \
	    > $(FLOW_DIR)/logs/$(CLOCK_NAME)_$$corner.log 2>&1 || status=1; \
	done; \
	{ echo "clock insertion and skew, clock network slew, ns; details in $(CLOCK_NAME)_<corner>.txt"; echo; \
	  for corner in $(VIEW_CORNERS); do \
	    report=$(FLOW_DIR)/reports/$(CLOCK_NAME)_$$corner.txt; \
	    if [ -f $$report ] && grep -q '^verdict' $$report; then \
	      awk '/^corner +mode/ { table = 1 } /^$$/ { table = 0 } table' $$report; \
	      grep '^verdict' $$report; \
	    else \
	      echo "verdict: clock tree at $$corner has no verdict, see $(FLOW_DIR)/logs/$(CLOCK_NAME)_$$corner.log"; \
	      status=1; \
	    fi; \
	    echo; \
	  done; } > $(CLOCK_SUMMARY); \
	cat $(CLOCK_SUMMARY); \
	exit $$status

# The estimate is written once a scene and is the same at every corner, so
# the fast scene's file serves all three.
clock-tree-placed: $(FLOW_DIR)/4_cts.odb
	$(MAKE) clock-tree CLOCK_NAME=clock_tree_placed \
	  CLOCK_INPUTS="CLOCK_DB=$(FLOW_DIR)/4_cts.odb CLOCK_SPEF=$(FLOW_DIR)/4_cts_fast.spef"

# tree wires that cross an SRAM, at the tree stage (for information)
.PHONY: tree-crossings
tree-crossings: $(FLOW_DIR)/4_cts.odb
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	$(OPENROAD) scripts/tree_crossings.tcl > $(FLOW_DIR)/logs/tree_crossings.log 2>&1
	@tail -1 $(FLOW_DIR)/reports/tree_crossings.txt

# the flow's own worst slack in each mode, one mode a session, on the final
# database with the sign-off command's extracted parasitics, to set beside
# the command's figures
FLOW_SLACK := $(FLOW_DIR)/reports/flow_slack.txt
SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics

flow-slack: $(KIT_FILES)
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@rm -f $(FLOW_SLACK)
	for mode in fast slow shift; do \
	  SLACK_MODE=$$mode SLACK_SPEF_SS=$(SIGNOFF_SPEF)/ss_100C_1v60.spef SLACK_SPEF_FF=$(SIGNOFF_SPEF)/ff_n40C_1v95.spef \
	    $(OPENROAD) scripts/flow_slack.tcl > $(FLOW_DIR)/logs/flow_slack_$$mode.log 2>&1 || exit 1; \
	  grep '^flow ' $(FLOW_DIR)/logs/flow_slack_$$mode.log >> $(FLOW_SLACK) || exit 1; \
	done
	cat $(FLOW_SLACK)

# the check must fail on a layout whose busiest leaf clock buffer is a clkbuf_1
clock-tree-fault: $(KIT_FILES)
	@mkdir -p $(FAULT_RUN_DIR)
	FAULT_IN=$(FLOW_DIR)/6_final.odb FAULT_OUT=$(FAULT_RUN_DIR)/weak_clock_buffer.odb \
	  $(OPENROAD) tests/faults/weak_clock_buffer.tcl > $(FAULT_RUN_DIR)/weak_clock_buffer.log 2>&1
	! CLOCK_CORNER=ss CLOCK_DB=$(FAULT_RUN_DIR)/weak_clock_buffer.odb CLOCK_REPORT=$(FAULT_RUN_DIR)/clock_tree_ss.txt \
	  $(OPENROAD) scripts/clock_tree.tcl > $(FAULT_RUN_DIR)/clock_tree_ss.log 2>&1
	buffer=$$(sed -n 's/^weakened \([^ ]*\) .*/\1/p' $(FAULT_RUN_DIR)/weak_clock_buffer.log); \
	  test -n "$$buffer" && grep -F "at $$buffer/X, limit" $(FAULT_RUN_DIR)/clock_tree_ss.txt
	@echo "the clock tree check caught the weakened buffer"

# utilization at floorplan and of the final layout
utilization:
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@rm -f $(FLOW_DIR)/reports/utilization.txt
	@status=0; \
	$(OPENROAD) scripts/utilization.tcl > $(FLOW_DIR)/logs/utilization.log 2>&1 || status=1; \
	cat $(FLOW_DIR)/reports/utilization.txt || status=1; \
	exit $$status

# it must fail on a floorplan without one prefetch macro, and without a final layout
utilization-fault: $(FLOW_DIR)/2_floorplan.odb
	@mkdir -p $(FAULT_RUN_DIR)
	FAULT_IN=$(FLOW_DIR)/2_floorplan.odb FAULT_OUT=$(FAULT_RUN_DIR)/removed_macro.odb \
	  $(OPENROAD) tests/faults/remove_macro.tcl > $(FAULT_RUN_DIR)/removed_macro.log 2>&1
	! FLOORPLAN_DB=$(FAULT_RUN_DIR)/removed_macro.odb UTILIZATION_REPORT=$(FAULT_RUN_DIR)/utilization_macro.txt \
	  $(OPENROAD) scripts/utilization.tcl > $(FAULT_RUN_DIR)/utilization_macro.log 2>&1
	grep '^FAIL  utilization at floorplan' $(FAULT_RUN_DIR)/utilization_macro.txt
	! FINAL_DB=$(FAULT_RUN_DIR)/no_such.odb UTILIZATION_REPORT=$(FAULT_RUN_DIR)/utilization_missing.txt \
	  $(OPENROAD) scripts/utilization.tcl > $(FAULT_RUN_DIR)/utilization_missing.log 2>&1
	grep '^FAIL  databases present' $(FAULT_RUN_DIR)/utilization_missing.txt
	@echo "the utilization check caught the missing macro and the missing layout"

# sign-off
# The command runs first, then the project's own checks on the final layout
# and netlist. Every part runs whatever the others gave, and the target fails
# if any part failed. SIGNOFF OPEN exits 0 and is not a failure here, so the
# summary shows the verdict and marks the command open.
SIGNOFF_PARTS := views views-check flow-slack clock-tree-placed clock-tree utilization xcheck scan-flush rate-switch rate-switch-sdf
SIGNOFF_OVERRIDES := SCAN_DB=$(FLOW_DIR)/6_final.odb RATE_NETLIST=$(FLOW_DIR)/6_final.v

signoff: $(FINAL_FILES)
	@mkdir -p $(SIGNOFF_LOGS) $(FLOW_DIR)/reports
	@status=0; \
	echo "signoff command"; \
	$(call TIMED,signoff_command) $(SIGNOFF_RUN) > $(SIGNOFF_LOGS)/command.log 2>&1; code=$$?; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/command.log | tail -1); \
	case "$$code $$verdict" in \
	  "0 SIGNOFF PASS "*) result=pass ;; \
	  "0 SIGNOFF OPEN "*|"0 SIGNOFF PARTIAL "*) result=open ;; \
	  *) result=FAIL; status=1 ;; \
	esac; \
	printf '%-12s %-5s exit %s, %s\n' command $$result $$code "$${verdict:-no verdict}" > $(SIGNOFF_SUMMARY); \
	for part in $(SIGNOFF_PARTS); do \
	  echo "$$part"; \
	  $(call TIMED,signoff_$$part) $(MAKE) --no-print-directory $$part $(SIGNOFF_OVERRIDES) > $(SIGNOFF_LOGS)/$$part.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ]; then result=FAIL; status=1; else result=pass; fi; \
	  printf '%-12s %-5s exit %s, %s\n' $$part $$result $$code $(SIGNOFF_LOGS)/$$part.log >> $(SIGNOFF_SUMMARY); \
	done; \
	echo; cat $(SIGNOFF_SUMMARY); \
	exit $$status
