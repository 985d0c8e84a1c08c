source $::env(ZAP_FLOW)/scan_stitch.tcl

# LEGAL PLACES
# The new buffers stand at the middle of their loads, and global placement leaves cells
# over blockages. Legal places let the spares find the logic that they serve, and the
# floorplan check judge keep-outs. The spares are then legalized in their clusters and
# locked there, so that later legalizing does not move them out of a cluster or into a
# pin's entry.
detailed_placement
source $::env(ZAP_FLOW)/spares.tcl
detailed_placement
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
estimate_parasitics -placement
write_stage_def 3_3_place_gp
write_verilog $::env(ZAP_DEFS)/3_3_place_gp.v

# STAGE CHECKS
# The stage fails on an illegal placement, an unconstrained endpoint, or a supply pin
# on no net or that the grid does not reach.
check_placement -verbose
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "global_place_end.tcl: unconstrained endpoints"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unpowered]} {
    error "global_place_end.tcl: [llength $unpowered] supply pins on no net, such as [lindex $unpowered 0]"
}
