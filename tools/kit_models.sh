#!/bin/bash
# The kit's cell and SRAM models for a netlist run in the simulator, one a line.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
echo "-DFUNCTIONAL"
echo "$cells/sg13g2_udp.v"
echo "$cells/sg13g2_stdcell.v"
for size in 512x32 64x64 256x48 256x16; do
    echo "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
