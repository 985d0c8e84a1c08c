#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/defs/3_3_place_gp.v}
chain_report=${2:-build/flow/reports/scan_chains.txt}
out=${3:-build/scan}
chains=8

for input in "$netlist" "$chain_report"; do
    if [ ! -s "$input" ]; then
        echo "scan flush: $input is missing or empty"
        echo "0 passed, $chains failed"
        exit 1
    fi
done

# INPUTS
# The netlist is copied, since later flow stages may rewrite it during the run.
mkdir -p "$out"
cp "$netlist" "$out/zap_engine.v"
awk '/^chain [0-9]+ /{ print $2, $4 }' "$chain_report" > "$out/chains.txt"
if [ "$(wc -l < "$out/chains.txt")" -ne $chains ]; then
    echo "scan flush: $chain_report does not list $chains chains"
    echo "0 passed, $chains failed"
    exit 1
fi

# FILE LIST
filelist=$out/files.f
{
    bash tools/kit_models.sh
    echo "$out/zap_engine.v"
    echo "tb/zap_scan_tb.sv"
} > "$filelist"

# RUN
# The netlist runs in poppy with zero delays. Verilator builds the kit's models, but
# their flops never change state there, and it refuses an instance and a net of one name.
log=$out/scan_flush.log
tools/sim.sh "$filelist" zap_scan_tb 1 -nospecify +chains="$out/chains.txt" > "$log" 2>&1
code=$?
grep "^chain \|^ERROR" "$log"

result=$(grep "passed, .* failed$" "$log" | tail -n 1)
if [ -z "$result" ]; then
    tail -n 20 "$log"
    echo "scan flush: the simulation ended with no verdict (exit $code, log $log)"
    echo "0 passed, $chains failed"
    exit 1
fi
echo "$result"
[ $code -eq 0 ] && [ "$result" = "$chains passed, 0 failed" ]
