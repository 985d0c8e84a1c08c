source $::env(ZAP_FLOW)/common.tcl

# SCAN FLOPS
# Every flop takes its scan twin before the grid is built, under its own name. The
# twin has more pins, so the flop is made anew and its nets joined again by pin name.
# The scan pins stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan_swap: $swapped flops now scan flops"

# The exceptions that name flops were dropped with the old instances, so the
# constraints are read again onto the new ones.
read_sdc $::env(ZAP_SDC)
