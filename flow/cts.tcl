source $::env(ZAP_FLOW)/common.tcl

# LEAF DRIVERS
# The tree's buffers of the smallest size are swapped for the next one. A leaf of
# sg13g2_buf_1 drove 40 fF over 170 um and reached 177 ps at the typical corner, over
# the 150 ps limit at clock pins (runs record 028).
set weak [[ord::get_db] findMaster sg13g2_buf_1]
set stronger [[ord::get_db] findMaster sg13g2_buf_2]
set swapped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [$inst getMaster] eq $weak} {
            $inst swapMaster $stronger
            incr swapped
        }
    }
}
puts "cts: $swapped clock buffers of the smallest size swapped"

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean arrival of the tree, so the constraints are read
# again now that it stands, and timing is repaired only then.
set ::clock_tree_built 1
source $::env(ZAP_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage_def 4_1_cts
