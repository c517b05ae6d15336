FINAL_OUTPUTS := $(foreach type,odb def v spef,$(FLOW_DIR)/6_final.$(type))
RCX_RULES := $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
PYTHON_EXE ?= python3

.PHONY: final gds final-fault gds-fault
final: $(FINAL_OUTPUTS)
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.hash: $(FLOW_DIR)/5_3_eco.odb flow/final.tcl $(RCX_RULES) FORCE
	$(call content_hash,final)

# database, DEF, netlist and parasitics in one session, none of them kept
# when any step fails
$(FINAL_OUTPUTS) &: $(FLOW_DIR)/6_final.hash
	RCX_RULES=$(RCX_RULES) /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/6_final.time $(OPENROAD) flow/final.tcl > $(FLOW_DIR)/logs/6_final.log 2>&1 \
	  || { rm -f $(FINAL_OUTPUTS); exit 1; }

# stream-out
# The standard cells come from the PDK's GDS, since the platform's copy of
# some cells breaks licon.8a in Magic's rules.
GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
GDS_LEFS := $(GDS_CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef $(GDS_CELL_DIR)/lef/sky130_fd_sc_hd.lef \
  $(GDS_CELL_DIR)/lef/sky130_ef_sc_hd.lef $(foreach m,$(SRAMS),$(KIT_DIR)/$(m).lef)
GDS_LAYOUTS := $(GDS_CELL_DIR)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
STREAM = $(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/6_final.def --top loggerhead_erc --tech $(GDS_TECH) --lef $(GDS_LEFS)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_LAYOUTS)
	/usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/6_gds.time $(STREAM) --gds $(GDS_LAYOUTS) --out $@ > $(FLOW_DIR)/logs/6_gds.log 2>&1

# The final stage must stop on a database without wires, and the stream-out
# on a macro without a layout. final-fault only reads the placed database, so
# it never starts a flow stage.
FINAL_CHECK_DIR ?= build/checks/final
UNROUTED_DB ?= $(FLOW_DIR)/3_place.odb

final-fault:
	@test -f $(UNROUTED_DB) || { echo "final-fault: missing $(UNROUTED_DB)"; exit 1; }
	rm -rf $(FINAL_CHECK_DIR)/unrouted
	mkdir -p $(FINAL_CHECK_DIR)/unrouted
	cp $(UNROUTED_DB) $(FINAL_CHECK_DIR)/unrouted/5_3_eco.odb
	! FLOW_DIR=$(FINAL_CHECK_DIR)/unrouted RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/final.tcl > $(FINAL_CHECK_DIR)/unrouted/final.log 2>&1
	grep 'extraction gave 0 nets for 0 routed nets' $(FINAL_CHECK_DIR)/unrouted/final.log
	@echo "the final stage stopped on the unrouted database"

gds-fault: $(FLOW_DIR)/6_final.def
	@mkdir -p $(FINAL_CHECK_DIR)
	! $(STREAM) --gds $(filter-out %/sky130_sram_1kbyte_1rw1r_32x256_8.gds,$(GDS_LAYOUTS)) \
	  --out $(FINAL_CHECK_DIR)/no_sram.gds > $(FINAL_CHECK_DIR)/no_sram.log 2>&1
	grep 'cells have no layout: sky130_sram_1kbyte_1rw1r_32x256_8' $(FINAL_CHECK_DIR)/no_sram.log
	@echo "the stream-out stopped on the sram without a layout"
