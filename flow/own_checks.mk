# The project's own checks of the targets that sign-off does not measure
OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow
OWN_THREADS ?= 2

OWN_DATABASE ?= $(OWN_ROOT)/build/pnr/final.odb
OWN_FLOORPLAN ?= $(OWN_ROOT)/build/pnr/1_floorplan.odb
# the routed parasitics that the views stage extracts from the final database
OWN_SPEF ?= $(wildcard $(OWN_ROOT)/build/views/dmm_top.spef)
# the hand-off views whose Liberty models check_models compares
OWN_VIEWS ?= $(OWN_ROOT)/build/views
OWN_LEF ?= $(OWN_VIEWS)/dmm_top.lef
# sign-off's report on the hand-off's layout (release 1.2's ECO), for clock_arcs
OWN_REPORT ?= $(OWN_ROOT)/build/signoff/dmm_eco/report.json
OWN_BUILD := $(OWN_ROOT)/build/own
OWN_TCL = env DMM_THREADS=$(OWN_THREADS) openroad -no_init -exit -threads $(OWN_THREADS)

OWN_CHECKS := scan_shift four_state check_clocks check_outline check_vt_share check_pin_bands check_bumps check_models
OWN_CHECKS += clock_arcs check_shift_clocks

.PHONY: own_checks own_checks_bad $(addprefix own_,$(OWN_CHECKS))

# Each check prints its verdicts, keeps its log in build/own/logs, and passes only on a clean exit
# with its closing line.
own_run = cd $(OWN_ROOT) && mkdir -p $(OWN_BUILD)/logs && { $(2) ; } >$(OWN_BUILD)/logs/$(1).log 2>&1; status=$$?; \
    grep -E "^(PASS|FAIL|INFO) |^$(1): " $(OWN_BUILD)/logs/$(1).log; \
    [ $$status -eq 0 ] && grep -q "^$(1): all passed" $(OWN_BUILD)/logs/$(1).log

own_scan_shift:
	@$(call own_run,scan_shift,scripts/scan_shift.sh $(OWN_DATABASE))
own_four_state:
	@$(call own_run,four_state,scripts/four_state.sh)
own_check_clocks:
	@$(call own_run,check_clocks,DMM_DATABASE=$(OWN_DATABASE) DMM_SPEF=$(OWN_SPEF) $(OWN_TCL) scripts/check_clocks.tcl)
own_check_outline:
	@$(call own_run,check_outline,DMM_FLOORPLAN=$(OWN_FLOORPLAN) DMM_DATABASE=$(OWN_DATABASE) $(OWN_TCL) scripts/check_outline.tcl)
own_check_vt_share:
	@$(call own_run,check_vt_share,DMM_DATABASE=$(OWN_DATABASE) $(OWN_TCL) scripts/check_vt_share.tcl)
own_check_pin_bands:
	@$(call own_run,check_pin_bands,DMM_DATABASE=$(OWN_DATABASE) DMM_LEF=$(OWN_LEF) $(OWN_TCL) scripts/check_pin_bands.tcl)
own_check_bumps:
	@$(call own_run,check_bumps,DMM_DATABASE=$(OWN_DATABASE) DMM_CONFIG=signoff/dmm_common.toml $(OWN_TCL) scripts/check_bumps.tcl)
own_check_models:
	@$(call own_run,check_models,DMM_DATABASE=$(OWN_DATABASE) DMM_VIEWS=$(OWN_VIEWS) DMM_WORK=$(OWN_BUILD)/models $(OWN_TCL) scripts/check_models.tcl)
own_check_shift_clocks:
	@$(call own_run,check_shift_clocks,DMM_DATABASE=$(OWN_DATABASE) DMM_SPEF=$(OWN_SPEF) DMM_WORK=$(OWN_BUILD)/shift_clocks $(OWN_TCL) scripts/check_shift_clocks.tcl)
own_clock_arcs:
	@$(call own_run,clock_arcs,DMM_THREADS=$(OWN_THREADS) DMM_REPORT=$(OWN_REPORT) DMM_VIEWS=$(OWN_VIEWS) DMM_DATABASE=$(OWN_DATABASE) DMM_SPEF=$(OWN_SPEF) python3 scripts/clock_arcs.py)

# every check, even after one has failed
own_checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) -f $(OWN_ROOT)/flow/own_checks.mk --no-print-directory own_$$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; [ $$failed -eq 0 ]

# Each check must fail on a faulty copy of its input, and on the item that the fault breaks.
OWN_FAULTS := check_bumps:shifted_map:straps_normal scan_shift:crossed_input:chain_0 scan_shift:clocked_spare:all_flops \
    four_state:bvalid_reset:s_axi_bvalid \
    check_clocks:late_axi_clk:root_balance check_clocks:late_sram:clk_sram_insertion check_outline:short_core:utilization \
    check_vt_share:all_slvt:slvt_share check_pin_bands:resp_pin_up:band_match \
    check_pin_bands:lef_no_symmetry:lef_symmetry check_pin_bands:lef_pin_moved:lef_pins check_models:moved_arc:model_ss \
    check_models:tree_with_driver:clock_tree_ss
OWN_FAULTS += clock_arcs:late_tree:arcs_tt check_shift_clocks:port_case:registers_clk

own_checks_bad:
	@mkdir -p $(OWN_BUILD)/bad; missed=0; for entry in $(OWN_FAULTS); do \
	    check=$${entry%%:*}; rest=$${entry#*:}; fault=$${rest%%:*}; item=$${rest#*:}; \
	    log=$(OWN_BUILD)/bad/$$check.log; \
	    if env DMM_FAULT=$$fault $(MAKE) -f $(OWN_ROOT)/flow/own_checks.mk --no-print-directory own_$$check >$$log 2>&1; then \
	        echo "MISSED $$check passed with the fault $$fault"; missed=$$((missed + 1)); \
	    elif grep -q "^FAIL $$item " $$log; then \
	        echo "FAILS  $$check with $$fault: $$(grep -m1 "^FAIL $$item " $$log)"; \
	    else \
	        echo "MISSED $$check failed with $$fault, but not on $$item"; grep "^FAIL" $$log | head -3; missed=$$((missed + 1)); \
	    fi; \
	done; [ $$missed -eq 0 ]
