VIEWS_DIR := $(FLOW_DIR)/views
VIEW_MODES := fast slow shift
VIEW_CORNERS := ss tt ff
VIEW_SESSION = VIEW=$(1) $(call TIMED,views_$(2)) $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/logs/views_$(2).log 2>&1

.PHONY: views views-check views-check-fault

# hand-off views
VIEW_FILES := $(addprefix $(VIEWS_DIR)/loggerhead_erc,.lef .gds .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/loggerhead_erc_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/loggerhead_erc_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/loggerhead_erc_$(mode)_$(corner).lib))

views: $(VIEW_FILES)

$(VIEWS_DIR)/loggerhead_erc.lef: $(FLOW_DIR)/6_final.odb flow/views.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	$(call VIEW_SESSION,abstract,abstract)

$(VIEWS_DIR)/loggerhead_erc.%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/loggerhead_erc_%.spef: $(FLOW_DIR)/6_final.odb flow/views.tcl flow/extract.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	VIEW_CORNER=$* $(call VIEW_SESSION,spef,spef_$*)

# the reference registers of the port budgets follow the slow corner's parasitics
$(VIEWS_DIR)/loggerhead_erc_%.sdc: $(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/loggerhead_erc_ss.spef flow/views.tcl $(SDC_FILES) $(KIT_FILES)
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	VIEW_MODE=$* $(call VIEW_SESSION,sdc,sdc_$*)

# one model for each mode and corner, such as loggerhead_erc_slow_ff.lib
define model_rule
$(VIEWS_DIR)/loggerhead_erc_%_$(1).lib: $(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/loggerhead_erc_$(1).spef flow/views.tcl $(SDC_FILES) $(KIT_FILES)
	@mkdir -p $$(@D) $(FLOW_DIR)/logs
	VIEW_MODE=$$* VIEW_CORNER=$(1) $$(call VIEW_SESSION,liberty,lib_$$*_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(corner))))

# views against the layout and against sign-off
# The abstract is held to a DEF written from the final database, and each
# mode's model at ss to the port slacks that sign-off found on that database.
# Every part runs whatever the others gave, and a report without a verdict fails.
VIEWS_CHECK_DIR := build/checks/views
VIEWS_REPORTS := abstract $(addprefix model_,$(VIEW_MODES))
STA := sta -no_splash -exit

views-check: $(VIEW_FILES)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(foreach report,$(VIEWS_REPORTS),$(VIEWS_CHECK_DIR)/$(report).txt)
	@status=0; \
	$(OPENROAD) scripts/check_abstract.tcl > $(VIEWS_CHECK_DIR)/abstract.log 2>&1 || status=1; \
	for mode in $(VIEW_MODES); do \
	  MODEL_MODE=$$mode SIGNOFF_OUT=$(SIGNOFF_OUT) $(STA) scripts/check_models.tcl > $(VIEWS_CHECK_DIR)/model_$$mode.log 2>&1 || status=1; \
	done; \
	for report in $(VIEWS_REPORTS); do \
	  echo "$$report"; \
	  if [ -f $(VIEWS_CHECK_DIR)/$$report.txt ] && grep -q '^verdict' $(VIEWS_CHECK_DIR)/$$report.txt; then \
	    grep -E '^(pass|FAIL|        |largest|nearest|verdict)' $(VIEWS_CHECK_DIR)/$$report.txt; \
	  else \
	    echo "verdict: $$report has no verdict, see $(VIEWS_CHECK_DIR)/$$report.log"; \
	    status=1; \
	  fi; \
	  echo; \
	done; \
	exit $$status

# The abstract check must fail on a pin renamed and on a pin moved to the
# other edge, and the model check on an output arc made 1.0 ns later. The
# constraints view must refuse an exception without a comment.
VIEWS_FAULT_DIR := $(VIEWS_CHECK_DIR)/faults

