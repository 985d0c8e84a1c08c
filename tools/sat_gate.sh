#!/bin/bash
# The SAT run of the bench on a routed netlist of A1 or B1, in four states with zero delays.
# A wrapper counts the SAT sets that come while every lane and twiddle clock gate is shut.
set -o pipefail
cd "$(dirname "$0")/.."

netlist=$1
changes=$2
out=$3
period=${4:-8.70}
copy=build/sat

for input in "$netlist" "$changes" "$copy/tb/zap_tb.sv"; do
    if [ ! -s "$input" ]; then
        echo "sat gate: $input is missing or empty"
        exit 1
    fi
done
mkdir -p "$out"

# WRAPPER
# The SAT flops are the spare flops that the change list gives to SAT0 and SAT1.
flops=()
for actuator in 0 1; do
    prefix=$(awk -F'\t' -v name="SAT$actuator" '$1 == "use" && $5 ~ ("^" name ",") { print $2 }' "$changes")
    if [ -z "$prefix" ]; then
        echo "sat gate: $changes names no cluster for SAT$actuator"
        exit 1
    fi
    flops+=("${prefix}_sdfrbpq_1_0")
done
gates=(u_sequencer.g_lane[0].u_lane.u_gate.u_cell u_sequencer.g_lane[1].u_lane.u_gate.u_cell
       u_sequencer.g_lane[0].u_twiddle.u_gate.u_cell u_sequencer.g_lane[1].u_twiddle.u_gate.u_cell)
{
    echo '`timescale 1ns / 1ps'
    echo ''
    echo 'module zap_sat_gate_tb;'
    echo ''
    echo '    zap_tb bench ();'
    echo ''
    printf '    wire lanes_open = 1'"'"'b0'
    for gate in "${gates[@]}"; do
        printf ' | bench.dut.\\%s .GATE' "$gate"
    done
    echo ';'
    for actuator in 0 1; do
        echo "    wire sat_$actuator = bench.dut.${flops[$actuator]}.Q;"
    done
    echo '    logic [1:0] sat_before = 2'"'"'b00;'
    echo '    int sets [2] = '"'"'{0, 0};'
    echo '    int idle_sets [2] = '"'"'{0, 0};'
    echo ''
    echo '    always @(posedge bench.clk) begin'
    echo '        for (int a = 0; a < 2; a++) begin'
    echo '            if ((a ? sat_1 : sat_0) === 1'"'"'b1 && !sat_before[a]) begin'
    echo '                sets[a]++;'
    echo '                if (lanes_open === 1'"'"'b0)'
    echo '                    idle_sets[a]++;'
    echo '            end'
    echo '        end'
    echo '        sat_before <= {sat_1 === 1'"'"'b1, sat_0 === 1'"'"'b1};'
    echo '    end'
    echo ''
    echo '    final begin'
    echo '        $display("sat gate: SAT0 set %0d times, %0d with the lanes idle; SAT1 set %0d times, %0d with the lanes idle",'
    echo '                 sets[0], idle_sets[0], sets[1], idle_sets[1]);'
    echo '        if (idle_sets[0] == 0 || idle_sets[1] == 0)'
    echo '            $error("sat gate: a SAT bit never set while the lanes were idle");'
    echo '    end'
    echo ''
    echo 'endmodule'
} > "$out/zap_sat_gate_tb.sv"

# FILE LIST
root=$(pwd)
{
    echo "+incdir+$root/$copy/tb"
    bash tools/kit_models.sh
    realpath "$netlist"
    echo "$root/$copy/tb/zap_tb.sv"
    echo "$root/$out/zap_sat_gate_tb.sv"
} > "$out/files.f"

# RUN
# From the copy's root, where the bench finds its cases.
log=$root/$out/sat_gate.log
(cd "$copy" && "$root/tools/sim.sh" "$root/$out/files.f" zap_sat_gate_tb 1 -nospecify +test=sat +period_ns="$period") > "$log" 2>&1
code=$?
grep "^sat gate\|BENCH\|^ERROR" "$log" | tail -5
[ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && grep -q "^sat gate: SAT0" "$log" && ! grep -q "^ERROR" "$log"
