#!/bin/sh
# Scan shift simulation of the stitched netlist on Icarus: scripts/scan_shift.sh DATABASE
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:?usage: scan_shift.sh DATABASE}")
build=$root/build/own/scan_shift
cells=$build/cells
stdcells=${FLOW_HOME:?FLOW_HOME must point at the ORFS flow directory}/platforms/asap7/verilog/stdcell
mkdir -p "$cells"

fail() {
    echo "FAIL $1"
    echo "scan_shift: failed"
    exit 1
}
[ -f "$database" ] || fail "database         $database not found"

# netlist
cat >"$build/write_netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/netlist.v
TCL
netlist=$build/netlist.v
openroad -no_init -exit -threads 2 "$build/write_netlist.tcl" >"$build/netlist.log" 2>&1 && [ -s "$netlist" ] ||
    fail "netlist          write_verilog failed, see $build/netlist.log"

# Scan flops of a netlist, each statement one record. The spare rule's flops (spare_NN_flop_N)
# whose clock pin is on a spare tie net are unused and stay out of the count. Every other scan flop
# counts, a spare on a clock among them, so a used spare must be in a chain.
scan_flops() {
    read -r flops unused unused_example clock_example used_spares <<COUNTS
$(awk 'BEGIN { RS = ";" }
        { $1 = $1 }
        $1 ~ /^TIELO/ && match($0, /\.L\([^)]*\)/) { tie[substr($0, RSTART + 3, RLENGTH - 4)] = 1 }
        $1 ~ /^SDF[HL]x[0-9]_ASAP7_75t_/ {
            clock = match($0, /\.CLK\([^)]*\)/) ? substr($0, RSTART + 5, RLENGTH - 6) : ""
            if ($2 ~ /^spare_[0-9]+_flop_[0-9]+$/) {
                spares++
                name[spares] = $2
                spare_clock[spares] = clock
            } else if (first == "") {
                first = clock
            }
            count++
        }
        END {
            for (i = 1; i <= spares; i++) {
                if (spare_clock[i] ~ /^spare_[0-9]+_tie_lo$/ && spare_clock[i] in tie) {
                    unused++
                    if (free == "") free = name[i]
                } else {
                    used = used " " name[i]
                }
            }
            print count - unused, unused + 0, free == "" ? "-" : free, first == "" ? "-" : first, used
        }' "$1")
COUNTS
}
scan_flops "$netlist"

# For the bad-input run of the spare count, the first unused spare flop gets a chained flop's clock
# in a copy of the netlist and stays out of every chain, as a used spare that was never spliced in.
if [ "${DMM_FAULT:-}" = clocked_spare ]; then
    build=$build/bad
    mkdir -p "$build"
    [ "$unused_example" != - ] || fail "fault            no unused spare flop in the netlist"
    replacement=$(printf '%s' "$clock_example" | sed 's/[\/&]/\\&/g')
    sed "s/^\( *SDF[HL]x[0-9]_ASAP7_75t_[A-Z]* $unused_example *(\.CLK(\)[^)]*)/\1$replacement)/" "$netlist" >"$build/netlist.v"
    cmp -s "$netlist" "$build/netlist.v" && fail "fault            the clock pin of $unused_example not found in the netlist"
    echo "INFO fault            $unused_example clocked from $clock_example"
    netlist=$build/netlist.v
fi

# For the bad-input run, chain 0 takes its first bit from scan_in[1] in a copy of the netlist.
if [ "${DMM_FAULT:-}" = crossed_input ]; then
    build=$build/bad
    mkdir -p "$build"
    sed 's/(scan_in\[0\])/(scan_in[1])/' "$netlist" >"$build/netlist.v"
    cmp -s "$netlist" "$build/netlist.v" && fail "fault            scan_in[0] not found in the netlist"
    netlist=$build/netlist.v
fi

# Cell models for each Vt, from the kit's RVT files. Flop and latch outputs get 10 ps, so that no
# register sees its neighbour's new value through the zero-delay clock tree on the same edge.
models=""
for vt in R L SL; do
    for file in "$stdcells"/asap7sc7p5t_*.v; do
        copy=$cells/$(basename "$file" .v | sed "s/_RVT_/_${vt}VT_/").v
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.01 (QN, int_fwire_IQN);/' \
            -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.01 (Q, int_fwire_IQ);/' "$file" >"$copy"
        models="$models $copy"
    done
done

# Cycles for the longest chain that the equal-length rule allows, and 256 bits more to compare.
scan_flops "$netlist"
[ "$flops" -gt 0 ] || fail "netlist          no scan flops in the netlist"
cycles=$((flops / 8 + 2 + 256))

if ! iverilog -g2012 -s scan_shift_tb -o "$build/scan_shift.vvp" "$root/tests/scan/scan_shift_tb.sv" "$netlist" \
        $models "$root"/tb/models/*.v >"$build/compile.log" 2>&1; then
    grep -v sorry "$build/compile.log" | head -20
    fail "compile          see $build/compile.log"
fi

cd "$root"
timeout 1800 vvp -n "$build/scan_shift.vvp" +cycles=$cycles >"$build/run.log" 2>&1
status=$?

# Every line must be a verdict, the closing line or the \$finish note.
grep -E "^(PASS|FAIL) " "$build/run.log"
failed=0
if [ $status -ne 0 ]; then
    echo "FAIL simulation       vvp ended with status $status"
    failed=1
fi
if grep -qvE "^(PASS|FAIL) |^scan_shift: |: \\\$finish called at " "$build/run.log"; then
    grep -vE "^(PASS|FAIL) |^scan_shift: |: \\\$finish called at " "$build/run.log" | head -5 | sed 's/^/FAIL unparsed         /'
    failed=1
fi
if grep -q "^FAIL " "$build/run.log" || [ "$(grep -c "^PASS chain_" "$build/run.log")" -ne 8 ] ||
        ! grep -q "^scan_shift: simulation passed" "$build/run.log"; then
    failed=1
fi

# every scan flop in a chain
chained=$(sed -n 's/^PASS chain_[0-9]* *length \([0-9]*\),.*/\1/p' "$build/run.log" | awk '{ sum += $1 } END { print sum + 0 }')
[ -z "$used_spares" ] || echo "INFO used_spares      spare flops on a clock, counted: $used_spares"
if [ "$chained" -eq "$flops" ]; then
    echo "PASS all_flops        $chained of $flops scan flops in the chains, $unused unused spares left out"
else
    echo "FAIL all_flops        $chained of $flops scan flops in the chains, $unused unused spares left out"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "scan_shift: failed"
    exit 1
fi
echo "scan_shift: all passed"
