# Killarney-DMM: tests, flow, sign-off and hand-off views
NUM_CORES ?= 4
export FLOW_HOME ?= /opt/orfs/flow

include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk
include flow/own_checks.mk
-include eco/eco.mk

.PHONY: ci model unit smoke bench mutants coverage signoff

# what CI runs (scripts/ci.sh prints one line a step and the closing count)
ci:
	scripts/ci.sh

# reference model and its exact oracle
model:
	python3 -m pytest model -q

# unit benches against the model, on Icarus
unit:
	tests/unit/run_lane.sh
	tests/unit/run_project.sh
	tests/unit/run_resp_regs.sh
	tests/unit/run_gates.sh

smoke:
	tests/unit/run_top_smoke.sh

# sign-off checks on the sources alone, each in its own folder
bench:
	signoff run signoff/dmm.toml --only lock,design,bench --out build/signoff/bench -j $(NUM_CORES)

mutants:
	signoff run signoff/dmm.toml --only mutants --out build/signoff/mutants -j $(NUM_CORES)

coverage:
	signoff run signoff/dmm.toml --only coverage --out build/signoff/coverage -j $(NUM_CORES)

# everything from a clean checkout: the base (synthesis to GDS and views) and its sign-off, then the
# ECO on the base's routed database and its sign-off, then our own scripts on the ECO's layout (the
# hand-off) and the scan and floorplan checks on the base as well. SIGNOFF_ARGS=--record writes
# runs/signoff.csv from new layouts.
# The own checks share build/own, so they run one at a time even under make -j.
SIGNOFF_ARGS ?=
ECO_OWN = OWN_DATABASE=$(ECO_PNR)/final.odb OWN_SPEF=$(ECO_VIEWS)/dmm_top.spef OWN_VIEWS=$(ECO_VIEWS)
.PHONY: signoff_base signoff_eco
signoff: signoff_base signoff_eco
	$(MAKE) -j1 own_checks own_checks_bad $(ECO_OWN)
	$(MAKE) -j1 own_scan_shift check_floorplan check_floorplan_bad CHECKED=$(PNR)/final.odb

# The ECO starts from the base's routed database, so with make -j2 its build runs beside the base's
# sign-off run.
signoff_base: backend handoff
	signoff run signoff/dmm.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

signoff_eco: eco_backend
	signoff run signoff/dmm_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

# the committed views of each: the base's in views/base/, release 1.2's (the ECO's) in views/
keep_base_views:
	$(MAKE) keep_views HANDOFF_KEPT=$(DMM_ROOT)/views/base HANDOFF_KEPT_PINS=$(DMM_ROOT)/views/base/interface_pins.inc
