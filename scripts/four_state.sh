#!/bin/sh
# Four-state run of the RTL on Icarus, from both resets through a few requests and AXI accesses
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/own/four_state
cells=${FLOW_HOME:?FLOW_HOME must point at the ORFS flow directory}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=$(sed -e 's@//.*@@' -e "s@^\([^/ ]\)@$root/\1@" "$root/rtl/files.f")

# For the bad-input run, the AXI write response loses its reset in a copy of dmm_regs.
if [ "${DMM_FAULT:-}" = bvalid_reset ]; then
    build=$build/bad
    mkdir -p "$build"
    sed "0,/response_valid <= 1'b0;/{//d}" "$root/rtl/dmm_regs.v" >"$build/dmm_regs.v"
    if cmp -s "$root/rtl/dmm_regs.v" "$build/dmm_regs.v"; then
        echo "FAIL fault            the reset of response_valid was not found in dmm_regs"
        exit 1
    fi
    sources=$(echo "$sources" | sed "s@$root/rtl/dmm_regs.v@$build/dmm_regs.v@")
fi
mkdir -p "$build"

# The cell library's timing blocks draw "sorry" notes from Icarus, which are harmless.
if ! iverilog -g2012 -s four_state_tb -o "$build/four_state.vvp" "$root/tests/four_state/four_state_tb.sv" \
        $sources "$root"/tb/models/*.v "$cells" >"$build/compile.log" 2>&1; then
    grep -v sorry "$build/compile.log" | head -20
    echo "FAIL compile           see $build/compile.log"
    exit 1
fi

cd "$root"
timeout 600 vvp -n "$build/four_state.vvp" >"$build/run.log" 2>&1
status=$?

# Every line must be a verdict, the closing line or the $finish note.
grep -E "^(PASS|FAIL) " "$build/run.log"
failed=0
if [ $status -ne 0 ]; then
    echo "FAIL simulation        vvp ended with status $status"
    failed=1
fi
if grep -qvE "^(PASS|FAIL) |^four_state: |: \\\$finish called at " "$build/run.log"; then
    grep -vE "^(PASS|FAIL) |^four_state: |: \\\$finish called at " "$build/run.log" | head -5 | sed 's/^/FAIL unparsed           /'
    failed=1
fi
if grep -q "^FAIL " "$build/run.log" || [ "$(grep -c "^PASS " "$build/run.log")" -ne 12 ] ||
        ! grep -q "^four_state: all passed" "$build/run.log"; then
    failed=1
fi
if [ $failed -ne 0 ]; then
    echo "four_state: failed"
    exit 1
fi
echo "four_state: all passed"