views-check-fault: $(VIEWS_DIR)/loggerhead_erc.lef $(VIEWS_DIR)/loggerhead_erc_fast.sdc $(VIEWS_DIR)/loggerhead_erc_fast_ss.lib \
    $(VIEWS_DIR)/loggerhead_erc_ss.spef $(KIT_FILES)
	rm -rf $(VIEWS_FAULT_DIR)
	mkdir -p $(VIEWS_FAULT_DIR)/renamed $(VIEWS_FAULT_DIR)/moved $(VIEWS_FAULT_DIR)/shifted \
	  $(VIEWS_FAULT_DIR)/silent/views $(VIEWS_FAULT_DIR)/silent/sdc
	FAULT_IN=$(VIEWS_DIR)/loggerhead_erc.lef FAULT_OUT=$(VIEWS_FAULT_DIR)/renamed/loggerhead_erc.lef FAULT_KIND=rename tclsh tests/faults/abstract_pin.tcl
	! VIEWS_LEF=$(VIEWS_FAULT_DIR)/renamed/loggerhead_erc.lef VIEWS_CHECK_DIR=$(VIEWS_FAULT_DIR)/renamed \
	  $(OPENROAD) scripts/check_abstract.tcl > $(VIEWS_FAULT_DIR)/renamed/abstract.log 2>&1
	grep 'FAIL  pin names: .*only in the LEF: seq_pattern_fail_renamed, only in the DEF: seq_pattern_fail$$' $(VIEWS_FAULT_DIR)/renamed/abstract.txt
	FAULT_IN=$(VIEWS_DIR)/loggerhead_erc.lef FAULT_OUT=$(VIEWS_FAULT_DIR)/moved/loggerhead_erc.lef FAULT_KIND=move tclsh tests/faults/abstract_pin.tcl
	! VIEWS_LEF=$(VIEWS_FAULT_DIR)/moved/loggerhead_erc.lef VIEWS_CHECK_DIR=$(VIEWS_FAULT_DIR)/moved \
	  $(OPENROAD) scripts/check_abstract.tcl > $(VIEWS_FAULT_DIR)/moved/abstract.log 2>&1
	grep 'clk_cmp_out on west in the LEF, on east in the DEF' $(VIEWS_FAULT_DIR)/moved/abstract.txt
	cp $(VIEWS_DIR)/loggerhead_erc_fast.sdc $(VIEWS_FAULT_DIR)/shifted/
	FAULT_IN=$(VIEWS_DIR)/loggerhead_erc_fast_ss.lib FAULT_OUT=$(VIEWS_FAULT_DIR)/shifted/loggerhead_erc_fast_ss.lib tclsh tests/faults/shift_model_arc.tcl
	! VIEWS_DIR=$(VIEWS_FAULT_DIR)/shifted VIEWS_CHECK_DIR=$(VIEWS_FAULT_DIR)/shifted MODEL_MODE=fast SIGNOFF_OUT=$(SIGNOFF_OUT) \
	  $(STA) scripts/check_models.tcl > $(VIEWS_FAULT_DIR)/shifted/model.log 2>&1
	grep -E '^ +seq_pattern_fail (setup|hold): .* outside' $(VIEWS_FAULT_DIR)/shifted/model_fast.txt
	ln -s $(abspath $(FLOW_DIR)/6_final.odb) $(VIEWS_FAULT_DIR)/silent/6_final.odb
	ln -s $(abspath $(VIEWS_DIR)/loggerhead_erc_ss.spef) $(VIEWS_FAULT_DIR)/silent/views/loggerhead_erc_ss.spef
	cp $(SDC_DIR)/fast.sdc $(VIEWS_FAULT_DIR)/silent/sdc/
	sed '/^ *#/d' $(SDC_DIR)/common.tcl > $(VIEWS_FAULT_DIR)/silent/sdc/common.tcl
	! VIEW=sdc VIEW_MODE=fast FLOW_DIR=$(VIEWS_FAULT_DIR)/silent SDC_DIR=$(VIEWS_FAULT_DIR)/silent/sdc \
	  $(OPENROAD) flow/views.tcl > $(VIEWS_FAULT_DIR)/silent/sdc.log 2>&1
	grep 'exceptions have no reason in $(VIEWS_FAULT_DIR)/silent/sdc: .*rst_fab_n' $(VIEWS_FAULT_DIR)/silent/sdc.log
	@echo "the views checks caught the renamed pin, the moved pin, the shifted arc and the exception without a reason"
