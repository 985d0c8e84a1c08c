source $::env(ZAP_FLOW)/common.tcl

# DESIGN AT THE SLOW CORNER
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x32 64x64 256x48 256x16} {
    read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(ZAP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# LANE REGION DENSITY
# Cell area whose centre lies in the region, over the region's free area.
set block [ord::get_db_block]
set region [$block findRegion lane_region]
set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}
set region_area 0.0
set cell_area 0.0
set members 0
foreach box $boxes {
    set region_area [expr {$region_area + [overlap $box $box]}]
}
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set shape [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {[[$inst getMaster] isBlock]} {
        foreach box $boxes {
            set region_area [expr {$region_area - [overlap $box $shape]}]
        }
        continue
    }
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cell_area [expr {$cell_area + [overlap $shape $shape]}]
            break
        }
    }
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "lane_group"} {
        incr members
    }
}
set scale [expr {double([dbu]) * [dbu]}]

# SLACK
# Functional mode, as sign-off times it, at the placement's wire estimate.
proc group_slack {group} {
    set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set period $::env(CLK_PERIOD)
set report [open $::env(REPORT) w]
puts $report [format "clk period            %.2f ns (func mode, slow corner, placement parasitics)" $period]
puts $report [format "worst setup slack     %.3f ns (clk %s, hclk %s)" [sta::worst_slack -max] [group_slack clk] [group_slack hclk]]
puts $report [format "total negative slack  %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "lane region           %.0f um2 of cells in %.0f um2, density %.1f %% (%d fenced cells)" \
    [expr {$cell_area / $scale}] [expr {$region_area / $scale}] [expr {100.0 * $cell_area / $region_area}] $members]
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
