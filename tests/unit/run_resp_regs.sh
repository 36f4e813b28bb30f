#!/bin/sh
# Unit tests of dmm_resp and dmm_regs on Icarus, with the PDK's clock-gate model
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD="$ROOT/build/resp"
CELLS="${FLOW_HOME:?FLOW_HOME must point at the ORFS flow directory}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SEED="${SEED:-1}"
mkdir -p "$BUILD"

status=0

run() {
    name=$1
    shift
    # the cell library's timing blocks draw "sorry" notes from Icarus, which are harmless
    iverilog -g2012 -DDMM_ASSERTIONS -o "$BUILD/$name.vvp" "$@" "$CELLS" 2>"$BUILD/$name.compile.log" || {
        cat "$BUILD/$name.compile.log"
        echo "FAIL $name: compile"
        status=1
        return
    }
    vvp -n "$BUILD/$name.vvp" "+seed=$SEED" >"$BUILD/$name.log" 2>&1 || true
    cat "$BUILD/$name.log"
    if grep -q "^ERROR" "$BUILD/$name.log" || ! grep -q "^PASS $name" "$BUILD/$name.log"; then
        echo "FAIL $name"
        status=1
    fi
}

run resp_tb -DRESP=resp_tb.dut "$ROOT/tests/unit/resp_tb.sv" "$ROOT/tests/unit/gate_check.sv" "$ROOT/rtl/dmm_resp.v" \
    "$ROOT/rtl/dmm_clock_gate.v"
run regs_tb "$ROOT/tests/unit/regs_tb.sv" "$ROOT/rtl/dmm_regs.v" "$ROOT/rtl/dmm_clock_gate.v"

exit $status
