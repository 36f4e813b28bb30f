#!/bin/bash
# Runs the CI steps in two parallel groups (flow, and tests) and prints a line for each step
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
threads=${NUM_CORES:-8}

step() {
    name=$1
    shift
    start=$(date +%s)
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "pass $name $(( $(date +%s) - start )) s" | tee -a "$logs/steps.txt"
        return 0
    fi
    echo "FAIL $name $(( $(date +%s) - start )) s" | tee -a "$logs/steps.txt"
    tail -n 30 "$logs/$name.log"
    return 1
}

# synthesis, placement and the checks that the placed design must pass
flow_group() {
    step synth make synth NUM_CORES=$threads &&
    step place make detail_place NUM_CORES=$threads &&
    step check_floorplan make check_floorplan &&
    step check_floorplan_bad make check_floorplan_bad &&
    step early signoff run signoff/dmm.toml --early build/pnr/6_dpl.odb --out build/signoff/early
}

# model, unit benches and the sign-off bench, coverage (from RTL freeze on) and mutants
test_group() {
    step model make model
    step unit make unit
    step coverage make coverage NUM_CORES=4
    step bench make bench NUM_CORES=4 &&
    step mutants make mutants NUM_CORES=4
}

flow_group > "$logs/flow_group.txt" 2>&1 &
flow_pid=$!
test_group > "$logs/test_group.txt" 2>&1
wait $flow_pid

cat "$logs/test_group.txt" "$logs/flow_group.txt"
planned="synth place check_floorplan check_floorplan_bad early model unit coverage bench mutants"
passed=$(grep -c "^pass " "$logs/steps.txt")
ran=$(grep -c "" "$logs/steps.txt")
failed=$(( $(echo $planned | wc -w) - passed ))
echo "steps not reached: $(( $(echo $planned | wc -w) - ran ))"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
