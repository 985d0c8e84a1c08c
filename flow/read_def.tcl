read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro {512x32 64x64 256x48 256x16} {
    read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF_FILE)
write_db $::env(ODB_FILE)
