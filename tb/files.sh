#!/bin/bash
rtl=$1
bench=$2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

echo "-DFUNCTIONAL"
echo "+incdir+$rtl"
echo "+incdir+tb"
for size in 512x32 64x64 256x48 256x16; do
    echo "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "tb/sim_models/sg13g2_slgcp_1.v"
ls "$rtl"/*.sv
echo "$bench"
