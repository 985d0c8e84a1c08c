# LIBRARIES OF ONE CORNER
# Reads the cell library and the SRAM libraries of CORNER, and sets cell_view to the
# cell library's name, which the views' file names carry.
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $::env(CORNER)] cell_view macro_view
read_liberty $::env(PLATFORM_DIR)/lib/$cell_view.lib
if {$read_macros} {
    foreach macro {512x32 64x64 256x48 256x16} {
        read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macro_view.lib
    }
}
