source $::env(ZAP_FLOW)/common.tcl

# MEASURED AREA
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set flop_count 0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set scan_area [expr {$scan_area + [master_area $twin_master] - [master_area $master]}]
        incr flop_count
    }
}

# OUTLINE
# The L keeps 1 - notch width share * notch height share of its bounding box.
set target $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT)
set l_share [expr {1.0 - $::env(NOTCH_WIDTH_SHARE) * $::env(NOTCH_HEIGHT_SHARE)}]
set placed_area [expr {$cell_area + $scan_area + $macro_area}]
set l_area [expr {$placed_area / $target}]
set box_area [expr {$l_area / $l_share}]
if {[info exists ::env(FLOORPLAN_HEIGHT)] && $::env(FLOORPLAN_HEIGHT) ne ""} {
    set height [snap $::env(FLOORPLAN_HEIGHT) [expr {2 * [row_height]}]]
    set frozen 1
} else {
    set height [snap [expr {sqrt($box_area / $aspect)}] [expr {2 * [row_height]}]]
    set frozen 0
}
set width [snap [expr {$aspect * $height}] [site_width]]
set notch_width [snap [expr {$::env(NOTCH_WIDTH_SHARE) * $width}] [site_width]]
set notch_height [snap [expr {$::env(NOTCH_HEIGHT_SHARE) * $height}] [row_height]]
lassign [core_margin] margin_x margin_y
set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - ($notch_width - $margin_x) * ($notch_height - $margin_y)}]
set utilization [expr {$placed_area / $core_area}]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# DERIVATION
set lines {}
lappend lines [format "standard cells from synthesis   %10.0f um2 (%d cells, %d flops)" $cell_area $cell_count $flop_count]
lappend lines [format "scan flops in place of flops    %10.0f um2" $scan_area]
lappend lines [format "macros                          %10.0f um2 (%d)" $macro_area $macro_count]
lappend lines [format "scan-inserted cells and macros  %10.0f um2" $placed_area]
lappend lines [format "L core at %.0f%%                  %10.0f um2" [expr {100 * $target}] $l_area]
lappend lines [format "bounding box, L / %.2f          %10.0f um2" $l_share $box_area]
if {$frozen} {
    lappend lines [format "H frozen by FLOORPLAN_HEIGHT    %10.2f um" $height]
} else {
    lappend lines [format "H = sqrt(box / %.1f)             %10.2f um (on a grid of two rows)" $aspect $height]
}
lappend lines [format "W = %.1f H                       %10.2f um (on the site grid)" $aspect $width]
lappend lines [format "notch %.2f W by %.2f H           %7.2f by %.2f um" $::env(NOTCH_WIDTH_SHARE) $::env(NOTCH_HEIGHT_SHARE) $notch_width $notch_height]
lappend lines [format "L core area, %.2f/%.2f um inside  %10.0f um2" $margin_x $margin_y $core_area]
lappend lines [format "utilization                     %10.1f %%" [expr {100 * $utilization}]]
file mkdir $::env(ZAP_REPORTS)
set report [open $::env(ZAP_REPORTS)/outline.txt w]
foreach line $lines {
    puts "outline: $line"
    puts $report $line
}
close $report
