source $::env(ZAP_FLOW)/common.tcl

# LIBRARIES
# Setup is repaired at the slow corner and hold at the fast one, in one session.
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner cell_view macro_view} {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
    read_liberty -corner $corner $platform/lib/$cell_view.lib
    foreach macro {512x32 64x64 256x48 256x16} {
        read_liberty -corner $corner $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macro_view.lib
    }
}

# A0 DATABASE AT THE B0 PERIOD
# The constraints are the frozen ones, read with CLK_PERIOD at 8.33 ns. scan_en and
# test_mode stay free as in the flow, so shift paths keep their hold repair.
# The constraints are read once the wires are extracted, because port budgets count
# from the tree's mean arrival, which they compute when read.
read_db $::env(A0_ODB)
source $platform/setRC.tcl
source $::env(ZAP_FLOW)/extraction.tcl
source $::env(ZAP_FLOW)/global_route.tcl
extract_at_corner slow $::env(ECO_RESULTS)/a0_slow.spef
set ::clock_tree_built 1
read_sdc $::env(ZAP_SDC)

# FROZEN CLOCK TREE
# The tree's cells and nets are kept from every repair, and its cells are locked in
# place, since B0 keeps A0's clock tree and legalization moved ten of them a site.
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tree_cells [$iterm getInst]
        }
    }
}
foreach inst $tree_cells {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
puts "eco_b0: [llength $tree_cells] clock tree cells kept"

# SPARES
# The spare cells stay where A0 locked them, for the metal-only change that will use them.
set spare_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spare_cells $inst
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            error "eco_b0: spare [$inst getName] is not locked in the A0 database"
        }
    }
}
puts "eco_b0: [llength $spare_cells] spare cells locked in place"

# ROUND
# Fillers come out so that new and larger cells find room, and go back at the end.
remove_fillers
source $::env(ECO_REPAIR_TCL)
foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
