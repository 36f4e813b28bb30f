# Hold repair by path class, workload power by role, and pictures of the routed layout, for the run records
ANALYSIS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow
ANALYSIS_THREADS ?= 2
ANALYSIS_OUT ?= $(ANALYSIS_ROOT)/build/pnr/reports

# hold cells that AFTER has and BEFORE lacks
BEFORE ?= $(ANALYSIS_ROOT)/build/pnr/7_scan.odb
AFTER ?= $(ANALYSIS_ROOT)/build/pnr/8_repair.odb
# The stage's log beside AFTER must count the same hold cells and the same slack before repair.
# Give REPAIR_LOG= when BEFORE is not the stage just ahead of AFTER.
REPAIR_LOG ?= $(wildcard $(dir $(AFTER))logs/$(notdir $(AFTER)).log)
# set_wire_rc options for the clock wires, for databases built under an earlier estimate than the flow's
CLOCK_WIRE ?=
HOLD_LOG ?= $(ANALYSIS_OUT)/hold_classes.log

HOLD_CLASSES = env DMM_THREADS=$(ANALYSIS_THREADS) DMM_CLOCK_WIRE="$(CLOCK_WIRE)" \
    openroad -no_init -exit -threads $(ANALYSIS_THREADS) $(ANALYSIS_ROOT)/scripts/hold_classes.tcl

.PHONY: hold_classes hold_classes_bad power_split power_split_bad pictures

# The table and the lines below it, or the error
hold_classes:
	@mkdir -p $(dir $(HOLD_LOG))
	@cd $(ANALYSIS_ROOT) && DMM_BEFORE=$(BEFORE) DMM_AFTER=$(AFTER) DMM_REPAIR_LOG=$(REPAIR_LOG) \
	    $(HOLD_CLASSES) >$(HOLD_LOG) 2>&1; status=$$?; \
	    sed -n -e '/^repair log:/p' -e '/^Hold cells of/,$$p' -e '/^Error/p' $(HOLD_LOG); exit $$status

# Each bad input must stop the script with its own error and without a table: a missing database,
# and a repaired design that is the one before repair, so that it has no hold cells.
HOLD_FAULTS := missing_before:no.database.at no_hold_cells:has.no.hold.cells

hold_classes_bad:
	@mkdir -p $(ANALYSIS_OUT)/bad; missed=0; for entry in $(HOLD_FAULTS); do \
	    fault=$${entry%%:*}; message=$${entry#*:}; log=$(ANALYSIS_OUT)/bad/hold_classes_$$fault.log; \
	    case $$fault in \
	        missing_before) before=$(ANALYSIS_OUT)/bad/missing.odb; after=$(AFTER) ;; \
	        no_hold_cells) before=$(BEFORE); after=$(BEFORE) ;; \
	    esac; \
	    if cd $(ANALYSIS_ROOT) && DMM_BEFORE=$$before DMM_AFTER=$$after DMM_REPAIR_LOG= $(HOLD_CLASSES) >$$log 2>&1; then \
	        echo "MISSED hold_classes passed with $$fault"; missed=$$((missed + 1)); \
	    elif grep -q "^Hold cells of" $$log; then \
	        echo "MISSED hold_classes printed a table with $$fault"; missed=$$((missed + 1)); \
	    elif grep -q "hold_classes: .*$$message" $$log; then \
	        echo "FAILS  hold_classes with $$fault: $$(grep -m1 'hold_classes: ' $$log)"; \
	    else \
	        echo "MISSED hold_classes failed with $$fault, but not on its own error"; tail -3 $$log; missed=$$((missed + 1)); \
	    fi; \
	done; [ $$missed -eq 0 ]

# workload power by role, from sign-off's power table and activity of the final database
# POWER_BUILD= points all four inputs at another build folder, such as a copy of a release's.
POWER_BUILD ?= $(ANALYSIS_ROOT)/build
POWER_DATABASE ?= $(POWER_BUILD)/pnr/final.odb
POWER_TABLE ?= $(POWER_BUILD)/signoff/dmm/power/instances.tsv
POWER_ACTIVITY ?= $(POWER_BUILD)/signoff/dmm/activity/activity.tcl
POWER_REPORT ?= $(POWER_BUILD)/signoff/dmm/report.json
POWER_LIMITS ?= $(ANALYSIS_ROOT)/signoff/dmm.limits.toml
POWER_LOG ?= $(ANALYSIS_OUT)/power_split.log

