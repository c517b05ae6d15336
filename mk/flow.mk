FLOW_DIR ?= build/flow
KIT_DIR := $(FLOW_DIR)/kit
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef
FIFO_DEPTH ?= $(shell sed -n 's/^set fifo_depth //p' flow/config.tcl)
NUM_THREADS ?= 8
# the ECO stage's thread count, in its hash like NUM_THREADS in the others'
ECO_THREADS ?= $(NUM_THREADS)
SDC_DIR ?= sdc
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl)
KIT_FILES := $(foreach m,$(SRAMS),$(KIT_DIR)/$(m).lef $(KIT_DIR)/$(m).lib) $(KIT_DIR)/sky130_fd_sc_hd.lef
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

export FLOW_DIR KIT_DIR FIFO_DEPTH NUM_THREADS SDC_DIR RTL_FILES
export TMPDIR := /tmp

.PHONY: synth floorplan place placed cts grt route eco image routed-image FORCE
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
placed: place
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
image: doc/images/placed.png doc/images/units.png
routed-image: doc/images/routed.png doc/images/routed_small.png

# run-time copies of kit views
$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' -e '/NAMESCASESENSITIVE/d' -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The diode's pin loses its gate area, which the cell has none of.
# check_antennas adds it to the gate area of the net that the diode
# protects, so each diode lowered the net's ratios as well as raising its
# limit, and nets over the limit passed.
$(KIT_DIR)/sky130_fd_sc_hd.lef: $(CELL_LEF_DIR)/sky130_fd_sc_hd.lef
	@mkdir -p $(@D)
	sed -e '/^MACRO sky130_fd_sc_hd__diode_2$$/,/^END sky130_fd_sc_hd__diode_2$$/{/ANTENNAGATEAREA/d}' $< > $@

