source $::env(ZAP_FLOW)/common.tcl

set block [ord::get_db_block]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1

# ROWS
# Rows that reach into the notch end one site short of its west edge, because the
# NWell and pSD of a row's last cell reach 0.24 um past the cell. So does the row right
# under the notch, whose top rail the grid's vias could not reach past the blockage.
set row_end [expr {[to_dbu $notch_x0] - [to_dbu [site_width]]}]
set row_floor [to_dbu [expr {$notch_y0 - [row_height]}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $row_floor || [$box xMax] <= $row_end} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($row_end - $x) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# NOTCH
# The die is the bounding box of the L. The notch is closed to cells, and to every
# routing layer from the layer's minimum spacing inside its inner edges. A pin on an
# edge keeps its spacing to the blockage, and no wire fits between them, so no wire of
# this block reaches into the space of the demodulator.
odb::dbBlockage_create $block [to_dbu $notch_x0] [to_dbu $notch_y0] [to_dbu $notch_x1] [to_dbu $notch_y1]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set gap [$layer getSpacing]
        odb::dbObstruction_create $block $layer [expr {[to_dbu $notch_x0] + $gap}] [expr {[to_dbu $notch_y0] + $gap}] \
            [to_dbu $notch_x1] [to_dbu $notch_y1]
    }
}
puts [format "floorplan: notch (%.2f, %.2f) to (%.2f, %.2f) blocked" $notch_x0 $notch_y0 $notch_x1 $notch_y1]

# SCAN FLOPS
source $::env(ZAP_FLOW)/scan_swap.tcl

write_stage_def 2_1_floorplan
