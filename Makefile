# Killarney-DMM: tests, flow, sign-off and hand-off views
NUM_CORES ?= 4
export FLOW_HOME ?= /opt/orfs/flow

include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk
include flow/own_checks.mk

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

# everything from a clean checkout: synthesis to GDS and views, the whole sign-off run and our own
# scripts. SIGNOFF_ARGS=--record writes runs/signoff.csv from a new layout.
SIGNOFF_ARGS ?=
signoff: backend handoff
	signoff run signoff/dmm.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)
	$(MAKE) own_checks own_checks_bad
