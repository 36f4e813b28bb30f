#!/bin/sh
# Smoke runs of dmm_top on Icarus with the held-load check of the tag and stage gates
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD="$ROOT/build/control/gates"
CELLS="${FLOW_HOME:?FLOW_HOME must point at the ORFS flow directory}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CASES="$ROOT/tests/cases"
mkdir -p "$BUILD"

status=0
passed=0
failed=0

sources=$(sed "s#^#$ROOT/#" "$ROOT/rtl/files.f")
# the cell library's timing blocks draw "sorry" notes from Icarus, which are harmless
iverilog -g2012 -DDMM_ASSERTIONS -DSEQUENCER=top_smoke_tb.dut.sequencer -DRESP=top_smoke_tb.dut.resp \
    -s top_smoke_tb -s gate_check -o "$BUILD/gates.vvp" "$ROOT/tests/unit/top_smoke_tb.sv" \
    "$ROOT/tests/unit/gate_check.sv" $sources "$ROOT"/tb/models/*.v "$CELLS" 2>"$BUILD/compile.log" || {
    cat "$BUILD/compile.log"
    echo "FAIL compile"
    exit 1
}

# run NAME CASE REQUESTS [plusargs]
run() {
    name=$1
    case_name=$2
    requests=$3
    shift 3
    limit=$(awk '/^limit/ { print $2 }' "$CASES/$case_name.info")
    vvp -n "$BUILD/gates.vvp" +case="$case_name" +limit="$limit" +requests="$CASES/$requests.req.hex" \
        +expected="$CASES/$case_name.exp.hex" "$@" >"$BUILD/$name.log" 2>&1 || true
    if grep -q "^ERROR" "$BUILD/$name.log" || ! grep -q "^PASS top_smoke" "$BUILD/$name.log"; then
        grep "^ERROR" "$BUILD/$name.log" | head -5
        echo "FAIL $name"
        failed=$((failed + 1))
        status=1
    else
        echo "PASS $name: $(grep '^gate check' "$BUILD/$name.log" | tr '\n' ' ')"
        passed=$((passed + 1))
    fi
}

run workload_reset workload workload +stall=1 +reset_at=2500
run limits_L5 limits_L5 limits
run edges edges edges

echo "$passed passed, $failed failed"
exit $status
