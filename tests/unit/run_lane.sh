#!/bin/sh
# Lane unit test against the reference model, both lane variants, on Icarus
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/lane
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cycles=${LANE_CYCLES:-20000}
seed=${LANE_SEED:-1}
mkdir -p "$build"

status=0
for bypass in 1 0; do
    vectors=$build/vectors_$bypass
    mkdir -p "$vectors"
    python3 "$root/tests/unit/lane_vectors.py" --bypass $bypass --cycles "$cycles" --seed "$seed" \
        --out "$vectors" $LANE_VECTOR_OPTIONS

    iverilog -g2012 -o "$build/lane_tb_$bypass.vvp" -P lane_tb.ROOT_BYPASS=$bypass -s lane_tb \
        "$root/tests/unit/lane_tb.sv" \
        "$root/rtl/dmm_lane.v" \
        "$root/rtl/dmm_ray_table.v" \
        "$root/rtl/dmm_clock_gate.v" \
        "$root/tb/models/fakeram7_64x256.v" \
        "$cells"
    vvp -n "$build/lane_tb_$bypass.vvp" +vectors="$vectors" | tee "$build/lane_tb_$bypass.log"
    grep -q "LANE TEST PASS" "$build/lane_tb_$bypass.log" || status=1
done
exit $status
