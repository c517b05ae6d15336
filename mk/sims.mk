SIM_DIR := build/sims
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_OPENROAD := openroad -no_init -no_splash -exit -threads 4
SRAM_MODELS := $(foreach name,$(SRAMS),$(SIM_DIR)/kit/$(name).v)

# Icarus rejects the kit's sram models as shipped, because their access
# messages index mem before its declaration. The run-time copies declare mem
# first and turn the messages off, and must compile on their own.
$(SIM_DIR)/kit/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	  -e '/^  reg  csb0_reg;/i\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
	  -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.new
	grep -q 'parameter VERBOSE = 0 ;' $@.new
	test $$(grep -c 'mem \[0:RAM_DEPTH-1\];' $@.new) -eq 1
	iverilog -g2012 -o /dev/null $@.new
	mv $@.new $@

.PHONY: sims xcheck xcheck-fault scan-flush scan-flush-fault scan-flush-lockup-fault rate-switch rate-switch-fault rate-switch-sdf rate-switch-sdf-fault

sims: xcheck scan-flush rate-switch

# registers start unknown in icarus and every control output must be known
# once the resets have acted
xcheck: $(SRAM_MODELS)
	scripts/strip_assertions.py $(SIM_DIR)/xcheck/rtl $(SIM_RTL)
	scripts/run_icarus.sh xcheck_tb $(SIM_DIR)/xcheck XCHECK scripts/xcheck_tb.sv $(addprefix $(SIM_DIR)/xcheck/rtl/,$(notdir $(SIM_RTL))) $(SRAM_MODELS)

# without its reset, ctl_done stays unknown after reset
xcheck-fault: $(SRAM_MODELS)
	@mkdir -p $(SIM_DIR)/xcheck_fault/rtl
	sed '0,/ctl_done <= 1.b0;/{//d}' rtl/erc_fab_control.sv > $(SIM_DIR)/xcheck_fault/rtl/erc_fab_control.sv
	! cmp -s rtl/erc_fab_control.sv $(SIM_DIR)/xcheck_fault/rtl/erc_fab_control.sv
	scripts/strip_assertions.py $(SIM_DIR)/xcheck_fault/rtl $(filter-out rtl/erc_fab_control.sv,$(SIM_RTL))
	! scripts/run_icarus.sh xcheck_tb $(SIM_DIR)/xcheck_fault XCHECK scripts/xcheck_tb.sv \
	  $(addprefix $(SIM_DIR)/xcheck_fault/rtl/,$(notdir $(SIM_RTL))) $(SRAM_MODELS) > $(SIM_DIR)/xcheck_fault/run.out 2>&1
	grep '^unknown output ctl_done' $(SIM_DIR)/xcheck_fault/sim.log
	@echo "xcheck caught the missing reset"

# The placed database is used when it is newer than the global one, else the
# global one, which already holds the stitched chains. Neither is a
# prerequisite, so this target never starts a flow stage.
SCAN_DB = $(if $(shell test build/flow/3_place.odb -nt build/flow/3_1_global.odb && echo placed),build/flow/3_place.odb,build/flow/3_1_global.odb)
SCAN_NETLIST := $(SIM_DIR)/scan/netlist.v
SCAN_FLUSH = scripts/scan_flush.py --netlist $(SCAN_NETLIST) --report $(FLOW_DIR)/reports/scan_chains.txt \
  --bench scripts/scan_flush_tb.sv $(addprefix --model ,$(SRAM_MODELS))

.PHONY: scan-netlist
scan-netlist:
	@test -f $(SCAN_DB) || { echo "scan-flush: missing $(SCAN_DB)"; exit 1; }
	@mkdir -p $(SIM_DIR)/scan
	@echo "scan-flush: netlist from $(SCAN_DB)"
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$(SCAN_NETLIST) $(SIM_OPENROAD) scripts/write_netlist.tcl > $(SIM_DIR)/scan/write_netlist.log 2>&1
	@test -s $(SCAN_NETLIST)

scan-flush: scan-netlist $(SRAM_MODELS)
	$(SCAN_FLUSH) --out $(SIM_DIR)/scan/run

# one link in the middle of chain 6 tied low
scan-flush-fault: scan-netlist $(SRAM_MODELS)
	! $(SCAN_FLUSH) --out $(SIM_DIR)/scan/fault --break-link 6:300 > $(SIM_DIR)/scan/fault.out 2>&1
	grep '^chain 6 length [0-9]* broken at position 300 ' $(SIM_DIR)/scan/fault.out
	@echo "scan-flush caught the broken link"

