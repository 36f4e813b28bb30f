# Flow targets: ORFS synthesis, then the OpenROAD stages through detailed placement
DMM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
DMM_FILES ?= $(DMM_ROOT)/rtl/files.f

FLOW := $(DMM_ROOT)/flow
SYNTH := $(DMM_ROOT)/build/synth
PNR := $(DMM_ROOT)/build/pnr
ORFS_RESULTS := $(SYNTH)/results/asap7/dmm/base
NETLIST := $(SYNTH)/1_2_yosys.v

# Each step runs from the project's root, and again only when the content of its inputs changes.
STAGE = cd $(DMM_ROOT) && $(FLOW)/stage.sh $@ $(PNR)/logs/$(basename $(notdir $@)).log $^ --
OPENROAD = env DMM_THREADS=$(NUM_CORES) DMM_OUTPUT=$@ DMM_INPUT=$(lastword $^) \
    openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: synth floorplan pdn scan_swap global_place scan_stitch detail_place place_report \
    check_floorplan check_floorplan_bad flow_ci early

# synthesis
# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line. DFFHQx4 is
# barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
RTL_SOURCES = $(shell cd $(DMM_ROOT) && sed -e 's@//.*@@' -e 's@\#.*@@' $(DMM_FILES) 2>/dev/null | \
    while read file; do [ -z "$$file" ] || { [ -f "$$file" ] && echo "$(DMM_ROOT)/$$file" || \
    { [ -f "rtl/$$file" ] && echo "$(DMM_ROOT)/rtl/$$file" || echo "$$file"; }; }; done)

# ORFS judges its own work by file dates alone, so a run here always starts from a clean slate.
ORFS = make -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW)/config.mk WORK_HOME=$(SYNTH) NUM_CORES=$(NUM_CORES) \
    DMM_FILES=$(DMM_FILES) $(if $(LANES),LANES=$(LANES)) DONT_USE_CELLS='$(DONT_USE)'

synth: $(NETLIST)
$(NETLIST): $(FLOW)/config.mk $(FLOW)/synth.sdc $(DMM_FILES) $(RTL_SOURCES)
	cd $(DMM_ROOT) && $(FLOW)/stage.sh $@ $(SYNTH)/logs/synth.log $^ -- sh -c \
	    "$(ORFS) clean_synth && $(ORFS) synth && cp $(ORFS_RESULTS)/1_2_yosys.v $@"
	@grep -E "cells$$|Chip area for module" $(SYNTH)/reports/asap7/dmm/base/synth_stat.txt

# OpenROAD stages, each reading the database before it (the last prerequisite)
STAGE_TCL := $(FLOW)/setup.tcl $(FLOW)/settings.tcl
FLOW_SDC := $(addprefix $(DMM_ROOT)/constraints/,dmm_flow.sdc dmm_common.sdc dmm_func_ports.sdc)

floorplan: $(PNR)/1_floorplan.odb
$(PNR)/1_floorplan.odb: $(FLOW)/floorplan.tcl $(FLOW)/check_macros.tcl $(STAGE_TCL) $(FLOW_SDC) $(NETLIST)
	$(STAGE) env DMM_NETLIST=$(NETLIST) $(OPENROAD) $<

pdn: $(PNR)/2_pdn.odb
$(PNR)/2_pdn.odb: $(FLOW)/pdn.tcl $(STAGE_TCL) $(PNR)/1_floorplan.odb
	$(STAGE) $(OPENROAD) $<

scan_swap: $(PNR)/3_scan_swap.odb
$(PNR)/3_scan_swap.odb: $(FLOW)/scan_swap.tcl $(STAGE_TCL) $(PNR)/2_pdn.odb
	$(STAGE) $(OPENROAD) $<

global_place: $(PNR)/4_gpl.odb
$(PNR)/4_gpl.odb: $(FLOW)/global_place.tcl $(FLOW)/check_macros.tcl $(STAGE_TCL) $(FLOW_SDC) $(PNR)/3_scan_swap.odb
	$(STAGE) $(OPENROAD) $<