POWER_SPLIT = env DMM_LIMITS=$(POWER_LIMITS) DMM_ACTIVITY=$(POWER_ACTIVITY) DMM_REPORT=$(POWER_REPORT) \
    openroad -no_init -exit -threads $(ANALYSIS_THREADS) $(ANALYSIS_ROOT)/scripts/power_split.tcl

power_split:
	@mkdir -p $(dir $(POWER_LOG))
	@cd $(ANALYSIS_ROOT) && DMM_DATABASE=$(POWER_DATABASE) DMM_POWER=$(POWER_TABLE) $(POWER_SPLIT) >$(POWER_LOG) 2>&1; \
	    status=$$?; sed -n -e '/^Workload power of/,$$p' -e '/^Error/p' $(POWER_LOG); exit $$status

# Each bad input must stop the script with its own error and without a table: a missing power table,
# a line of it that does not parse, and one clock buffer's power raised by 1 mW, so that the clock
# network no longer adds up to sign-off's figure.
POWER_FAULTS := missing_table:no.file.at unparsed_line:cannot.parse clock_total:clock.power.*does.not.match

power_split_bad:
	@mkdir -p $(ANALYSIS_OUT)/bad; missed=0; for entry in $(POWER_FAULTS); do \
	    fault=$${entry%%:*}; message=$${entry#*:}; log=$(ANALYSIS_OUT)/bad/power_split_$$fault.log; \
	    table=$(ANALYSIS_OUT)/bad/instances_$$fault.tsv; \
	    case $$fault in \
	        missing_table) rm -f $$table ;; \
	        unparsed_line) sed '1000s/\t/ /2' $(POWER_TABLE) >$$table ;; \
	        clock_total) awk -F'\t' -v OFS='\t' -v CONVFMT='%.17g' '$$1 == "clkbuf_0_clk" { $$3 += 1e-3; $$6 += 1e-3 } 1' $(POWER_TABLE) >$$table ;; \
	    esac; \
	    if cd $(ANALYSIS_ROOT) && DMM_DATABASE=$(POWER_DATABASE) DMM_POWER=$$table $(POWER_SPLIT) >$$log 2>&1; then \
	        echo "MISSED power_split passed with $$fault"; missed=$$((missed + 1)); \
	    elif grep -q "^Workload power of" $$log; then \
	        echo "MISSED power_split printed a table with $$fault"; missed=$$((missed + 1)); \
	    elif grep -q "power_split: .*$$message" $$log; then \
	        echo "FAILS  power_split with $$fault: $$(grep -m1 'power_split: ' $$log)"; \
	    else \
	        echo "MISSED power_split failed with $$fault, but not on its own error"; tail -3 $$log; missed=$$((missed + 1)); \
	    fi; \
	    rm -f $$table; \
	done; [ $$missed -eq 0 ]

# pictures: cells by unit and clock trees from the final DEF, congestion from the global route
PICTURES ?= $(ANALYSIS_ROOT)/build/pnr/reports/pictures
PICTURE_DEF ?= $(ANALYSIS_ROOT)/build/pnr/final.def
PICTURE_GRT ?= $(ANALYSIS_ROOT)/build/pnr/9_grt.odb

pictures:
	mkdir -p $(PICTURES)
	cd $(ANALYSIS_ROOT) && env DMM_DATABASE=$(PICTURE_GRT) DMM_CONGESTION=$(PICTURES)/congestion.txt \
	    openroad -no_init -exit -threads 1 scripts/congestion_map.tcl
	cd $(ANALYSIS_ROOT) && env DMM_DEF=$(PICTURE_DEF) DMM_CONGESTION=$(PICTURES)/congestion.txt DMM_PICTURES=$(PICTURES) \
	    klayout -zz -r scripts/layout_pictures.py