# the lockup latch in front of the pll enable left out, so that this
# falling-edge register follows a rising-edge one directly and copies its bit
LOCKUP_FAULT := clock_switch.ack_sync.d_reg

scan-flush-lockup-fault: scan-netlist
	! $(SCAN_FLUSH) --out $(SIM_DIR)/scan/lockup_fault --bypass-lockup $(LOCKUP_FAULT) > $(SIM_DIR)/scan/lockup_fault.out 2>&1
	grep -F '($(LOCKUP_FAULT)) holds the same bit as the register before it' $(SIM_DIR)/scan/lockup_fault.out
	grep -F 'first holds a wrong bit at position' $(SIM_DIR)/scan/lockup_fault.out | grep -F '($(LOCKUP_FAULT))'
	@echo "scan-flush caught the missing lockup latch"

# rate switches on the synthesized netlist, at least 50 of them
RATE_NETLIST := build/flow/1_synth.v
RATE_ARGS := +rounds=30 +seed=1

RATE_PULSE_LIMIT := 6.0
PULSE_LIMIT := awk '/^shortest clk_cmp pulse/ { found = 1; if ($$4 + 0 < $(RATE_PULSE_LIMIT)) exit 1 } END { if (!found) exit 1 }'

rate-switch: $(SRAM_MODELS)
	scripts/run_icarus.sh rate_switch_tb $(SIM_DIR)/rate 'RATE SWITCH' scripts/rate_switch_tb.sv $(RATE_NETLIST) $(SRAM_MODELS) -- $(RATE_ARGS)
	$(PULSE_LIMIT) $(SIM_DIR)/rate/sim.log

# the pll side enable moved to the rising edge cuts clk_cmp pulses
rate-switch-fault: $(SRAM_MODELS)
	@mkdir -p $(SIM_DIR)/rate_fault
	sed '/sky130_fd_sc_hd__dfrtn_1 \\clock_switch.ack_sync.d_reg /,/);/{s/dfrtn_1/dfrtp_1/;s/\.CLK_N(/.CLK(/}' \
	  $(RATE_NETLIST) > $(SIM_DIR)/rate_fault/netlist.v
	! cmp -s $(RATE_NETLIST) $(SIM_DIR)/rate_fault/netlist.v
	! scripts/run_icarus.sh rate_switch_tb $(SIM_DIR)/rate_fault 'RATE SWITCH' scripts/rate_switch_tb.sv \
	  $(SIM_DIR)/rate_fault/netlist.v $(SRAM_MODELS) -- $(RATE_ARGS) > $(SIM_DIR)/rate_fault/run.out 2>&1
	! $(PULSE_LIMIT) $(SIM_DIR)/rate_fault/sim.log
	grep '^shortest clk_cmp pulse' $(SIM_DIR)/rate_fault/sim.log
	@echo "rate-switch caught the cut pulse"

# rate switches on the routed netlist with delays from the extracted layout
# Each corner takes its cell library and the sign-off command's extraction at
# that corner. The slow corner runs on the SDF's max delays and the fast
# corner on its min delays. No input is a prerequisite, so this target never
# starts a flow stage. Icarus takes about half an hour to read each SDF, so
# the two corners run side by side.
RATE_SDF_DB ?= $(FLOW_DIR)/6_final.odb
RATE_SDF_NETLIST ?= $(FLOW_DIR)/6_final.v
RATE_SDF_SPEF_ss ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
RATE_SDF_SPEF_ff ?= $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef
RATE_SDF_DELAYS_ss := max
RATE_SDF_DELAYS_ff := min
RATE_SDF_CORNERS := ss ff
RATE_SDF_RUNS := $(addprefix rate-switch-sdf-,$(RATE_SDF_CORNERS))
.PHONY: $(RATE_SDF_RUNS)
RATE_SDF_DIR := $(SIM_DIR)/rate_sdf
RATE_SDF_ARGS := +rounds=40 +seed=1
RATE_SDF = scripts/rate_switch_sdf.py --netlist $(RATE_SDF_NETLIST) --bench scripts/rate_switch_sdf_tb.sv \
  $(addprefix --model ,$(SRAM_MODELS)) --limit $(RATE_PULSE_LIMIT)