scan_stitch: $(PNR)/5_stitch.odb
$(PNR)/5_stitch.odb: $(FLOW)/scan_stitch.tcl $(FLOW)/netlist.tcl $(STAGE_TCL) $(FLOW_SDC) $(PNR)/4_gpl.odb
	$(STAGE) $(OPENROAD) $<

detail_place: $(PNR)/6_dpl.odb
$(PNR)/6_dpl.odb: $(FLOW)/detail_place.tcl $(FLOW)/check_macros.tcl $(STAGE_TCL) $(FLOW_SDC) $(PNR)/5_stitch.odb
	$(STAGE) $(OPENROAD) $<

# slow-corner timing after placement, and the layout picture
place_report: $(PNR)/reports/layout.png
$(PNR)/reports/layout.png: $(FLOW)/place_report.tcl $(FLOW)/layout_image.py $(STAGE_TCL) $(FLOW_SDC) $(PNR)/6_dpl.odb
	$(STAGE) sh -c "env DMM_REPORTS=$(PNR)/reports DMM_DEF=$(PNR)/reports/6_dpl.def $(OPENROAD) $< && \
	    env DMM_DEF=$(PNR)/reports/6_dpl.def DMM_IMAGE=$@ klayout -zz -r $(FLOW)/layout_image.py"

# floorplan and scan targets, on the stitched or the placed database
CHECKED ?= $(PNR)/6_dpl.odb
check_floorplan_on = cd $(DMM_ROOT) && env DMM_FLOORPLAN=$(PNR)/1_floorplan.odb DMM_PLACED=$(1) \
    openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

check_floorplan: $(PNR)/1_floorplan.odb $(CHECKED)
	$(call check_floorplan_on,$(CHECKED)) 2>&1 | grep -E "^(pass|FAIL) |check_floorplan:" | tee $(PNR)/logs/check_floorplan.log
	grep -q "all passed" $(PNR)/logs/check_floorplan.log

# The check must fail on a copy with a response pin out of the band, on one with a bank mirrored,
# on one with a spare flop on a clock but in no chain, and on one with a signal wire on M8.
check_floorplan_bad: $(PNR)/1_floorplan.odb $(CHECKED)
	mkdir -p $(PNR)/bad
	for fault in pin:pin_band macro:macro_orientation spare_clock:scan_chains high_wire:routing_layers; do \
	    name=$${fault%%:*}; item=$${fault#*:}; \
	    (cd $(DMM_ROOT) && env DMM_PLACED=$(CHECKED) DMM_FAULT=$$name DMM_OUTPUT=$(PNR)/bad/$$name.odb \
	        openroad -no_init -exit scripts/perturb_floorplan.tcl > $(PNR)/bad/$$name.perturb.log 2>&1) || exit 1; \
	    if $(call check_floorplan_on,$(PNR)/bad/$$name.odb) > $(PNR)/bad/$$name.log 2>&1; then \
	        echo "check_floorplan passed a copy with a $$name fault"; exit 1; fi; \
	    grep -q "^FAIL  *$$item " $(PNR)/bad/$$name.log || { echo "check_floorplan failed the $$name copy for another reason"; \
	        cat $(PNR)/bad/$$name.log; exit 1; }; \
	    echo "check_floorplan fails the $$name copy: $$(grep "^FAIL" $(PNR)/bad/$$name.log | head -1)"; \
	done

# signoff's constraint and tap checks before routing
early: $(PNR)/6_dpl.odb
	cd $(DMM_ROOT) && signoff run signoff/dmm.toml --early $<

# CI: through the stitch after global placement, whose SDC reading and check_setup are strict
flow_ci:
	make -f $(FLOW)/flow.mk scan_stitch
	make -f $(FLOW)/flow.mk check_floorplan check_floorplan_bad CHECKED=$(PNR)/5_stitch.odb
