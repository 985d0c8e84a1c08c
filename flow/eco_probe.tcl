source $::env(ZAP_FLOW)/common.tcl

# B0 PROBE
# One gate of the B0 database is restructured and one cell moved, to show that the B0
# sign-off configuration accepts both (design review, finding 9). The result is only
# judged by the frozen and equivalence checks; it is not routed.
read_db $::env(B0_ODB)
set block [ord::get_db_block]

# RESTRUCTURE
# The first NAND2 becomes an AND2 and an inverter.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1" && ![$inst isDoNotTouch]} {
        set gate $inst
        break
    }
}
set net_a [[$gate findITerm A] getNet]
set net_b [[$gate findITerm B] getNet]
set net_y [[$gate findITerm Y] getNet]
lassign [$gate getLocation] x y
set name [$gate getName]
odb::dbInst_destroy $gate
set and_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] eco_probe_and]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] eco_probe_inv]
$and_gate setLocation $x $y
$inverter setLocation [expr {$x + [to_dbu 2.88]}] $y
$and_gate setPlacementStatus PLACED
$inverter setPlacementStatus PLACED
set middle [odb::dbNet_create $block eco_probe_net]
[$and_gate findITerm A] connect $net_a
[$and_gate findITerm B] connect $net_b
[$and_gate findITerm X] connect $middle
[$inverter findITerm A] connect $middle
[$inverter findITerm Y] connect $net_y
puts "eco_probe: $name (sg13g2_nand2_1) restructured as eco_probe_and and eco_probe_inv"

# MOVE
# The first inverter that is not on the clock tree moves one site east.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && ![$inst isDoNotTouch] && [$inst getName] ne "eco_probe_inv"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [to_dbu [site_width]]}] $y
        puts "eco_probe: [$inst getName] moved one site east"
        break
    }
}

file mkdir [file dirname $::env(DEF_FILE)]
write_def $::env(DEF_FILE)
