#!/bin/sh
# Smoke runs of dmm_top on Icarus against the model's cases, with the PDK's clock-gate model
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD="$ROOT/build/control/top_smoke"
CELLS="${FLOW_HOME:?FLOW_HOME must point at the ORFS flow directory}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CASES="$ROOT/tests/cases"
mkdir -p "$BUILD"

status=0
passed=0
failed=0

compile() {
    lanes=$1
    sources=$(sed "s#^#$ROOT/#" "$ROOT/rtl/files.f")
    # the cell library's timing blocks draw "sorry" notes from Icarus, which are harmless
    iverilog -g2012 -DDMM_ASSERTIONS -P top_smoke_tb.LANES="$lanes" -s top_smoke_tb -o "$BUILD/lanes$lanes.vvp" \
        "$ROOT/tests/unit/top_smoke_tb.sv" $sources "$ROOT"/tb/models/*.v "$CELLS" 2>"$BUILD/lanes$lanes.compile.log" || {
        cat "$BUILD/lanes$lanes.compile.log"
        echo "FAIL compile with LANES=$lanes"
        exit 1
    }
}

# run NAME LANES CASE REQUESTS [plusargs]
run() {
    name=$1
    lanes=$2
    case_name=$3
    requests=$4
    shift 4
    limit=$(awk '/^limit/ { print $2 }' "$CASES/$case_name.info")
    vvp -n "$BUILD/lanes$lanes.vvp" +case="$case_name" +limit="$limit" +requests="$CASES/$requests.req.hex" \
        +expected="$CASES/$case_name.exp.hex" "$@" >"$BUILD/$name.log" 2>&1 || true
    if grep -q "^ERROR" "$BUILD/$name.log" || ! grep -q "^PASS top_smoke" "$BUILD/$name.log"; then
        grep "^ERROR" "$BUILD/$name.log" | head -5
        echo "FAIL $name"
        failed=$((failed + 1))
        status=1
    else
        echo "PASS $name: $(grep '^rays' "$BUILD/$name.log")"
        passed=$((passed + 1))
    fi
}

compile 2
compile 1

# Seven rays from the model's cases under random back-pressure end a pass with fifteen records
# staged, so the partial row goes in c9 (the compaction asserts it). The run fails if they no longer do.
for pick in workload:313 thick:40 workload:138 edges:32 workload:59 vertical:0 thick:32; do
    case_name=${pick%:*}
    line=$((${pick#*:} + 2))
    sed -n "${line}p" "$CASES/$case_name.req.hex" >>"$BUILD/fifteen.req.new"
    sed -n "${line}p" "$CASES/$case_name.exp.hex" >>"$BUILD/fifteen.exp.new"
done
mv "$BUILD/fifteen.req.new" "$BUILD/fifteen.req.hex"
mv "$BUILD/fifteen.exp.new" "$BUILD/fifteen.exp.hex"

for limit in 1 2 3 4 5; do
    run "limits_L$limit" 2 "limits_L$limit" limits
done
for case_name in edges far invalid vertical narrow workload; do
    run "$case_name" 2 "$case_name" "$case_name"
done
run workload_stall 2 workload workload +stall=1 +seed=5
run thick_windows 2 thick thick +stall=2
run workload_reset 2 workload workload +stall=1 +reset_at=2500
vvp -n "$BUILD/lanes2.vvp" +case=fifteen +limit=5 +requests="$BUILD/fifteen.req.hex" \
    +expected="$BUILD/fifteen.exp.hex" +stall=1 >"$BUILD/fifteen.log" 2>&1 || true
if grep -q "^PASS top_smoke" "$BUILD/fifteen.log" && ! grep -q "^ERROR" "$BUILD/fifteen.log" \
    && ! grep -q "staged: 0$" "$BUILD/fifteen.log"; then
    echo "PASS fifteen_staged: $(grep 'staged:' "$BUILD/fifteen.log")"
    passed=$((passed + 1))
else
    grep "^ERROR\|staged:" "$BUILD/fifteen.log" | head -5
    echo "FAIL fifteen_staged"
    failed=$((failed + 1))
    status=1
fi
run narrow_one_lane 1 narrow narrow +stall=1
run limits_L2_one_lane 1 limits_L2 limits

echo "$passed passed, $failed failed"
exit $status
