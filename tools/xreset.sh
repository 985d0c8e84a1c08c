#!/bin/bash
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
period=${PERIOD_NS:-8.70}
out=${XRESET_OUT:-build/xreset}
orders=(together hclk_late clk_first)

mkdir -p "$out"
filelist=$out/files.f
tb/files.sh "$rtl" tb/zap_xreset_tb.sv > "$filelist"

passed=0
failed=0
for order in "${orders[@]}"; do
    log=$out/$order.log
    tools/sim.sh "$filelist" zap_xreset_tb 1 +order="$order" +period_ns="$period" > "$log" 2>&1
    code=$?
    result=$(tail -n 1 "$log")
    printf "xreset %-10s %s\n" "$order" "$result"
    if [ $code -ne 0 ] || [ "$result" != "BENCH PASS" ] || grep -q "BENCH FAIL\|^ERROR" "$log"; then
        failed=$((failed + 1))
    else
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
