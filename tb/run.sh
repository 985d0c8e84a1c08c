#!/bin/bash
set -e
cd "$(dirname "$0")/.."

mode=${1:-all}
shift || true
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(workload reset_clk reset_hclk reset_both windows saturate frames tables nyquist missing collide windows_wrap)
fi
period=${PERIOD_NS:-8.70}
rtl=${RTL_DIR:-rtl}

out=build/tb
mkdir -p "$out"
tb/files.sh "$rtl" tb/zap_tb.sv > "$out/zap_tb.f"

# Runs that preload a counter in the design take the preload top, which
# wraps the bench. Sign-off builds its benches on netlists that do not keep
# these names, so the preload runs stay out of its list.
{ tb/files.sh "$rtl" tb/zap_tb.sv; echo tb/zap_preload_tb.sv; } > "$out/zap_preload_tb.f"

top_of() {
    case $1 in
        windows_wrap) echo zap_preload_tb ;;
        *) echo zap_tb ;;
    esac
}

tops=$(for test in "${tests[@]}"; do top_of "$test"; done | sort -u)

python3 tests/cases/gen_cases.py > "$out/cases.log"
status=0
passed=0
failed=0

if [ "$mode" = verilator ] || [ "$mode" = all ]; then
    for top in $tops; do
        verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
            -f "$out/$top.f" -Mdir "$out/verilator_$top" > "$out/verilator_build_$top.log" 2>&1
    done
    for test in "${tests[@]}"; do
        top=$(top_of "$test")
        start=$(date +%s.%N)
        "$out/verilator_$top/V$top" +test="$test" +period_ns="$period" > "$out/$test.verilator.log" 2>&1 || true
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
        top=$(top_of "$test")
        start=$(date +%s.%N)
        tools/sim.sh "$out/$top.f" "$top" 1 +test="$test" +period_ns="$period" > "$out/$test.sim.log" 2>&1 || true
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
