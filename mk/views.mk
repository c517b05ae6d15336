VIEWS_DIR := $(FLOW_DIR)/views
VIEW_MODES := fast slow shift
VIEW_CORNERS := ss tt ff
VIEW_SESSION = VIEW=$(1) $(call TIMED,views_$(2)) $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/logs/views_$(2).log 2>&1

.PHONY: views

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

$(VIEWS_DIR)/loggerhead_erc_%.spef: $(FLOW_DIR)/6_final.odb flow/views.tcl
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