$(KIT_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# A stage reruns only when the content of its inputs changes: its hash file
# is rewritten only then, so make sees a new date only then.
define content_hash
	@mkdir -p $(@D) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ echo "$(1)"; cat $(filter-out FORCE,$^) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/1_synth.hash: $(RTL_FILES) flow/synth.tcl flow/config.tcl $(KIT_FILES) FORCE
	$(call content_hash,FIFO_DEPTH=$(FIFO_DEPTH) $(RTL_FILES))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.hash
	/usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/1_synth.time yosys -c flow/synth.tcl > $(FLOW_DIR)/logs/1_synth.log 2>&1

$(FLOW_DIR)/2_floorplan.hash: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/pdn.tcl flow/lib.tcl flow/config.tcl $(KIT_FILES) FORCE
	$(call content_hash,floorplan)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.hash
	/usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/2_floorplan.time $(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/logs/2_floorplan.log 2>&1

$(FLOW_DIR)/3_1_global.hash: $(FLOW_DIR)/2_floorplan.odb flow/global_place.tcl flow/guides.tcl flow/scan.tcl flow/lib.tcl flow/config.tcl $(KIT_FILES) $(SDC_FILES) FORCE
	$(call content_hash,global place $(SDC_FILES) threads=$(NUM_THREADS))

$(FLOW_DIR)/3_1_global.odb: $(FLOW_DIR)/3_1_global.hash
	/usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/3_1_global.time $(OPENROAD) flow/global_place.tcl > $(FLOW_DIR)/logs/3_1_global.log 2>&1

# constraints checked in each mode alone
CHECK_MODES := $(foreach mode,fast slow shift,$(FLOW_DIR)/reports/3_1_check_$(mode).txt)

$(FLOW_DIR)/reports/3_1_check_%.txt: $(FLOW_DIR)/3_1_global.odb flow/check_modes.tcl
	CHECK_MODE=$* $(OPENROAD) flow/check_modes.tcl > $@.log 2>&1
	mv $@.log $@

$(FLOW_DIR)/3_place.hash: $(FLOW_DIR)/3_1_global.odb $(CHECK_MODES) flow/detail_place.tcl flow/lib.tcl flow/config.tcl $(KIT_FILES) $(SDC_FILES) FORCE
	$(call content_hash,place $(SDC_FILES) threads=$(NUM_THREADS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.hash
	/usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/3_place.time $(OPENROAD) flow/detail_place.tcl > $(FLOW_DIR)/logs/3_place.log 2>&1

$(FLOW_DIR)/4_cts.hash: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/lib.tcl flow/config.tcl $(KIT_FILES) $(SDC_FILES) FORCE
	$(call content_hash,cts $(SDC_FILES) threads=$(NUM_THREADS))

# the tree, then the electrical repair and each mode's timing repair in
# sessions of their own
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.hash
	/usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/4_1_tree.time $(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/logs/4_1_tree.log 2>&1
	for step in design fast slow shift final; do \
	  CTS_REPAIR=$$step /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/4_cts_$$step.time $(OPENROAD) flow/cts.tcl \
	    > $(FLOW_DIR)/logs/4_cts_$$step.log 2>&1 || exit 1; \
	done
	for mode in fast slow shift; do \
	  CTS_REPAIR=check CTS_MODE=$$mode $(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/logs/4_cts_check_$$mode.log 2>&1 || exit 1; \
	done

$(FLOW_DIR)/5_1_grt.hash: $(FLOW_DIR)/4_cts.odb flow/route.tcl flow/lib.tcl flow/config.tcl $(KIT_FILES) $(SDC_FILES) FORCE
	$(call content_hash,global route $(SDC_FILES) threads=$(NUM_THREADS))

# setup repair at global route in fast mode, then in slow mode, each alone in
# its session, then the global route of every mode
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.hash
	for step in fast slow; do \
	  GRT_STEP=$$step /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/5_1_grt_$$step.time $(OPENROAD) flow/route.tcl \
	    > $(FLOW_DIR)/logs/5_1_grt_$$step.log 2>&1 || exit 1; \
	done
	/usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/5_1_grt.time $(OPENROAD) flow/route.tcl > $(FLOW_DIR)/logs/5_1_grt.log 2>&1

$(FLOW_DIR)/5_route.hash: $(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl flow/lib.tcl flow/config.tcl $(KIT_FILES) FORCE
	$(call content_hash,detailed route threads=$(NUM_THREADS))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.hash
	/usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/5_route.time $(OPENROAD) flow/detail_route.tcl > $(FLOW_DIR)/logs/5_route.log 2>&1

# the ECO on the routed database (flow/eco.tcl): setup sizing and hold,
# fast, slow and shift mode each in a session, on the parasitics of the
# routed block; the antenna rounds, each routed again; sizing and hold once
# more on the parasitics after them; a route; sizing alone and hold on that
# route's parasitics; the last route; diodes routed among its wires, kept
# where that route ends without a marker or with fewer markers than the
# last route (design review X48); sizing and hold once more on
# their parasitics; buffers after the drivers over the slew limit, load
# groups behind buffers for the long nets whose wires slow their far
# loads, met3 and met4 for the rest of those nets and the long trunks, and
# buffers on the SRAM outputs near their capacitance limit; the changed
# nets routed among the kept wires. The
# parasitics come from sessions of their own, ss and ff side by side.
ECO_SESSION = /usr/bin/time -f '%e s' -o $(FLOW_DIR)/logs/$(1).time \
	openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/eco.tcl > $(FLOW_DIR)/logs/$(1).log 2>&1
ECO_EXTRACT = ECO_EXTRACT=$(1) ECO_CORNER=ss $(call ECO_SESSION,5_3_extract_$(1)_ss) & ss=$$!; \
	ECO_EXTRACT=$(1) ECO_CORNER=ff $(call ECO_SESSION,5_3_extract_$(1)_ff) & ff=$$!; \
	wait $$ss; ss=$$?; wait $$ff; ff=$$?; test $$ss -eq 0 -a $$ff -eq 0
# A diode session that exits with 75 handed its route or its next round
# over to a fresh session (flow/eco.tcl, route_until_done), which goes on
# from the block it wrote; at most twenty times (a round can take three).
ECO_HANDED = $(2) $(call ECO_SESSION,$(1)); status=$$?; retry=0; \
	while [ $$status -eq 75 ] && [ $$retry -lt 20 ]; do retry=$$((retry + 1)); \
	  $(2) ECO_RETRY=$$retry ECO_LOG=$(FLOW_DIR)/logs/$(1)_retry$$retry.log $(call ECO_SESSION,$(1)_retry$$retry); status=$$?; \
	done; test $$status -eq 0
# the setup records of slow and shift mode on the routed block, side by
# side, for the hold guard of the first fast session (flow/eco.tcl,
# guard_hold_cells)
ECO_RECORDS = ECO_REPAIR=record ECO_MODE=slow $(call ECO_SESSION,5_3_record_slow) & slow=$$!; \
	ECO_REPAIR=record ECO_MODE=shift $(call ECO_SESSION,5_3_record_shift) & shift=$$!; \
	wait $$slow; slow=$$?; wait $$shift; shift=$$?; test $$slow -eq 0 -a $$shift -eq 0
ECO_REPAIRS = for mode in fast slow shift; do \
	  ECO_REPAIR=$(1) ECO_MODE=$$mode $(call ECO_SESSION,5_3_$(1)_$$mode) || exit 1; \
	done

$(FLOW_DIR)/5_3_eco.hash: $(FLOW_DIR)/5_route.odb flow/eco.tcl flow/kept_wires.tcl flow/hold_guard.tcl flow/extract.tcl flow/lib.tcl flow/config.tcl $(KIT_FILES) $(SDC_FILES) FORCE
	$(call content_hash,eco $(SDC_FILES) threads=$(ECO_THREADS))

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.hash
	$(call ECO_EXTRACT,5_route)
	$(call ECO_RECORDS)
	$(call ECO_REPAIRS,hold)
	$(call ECO_SESSION,5_3_eco)
	$(call ECO_EXTRACT,5_3_antenna)
	$(call ECO_REPAIRS,close)
	ECO_FINAL=1 $(call ECO_SESSION,5_3_eco_final)
	$(call ECO_EXTRACT,5_3_final)
	$(call ECO_REPAIRS,size)
	rm -f $(FLOW_DIR)/reports/5_3_last_markers.txt
	ECO_LAST=1 $(call ECO_SESSION,5_3_eco_last)
	rm -f $(FLOW_DIR)/5_3_diodes.odb $(FLOW_DIR)/reports/5_3_diodes_markers.txt \
	  $(FLOW_DIR)/5_3_wires.odb $(FLOW_DIR)/5_3_touched.odb $(FLOW_DIR)/reports/5_3_touched_markers.txt
	rm -f $(FLOW_DIR)/5_3_retry.odb $(FLOW_DIR)/reports/5_3_retry.txt
	$(call ECO_HANDED,5_3_eco_diodes,ECO_ANTENNA=1)
	diodes=$$(cat $(FLOW_DIR)/reports/5_3_diodes_markers.txt); last=$$(cat $(FLOW_DIR)/reports/5_3_last_markers.txt); \
	  for count in "$$diodes" "$$last"; do case "$$count" in ""|*[!0-9]*) \
	    echo "eco: no marker count for the last route or the diodes' route"; exit 1;; esac; done; \
	  if [ "$$diodes" -gt 0 ] && [ "$$diodes" -ge "$$last" ]; then \
	    echo "eco: the diodes' route ended with $$diodes markers, the last route with $$last: 5_3_last kept"; \
	    cp $(FLOW_DIR)/5_3_last.odb $(FLOW_DIR)/5_3_diodes.odb; \
	  else echo "eco: the diodes' route ended with $$diodes markers, the last route with $$last: diodes kept"; fi
	$(call ECO_EXTRACT,5_3_diodes)
	$(call ECO_REPAIRS,touch)
	ECO_WIRES=1 $(call ECO_SESSION,5_3_eco_wires)
	ECO_TOUCHED=1 $(call ECO_SESSION,5_3_eco_touched)
	test "$$(cat $(FLOW_DIR)/reports/5_3_touched_markers.txt)" = 0 || ECO_MARKERS=1 $(call ECO_SESSION,5_3_eco_markers)
	test "$$(cat $(FLOW_DIR)/reports/5_3_touched_markers.txt)" != 0 || { $(call ECO_HANDED,5_3_eco_touched_diodes,ECO_TOUCHED_DIODES=1); }
	ECO_FILL=1 $(call ECO_SESSION,5_3_eco_fill)

doc/images/placed.png: $(FLOW_DIR)/3_place.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DB=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1

# placed cells by unit, drawn from the cell boxes without the gui
doc/images/units.png: $(FLOW_DIR)/3_place.odb flow/image_units.tcl scripts/unit_picture.py
	@mkdir -p $(@D)
	IMAGE_DB=$< IMAGE_OUT=$(FLOW_DIR)/reports/units $(OPENROAD) flow/image_units.tcl > $(FLOW_DIR)/logs/units_image.log 2>&1
	python3 scripts/unit_picture.py $(FLOW_DIR)/reports/units.cells $@

doc/images/routed.png: $(FLOW_DIR)/6_final.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DB=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(FLOW_DIR)/logs/routed_image.log 2>&1

doc/images/routed_small.png: $(FLOW_DIR)/6_final.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_WIDTH=700 IMAGE_DB=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(FLOW_DIR)/logs/routed_small_image.log 2>&1

# continuous integration stops after global placement, whose stage checks
# the constraints, the macros and the supplies
.PHONY: ci-flow
ci-flow: $(FLOW_DIR)/3_1_global.odb $(CHECK_MODES)
