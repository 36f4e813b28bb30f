# Release 1.2's metal-only ECO on the base's routed database: STATUS bits 3:2 write-one-to-clear
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
ECO := $(ECO_ROOT)/build/eco
ECO_SRC := $(ECO)/src
ECO_PNR := $(ECO)/pnr
ECO_VIEWS := $(ECO)/views
ECO_BASE := $(ECO_ROOT)/build/pnr/final.odb
ECO_PATCHES := $(ECO_ROOT)/eco/status_clear_tb.patch $(ECO_ROOT)/eco/status_clear_rtl.patch
ECO_THREADS := 8
ECO_COPIED := $(shell cd $(ECO_ROOT) && ls rtl/* tb/*.sv tb/*.rst tb/*.py tb/models/* 2>/dev/null)

ECO_STAGE = cd $(ECO_ROOT) && flow/stage.sh $@ $(ECO_PNR)/logs/$(notdir $@).log $^ --
ECO_OPENROAD = env FLOW_HOME=$(FLOW_HOME) DMM_THREADS=$(ECO_THREADS) DMM_OUTPUT=$@ DMM_INPUT=$(lastword $^) \
    openroad -no_init -exit -threads $(ECO_THREADS)

.PHONY: eco_src eco_synth eco_route eco_views eco_handoff eco_backend eco_bench eco_signoff

# The frozen RTL and bench, copied and patched. The copy's file list names the copy, so that
# synthesis reads it and not rtl/.
eco_src: $(ECO_SRC)/rtl/files.f
$(ECO_SRC)/rtl/files.f: $(ECO_PATCHES) $(addprefix $(ECO_ROOT)/,$(ECO_COPIED))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ECO_ROOT) && cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's@^rtl/@build/eco/src/rtl/@' $(ECO_ROOT)/rtl/files.f > $@

# the patched RTL synthesized afresh, for equivalence
eco_synth: $(ECO)/synth/1_2_yosys.v
$(ECO)/synth/1_2_yosys.v: $(ECO_SRC)/rtl/files.f
	$(MAKE) -f $(ECO_ROOT)/flow/flow.mk synth SYNTH=$(ECO)/synth DMM_FILES=$(ECO_SRC)/rtl/files.f

# the change, routed on the base's final database
eco_route: $(ECO_PNR)/12_status_clear.odb
$(ECO_PNR)/12_status_clear.odb: $(ECO_ROOT)/eco/status_clear.tcl $(ECO_ROOT)/eco/scan_splice.tcl $(ECO_ROOT)/eco/route.tcl \
        $(addprefix $(ECO_ROOT)/flow/,backend_setup.tcl setup.tcl settings.tcl netlist.tcl extract.tcl) \
        $(ECO_ROOT)/constraints/dmm_flow.sdc $(ECO_ROOT)/constraints/dmm_common.sdc $(ECO_ROOT)/constraints/dmm_func_ports.sdc $(ECO_BASE)
	$(ECO_STAGE) env DMM_REPORTS=$(ECO_PNR)/reports $(ECO_OPENROAD) $<

# final database, DEF, netlist and GDS with the base's own scripts
$(ECO_PNR)/final.odb: $(ECO_ROOT)/flow/finish.tcl $(addprefix $(ECO_ROOT)/flow/,backend_setup.tcl setup.tcl settings.tcl) $(ECO_PNR)/12_status_clear.odb
	$(ECO_STAGE) $(ECO_OPENROAD) $<

$(ECO_PNR)/final.gds: $(ECO_ROOT)/flow/gds.py $(ECO_PNR)/final.odb
	$(ECO_STAGE) env FLOW_HOME=$(FLOW_HOME) DMM_DEF=$(ECO_PNR)/final.def DMM_OUTPUT=$@ \
	    DMM_IMAGE=$(ECO_PNR)/reports/routed.png klayout -zz -r $<

ECO_VIEW_SESSION = env FLOW_HOME=$(FLOW_HOME) DMM_THREADS=$(ECO_THREADS) DMM_INPUT=$(ECO_PNR)/final.odb DMM_VIEWS=$(ECO_VIEWS) \
    openroad -no_init -exit -threads $(ECO_THREADS) $(ECO_ROOT)/flow/views.tcl

eco_views: $(ECO_VIEWS)/dmm_top.lef
$(ECO_VIEWS)/dmm_top.lef: $(ECO_ROOT)/flow/views.tcl $(addprefix $(ECO_ROOT)/flow/,backend_setup.tcl setup.tcl settings.tcl) \
        $(addprefix $(ECO_ROOT)/constraints/,dmm_func.sdc dmm_common.sdc dmm_func_ports.sdc) $(ECO_PNR)/final.odb
	$(ECO_STAGE) sh -c "mkdir -p $(ECO_VIEWS) && rm -f $@ && env DMM_VIEW=abstract $(ECO_VIEW_SESSION) && \
	    env DMM_VIEW=SS $(ECO_VIEW_SESSION) && env DMM_VIEW=TT $(ECO_VIEW_SESSION) && env DMM_VIEW=FF $(ECO_VIEW_SESSION)"

# The ECO's hand-off views are release 1.2's: views/ and doc/interface_pins.inc.
eco_handoff: $(ECO_PNR)/final.gds $(ECO_VIEWS)/dmm_top.lef
	$(MAKE) -f $(ECO_ROOT)/flow/handoff.mk handoff HANDOFF_PNR=$(ECO_PNR) HANDOFF_VIEWS=$(ECO_VIEWS) HANDOFF_OUT=$(ECO)/handoff

eco_keep_views: eco_handoff
	$(MAKE) -f $(ECO_ROOT)/flow/handoff.mk keep_views HANDOFF_PNR=$(ECO_PNR) HANDOFF_VIEWS=$(ECO_VIEWS) HANDOFF_OUT=$(ECO)/handoff

eco_backend: eco_synth eco_handoff

# the ECO configuration's bench on the patched copy, as CI runs it
eco_bench: eco_src
	cd $(ECO_ROOT) && signoff run signoff/dmm_eco.toml --only lock,design,bench --out build/signoff/eco_bench -j $(NUM_CORES)
