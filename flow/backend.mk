# Back-end targets: clock tree, repair, routing, ECO, fill, GDS and the hand-off views
DMM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW := $(DMM_ROOT)/flow
PNR := $(DMM_ROOT)/build/pnr
VIEWS := $(DMM_ROOT)/build/views

# The long stages run on eight threads, whatever NUM_CORES says.
BACKEND_THREADS := 8

# Each step runs from the project's root, and again only when the content of its inputs changes.
# The last prerequisite is the database that the step reads.
BACKEND_STAGE = cd $(DMM_ROOT) && $(FLOW)/stage.sh $@ $(PNR)/logs/$(notdir $@).log $^ --
BACKEND_OPENROAD = env FLOW_HOME=$(FLOW_HOME) DMM_THREADS=$(BACKEND_THREADS) DMM_OUTPUT=$@ DMM_INPUT=$(lastword $^) \
    openroad -no_init -exit -threads $(BACKEND_THREADS)

BACKEND_TCL := $(FLOW)/backend_setup.tcl $(FLOW)/setup.tcl $(FLOW)/settings.tcl
BACKEND_SDC := $(addprefix $(DMM_ROOT)/constraints/,dmm_flow.sdc dmm_common.sdc dmm_func_ports.sdc)

.PHONY: spares cts scan_order repair global_route detail_route eco eco_clean finish gds views backend

backend: $(PNR)/final.gds $(VIEWS)/dmm_top.lef

# spare cell groups, placed and fixed before the tree so that everything after works round them
spares: $(PNR)/6_spare.odb
$(PNR)/6_spare.odb: $(FLOW)/spares.tcl $(FLOW)/setup.tcl $(FLOW)/settings.tcl $(PNR)/6_dpl.odb
	$(BACKEND_STAGE) $(BACKEND_OPENROAD) $<

cts: $(PNR)/7_cts.odb
$(PNR)/7_cts.odb: $(FLOW)/cts.tcl $(BACKEND_TCL) $(BACKEND_SDC) $(PNR)/6_spare.odb
	$(BACKEND_STAGE) $(BACKEND_OPENROAD) $<

scan_order: $(PNR)/7_scan.odb
$(PNR)/7_scan.odb: $(FLOW)/scan_order.tcl $(FLOW)/netlist.tcl $(BACKEND_TCL) $(BACKEND_SDC) $(PNR)/7_cts.odb
	$(BACKEND_STAGE) $(BACKEND_OPENROAD) $<

repair: $(PNR)/8_repair.odb
$(PNR)/8_repair.odb: $(FLOW)/repair_timing.tcl $(FLOW)/flop_vt.tcl $(FLOW)/hold_cells.tcl $(BACKEND_TCL) $(BACKEND_SDC) $(PNR)/7_scan.odb
	$(BACKEND_STAGE) $(BACKEND_OPENROAD) $<

global_route: $(PNR)/9_grt.odb
$(PNR)/9_grt.odb: $(FLOW)/global_route.tcl $(FLOW)/hold_cells_drivers.tcl $(FLOW)/legalize.tcl $(BACKEND_TCL) $(BACKEND_SDC) $(PNR)/8_repair.odb
	$(BACKEND_STAGE) $(BACKEND_OPENROAD) $<

detail_route: $(PNR)/10_drt.odb
$(PNR)/10_drt.odb: $(FLOW)/detail_route.tcl $(BACKEND_TCL) $(BACKEND_SDC) $(PNR)/9_grt.odb
	$(BACKEND_STAGE) $(BACKEND_OPENROAD) $<

eco: $(PNR)/11_eco.odb
$(PNR)/11_eco.odb: $(FLOW)/eco.tcl $(FLOW)/extract.tcl $(FLOW)/legalize.tcl $(BACKEND_TCL) $(BACKEND_SDC) $(PNR)/10_drt.odb
	$(BACKEND_STAGE) $(BACKEND_OPENROAD) $<

# router violations that the ECO left, routed again in a session of their own
eco_clean: $(PNR)/11_clean.odb
$(PNR)/11_clean.odb: $(FLOW)/eco_clean.tcl $(BACKEND_TCL) $(PNR)/11_eco.odb
	$(BACKEND_STAGE) $(BACKEND_OPENROAD) $<

# fill, the final database, its DEF and netlist
finish: $(PNR)/final.odb
$(PNR)/final.odb: $(FLOW)/finish.tcl $(BACKEND_TCL) $(BACKEND_SDC) $(PNR)/11_clean.odb
	$(BACKEND_STAGE) $(BACKEND_OPENROAD) $<

# GDS from the final DEF, and the picture of the routed layout
gds: $(PNR)/final.gds
$(PNR)/final.gds: $(FLOW)/gds.py $(PNR)/final.odb
	$(BACKEND_STAGE) env FLOW_HOME=$(FLOW_HOME) DMM_DEF=$(PNR)/final.def DMM_OUTPUT=$@ \
	    DMM_IMAGE=$(PNR)/reports/routed.png klayout -zz -r $<

# The abstract, netlist, SPEF and SDC come from one session, and each timing model from a session of
# its own with one corner loaded.
VIEW_SESSION = env FLOW_HOME=$(FLOW_HOME) DMM_THREADS=$(BACKEND_THREADS) DMM_INPUT=$(PNR)/final.odb DMM_VIEWS=$(VIEWS) \
    openroad -no_init -exit -threads $(BACKEND_THREADS) $(FLOW)/views.tcl

views: $(VIEWS)/dmm_top.lef
$(VIEWS)/dmm_top.lef: $(FLOW)/views.tcl $(BACKEND_TCL) $(addprefix $(DMM_ROOT)/constraints/,dmm_func.sdc dmm_common.sdc dmm_func_ports.sdc) $(PNR)/final.odb
	$(BACKEND_STAGE) sh -c "mkdir -p $(VIEWS) && rm -f $@ && env DMM_VIEW=abstract $(VIEW_SESSION) && \
	    env DMM_VIEW=SS $(VIEW_SESSION) && env DMM_VIEW=TT $(VIEW_SESSION) && env DMM_VIEW=FF $(VIEW_SESSION)"
