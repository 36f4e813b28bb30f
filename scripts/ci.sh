#!/bin/bash
# Runs the CI steps in two parallel groups (flow, and tests) and prints a line for each step
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
threads=${NUM_CORES:-8}

# every step of both groups, so that a step that is never reached counts as failed
flow_steps="synth place check_floorplan check_floorplan_bad early"
test_steps="model unit eco_bench coverage bench mutants"

# The line gives the wall time and the CPU time of the step and all that it started, so that a
# step slowed by a loaded machine can be told from one that grew.
step() {
    name=$1
    shift
    start=$(date +%s)
    TIMEFORMAT="%U %S"
    if { time "$@" > "$logs/$name.log" 2>&1; } 2> "$logs/$name.cpu"; then
        verdict=pass
    else
        verdict=FAIL
    fi
    cpu=$(awk '{ printf "%d", $1 + $2 }' "$logs/$name.cpu")
    echo "$verdict $name $(( $(date +%s) - start )) s, cpu $cpu s" | tee -a "$logs/steps.txt"
    [ $verdict = pass ] && return 0
    tail -n 30 "$logs/$name.log"
    return 1
}

# The floorplan checks and the early sign-off run only read the placed database, so they run
# side by side once placement is done.
placed_checks() {
    step check_floorplan make check_floorplan &
    floorplan_pid=$!
    step check_floorplan_bad make check_floorplan_bad &
    bad_pid=$!
    step early signoff run signoff/dmm.toml --early build/pnr/6_dpl.odb --out build/signoff/early
    status=$?
    wait $floorplan_pid || status=1
    wait $bad_pid || status=1
    return $status
}

# synthesis, placement and the checks that the placed design must pass
flow_group() {
    step synth make synth NUM_CORES=$threads &&
    step place make detail_place NUM_CORES=$threads &&
    placed_checks
}

# Icarus unit benches on one thread, then the ECO configuration's bench on the patched copy
unit_lane() {
    step unit make unit
    step eco_bench make eco_bench NUM_CORES=2
}

# model, unit benches and the sign-off bench, coverage (from RTL freeze on) and mutants
# The unit benches run beside the sign-off steps, so that the group ends about when global
# placement starts and leaves it the machine.
test_group() {
    step model make model
    unit_lane &
    lane_pid=$!
    step coverage make coverage NUM_CORES=4
    step bench make bench NUM_CORES=4 &&
    step mutants make mutants NUM_CORES=4
    wait $lane_pid
}

# The flow group is the longer by far, so the tests run at a lower priority and give way to it
# when the machine is shared.
flow_group > "$logs/flow_group.txt" 2>&1 &
flow_pid=$!
( renice -n 5 -p $BASHPID > /dev/null; test_group ) > "$logs/test_group.txt" 2>&1 &
test_pid=$!
wait $flow_pid $test_pid

cat "$logs/test_group.txt" "$logs/flow_group.txt"
planned=$(echo $flow_steps $test_steps | wc -w)
passed=$(grep -c "^pass " "$logs/steps.txt")
ran=$(grep -c "" "$logs/steps.txt")
echo "steps not reached: $(( planned - ran ))"
echo "$passed passed, $(( planned - passed )) failed"
[ "$passed" -eq "$planned" ]