define write_rate_sdf
	@for file in $(RATE_SDF_DB) $(RATE_SDF_NETLIST) $(RATE_SDF_SPEF_$(1)); do \
	  test -f $$file || { echo "rate-switch-sdf: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(2)
	SDF_CORNER=$(1) SDF_DELAYS=$(RATE_SDF_DELAYS_$(1)) SDF_DB=$(RATE_SDF_DB) SDF_SPEF=$(RATE_SDF_SPEF_$(1)) \
	  SDF_OUT=$(2)/loggerhead_erc.sdf SDF_TIMER_REPORT=$(2)/timer.txt \
	  $(SIM_OPENROAD) scripts/write_sdf.tcl > $(2)/write_sdf.log 2>&1
endef

$(RATE_SDF_RUNS): rate-switch-sdf-%: $(KIT_FILES) $(SRAM_MODELS)
	@rm -f $(RATE_SDF_DIR)/$*/result.txt
	$(call write_rate_sdf,$*,$(RATE_SDF_DIR)/$*)
	@status=0; \
	$(RATE_SDF) --corner $* --delays $(RATE_SDF_DELAYS_$*) --sdf $(RATE_SDF_DIR)/$*/loggerhead_erc.sdf \
	  --timer $(RATE_SDF_DIR)/$*/timer.txt --out $(RATE_SDF_DIR)/$*/run $(RATE_SDF_ARGS) \
	  > $(RATE_SDF_DIR)/$*/result.txt 2>&1 || status=1; \
	cat $(RATE_SDF_DIR)/$*/result.txt; \
	exit $$status

# a corner without a verdict fails
rate-switch-sdf: $(KIT_FILES)
	@mkdir -p $(RATE_SDF_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -j2 -k $(RATE_SDF_RUNS) > $(RATE_SDF_DIR)/runs.log 2>&1 || status=1; \
	for corner in $(RATE_SDF_CORNERS); do \
	  result=$(RATE_SDF_DIR)/$$corner/result.txt; \
	  if [ -f $$result ] && grep -q '^RATE SWITCH SDF \(PASS\|FAIL\)' $$result; then \
	    sed -n '/^corner /,$$p' $$result; \
	  else \
	    echo "RATE SWITCH SDF FAIL $$corner: no verdict, see $(RATE_SDF_DIR)/runs.log"; \
	    status=1; \
	  fi; \
	  echo; \
	done > $(RATE_SDF_DIR)/summary.txt; \
	cat $(RATE_SDF_DIR)/summary.txt; \
	exit $$status

# The pll side enable is slowed to 7.0 ns after its falling clk_pll edge,
# into the next high phase, which cuts a pulse at the switch. The test mux's
# output gate gets an arc from a pin that its model lacks, so it is left
# unannotated. The fast corner must fail on both.
RATE_SDF_FAULT_DIR := $(RATE_SDF_DIR)/fault

rate-switch-sdf-fault: $(KIT_FILES) $(SRAM_MODELS)
	@rm -f $(RATE_SDF_FAULT_DIR)/result.txt
	$(call write_rate_sdf,ff,$(RATE_SDF_FAULT_DIR))
	sed '/(INSTANCE clock_switch\\\.cmp_test_mux\\\.merge)/,/(IOPATH A Y/s/(IOPATH A Y/(IOPATH C Y/' \
	  $(RATE_SDF_FAULT_DIR)/loggerhead_erc.sdf > $(RATE_SDF_FAULT_DIR)/doctored.sdf
	! cmp -s $(RATE_SDF_FAULT_DIR)/loggerhead_erc.sdf $(RATE_SDF_FAULT_DIR)/doctored.sdf
	! $(RATE_SDF) --corner ff --delays $(RATE_SDF_DELAYS_ff) --sdf $(RATE_SDF_FAULT_DIR)/doctored.sdf \
	  --timer $(RATE_SDF_FAULT_DIR)/timer.txt --out $(RATE_SDF_FAULT_DIR)/run \
	  --slow-arc clock_switch.ack_sync.d_reg CLK_N 7.0 +rounds=2 +seed=1 > $(RATE_SDF_FAULT_DIR)/result.txt 2>&1
	grep '^below $(RATE_PULSE_LIMIT) ns: switch_mux handover high' $(RATE_SDF_FAULT_DIR)/result.txt
	grep '^error: not annotated: clock_switch.cmp_test_mux.merge: .*C -> Y' $(RATE_SDF_FAULT_DIR)/result.txt
	@echo "rate-switch-sdf caught the cut pulse and the unannotated gate"
