#!/bin/sh
# Projection unit test against the reference model, on Icarus
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/project
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seed=${PROJECT_SEED:-1}
rays=${PROJECT_RAYS:-3000}
mkdir -p "$build/vectors"

python3 "$root/tests/unit/project_vectors.py" --out "$build/vectors" --seed "$seed" --random "$rays"

iverilog -g2012 -o "$build/project_tb.vvp" -s project_tb \
    "$root/tests/unit/project_tb.sv" \
    "$root/rtl/dmm_ingest.v" \
    "$root/rtl/dmm_project.v" \
    "$root/rtl/dmm_project_align.v" \
    "$root/rtl/dmm_project_normalize.v" \
    "$root/rtl/dmm_mul24.v" \
    "$root/rtl/dmm_clock_gate.v" \
    "$cells"
vvp -n "$build/project_tb.vvp" +vectors="$build/vectors" | tee "$build/project_tb.log"
grep -q "PROJECT TEST PASS" "$build/project_tb.log"
