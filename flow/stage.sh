#!/bin/sh
# Runs a flow step unless the content of its inputs is unchanged since its output was made.
# usage: stage.sh OUTPUT LOG INPUT... -- COMMAND...
set -eu
output=$1
log=$2
shift 2
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
shift

hash=$( { sha256sum $inputs; echo "$*"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$output.inputs" ] && [ "$(cat "$output.inputs")" = "$hash" ]; then
    echo "$output: inputs unchanged"
    touch "$output"
    exit 0
fi

rm -f "$output.inputs"
mkdir -p "$(dirname "$log")"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "$output: failed, see $log"
    exit 1
fi
[ -f "$output" ] || { echo "$output: not written, see $log"; exit 1; }
echo "$hash" > "$output.inputs"
echo "$(basename "$output") $(( $(date +%s) - start )) s" | tee -a "$(dirname "$log")/times.txt"
