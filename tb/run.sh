#!/bin/bash
set -e
cd "$(dirname "$0")/.."

mode=${1:-all}
shift || true
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(workload reset_clk reset_hclk reset_both windows saturate frames tables nyquist missing collide)
fi
period=${PERIOD_NS:-8.70}
rtl=${RTL_DIR:-rtl}

out=build/tb
mkdir -p "$out"
filelist=$out/files.f
tb/files.sh "$rtl" tb/zap_tb.sv > "$filelist"

python3 tests/cases/gen_cases.py > "$out/cases.log"
status=0
passed=0
failed=0

if [ "$mode" = verilator ] || [ "$mode" = all ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module zap_tb \
        -f "$filelist" -Mdir "$out/verilator" > "$out/verilator_build.log" 2>&1
    for test in "${tests[@]}"; do
        start=$(date +%s.%N)
        "$out/verilator/Vzap_tb" +test="$test" +period_ns="$period" > "$out/$test.verilator.log" 2>&1 || true
        end=$(date +%s.%N)
        # Verilator closes with its own statistics lines, which start with "- "
        result=$(grep -v "^- " "$out/$test.verilator.log" | tail -n 1)
        printf "verilator %-12s %6.1f s  %s\n" "$test" "$(echo "$end - $start" | bc)" "$result"
        if [ "$result" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$out/$test.verilator.log"; then
            status=1
            failed=$((failed + 1))
        else
            passed=$((passed + 1))
        fi
    done
fi

if [ "$mode" = sim ] || [ "$mode" = all ]; then
    for test in "${tests[@]}"; do
        start=$(date +%s.%N)
        tools/sim.sh "$filelist" zap_tb 1 +test="$test" +period_ns="$period" > "$out/$test.sim.log" 2>&1 || true
        end=$(date +%s.%N)
        result=$(tail -n 1 "$out/$test.sim.log")
        printf "simulator %-12s %6.1f s  %s\n" "$test" "$(echo "$end - $start" | bc)" "$result"
        if [ "$result" != "BENCH PASS" ] || grep -q "BENCH FAIL\|^ERROR" "$out/$test.sim.log"; then
            status=1
            failed=$((failed + 1))
        else
            passed=$((passed + 1))
        fi
    done
fi

echo "$passed passed, $failed failed"
exit $status
