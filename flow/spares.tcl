source $::env(ZAP_FLOW)/common.tcl

set block [ord::get_db_block]
set row_dbu [to_dbu [row_height]]
set site_dbu [to_dbu [site_width]]
lassign [lmap value [core_box] { to_dbu $value }] core_x0 core_y0 core_x1 core_y1

# SPARE SET
# One cluster's cells, by master and count, from SPARE_CELLS (master:count).
set ::spare_mix {}
foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] master_name count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares.tcl: no master $master_name"
    }
    lappend ::spare_mix $master $count
}
set tielo [[ord::get_db] findMaster sg13g2_tielo]
set tiehi [[ord::get_db] findMaster sg13g2_tiehi]
set tie_fanout 8

# CLUSTER LAYOUT
# The cells stand in three rows, widest first, each cell in the shortest row. The ties
# are counted in: one tie low for at most eight inputs and one tie high.
set inputs 0
set widths {}
foreach {master count} $::spare_mix {
    set pins [llength [lsearch -all -inline -exact [lmap mterm [$master getMTerms] { $mterm getIoType }] INPUT]]
    for {set index 0} {$index < $count} {incr index} {
        lappend widths [$master getWidth]
        incr inputs $pins
    }
}
set tie_count [expr {($inputs + $tie_fanout - 1) / $tie_fanout + 1}]
for {set index 0} {$index < $tie_count} {incr index} {
    lappend widths [$tielo getWidth]
}
set lines {0 0 0}
foreach width [lsort -integer -decreasing $widths] {
    set shortest [lsearch -exact $lines [tcl::mathfunc::min {*}$lines]]
    lset lines $shortest [expr {[lindex $lines $shortest] + $width}]
}
set cluster_width [expr {int(ceil(double([tcl::mathfunc::max {*}$lines]) / $site_dbu)) * $site_dbu}]
set cluster_height [expr {3 * $row_dbu}]
set ::spare_footprint [list $core_x0 $core_y0 $cluster_width $cluster_height]

# ROWS
set ::row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# KEEP-OUTS
# A cluster stays out of the notch, each macro and its halo, the hard blockages (the
# correction tables' keep-outs), the macros' pin bands, which hold the read registers,
# and the entry of every signal pin, which its wires and port registers need.
set ::keep_outs [list [lmap value [notch_box] { to_dbu $value }]]
lassign [lmap value [macro_halo] { to_dbu $value }] halo_x halo_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend ::keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach region [$block getRegions] {
    if {[string match pins_* [$region getName]]} {
        foreach box [$region getBoundaries] {
            lappend ::keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set clearance [to_dbu $::env(SPARE_PIN_CLEARANCE)]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend ::keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
}

# REGIONS
# The legalizer keeps cells out of a region whose group they are not in, so a cluster
# lies wholly inside or wholly outside each region and joins the group of the one it
# lies in.
set ::regions {}
foreach region [$block getRegions] {
    if {[string match pins_* [$region getName]]} {
        continue
    }
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend ::regions [$region getName] $boxes
}

proc region_of {x0 y0 x1 y1} {
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    dict for {name boxes} $::regions {
        set inside 0.0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            set width [expr {min($x1, $bx1) - max($x0, $bx0)}]
            set height [expr {min($y1, $by1) - max($y0, $by0)}]
            if {$width > 0 && $height > 0} {
                set inside [expr {$inside + double($width) * $height}]
            }
        }
        if {$inside >= $area} {
            return $name
        }
        if {$inside > 0} {
            return "straddles"
        }
    }
    return ""
}

# FREE SITES
proc on_rows {x0 y0 x1 y1} {
    for {set y $y0} {$y < $y1} {incr y [to_dbu [row_height]]} {
        if {![dict exists $::row_spans $y]} {
            return 0
        }
        set covered 0
        foreach span [dict get $::row_spans $y] {
            if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
                set covered 1
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}

# The footprint is widened by twenty sites and a row for this test, since legalizing
# moves the cells a little.
proc clear_of_keep_outs {x0 y0 x1 y1} {
    set x0 [expr {$x0 - 20 * [to_dbu [site_width]]}]
    set x1 [expr {$x1 + 20 * [to_dbu [site_width]]}]
    set y0 [expr {$y0 - [to_dbu [row_height]]}]
    set y1 [expr {$y1 + [to_dbu [row_height]]}]
    foreach box $::keep_outs {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Offsets on a grid of ten sites by one row, nearest first.
proc search_offsets {radius} {
    set step_x [expr {10 * [to_dbu [site_width]]}]
    set step_y [to_dbu [row_height]]
    set offsets {}
    for {set dy [expr {-($radius / $step_y) * $step_y}]} {$dy <= $radius} {incr dy $step_y} {
        for {set dx [expr {-($radius / $step_x) * $step_x}]} {$dx <= $radius} {incr dx $step_x} {
            set distance [expr {abs($dx) + abs($dy)}]
            if {$distance <= $radius} {
                lappend offsets [list $distance $dy $dx]
            }
        }
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $offsets]]] { lrange $entry 1 2 }
}

# The lower-left corner of the free footprint whose centre lies nearest the given point,
# within the offsets, or an empty list.
proc free_site {x y offsets} {
    lassign $::spare_footprint core_x0 core_y0 width height
    set site [to_dbu [site_width]]
    set row [to_dbu [row_height]]
    foreach offset $offsets {
        lassign $offset dy dx
        set x0 [expr {$core_x0 + round(($x + $dx - $width / 2 - $core_x0) / double($site)) * $site}]
        set y0 [expr {$core_y0 + round(($y + $dy - $height / 2 - $core_y0) / double($row)) * $row}]
        set x1 [expr {$x0 + $width}]
        set y1 [expr {$y0 + $height}]
        if {[on_rows $x0 $y0 $x1 $y1] && [clear_of_keep_outs $x0 $y0 $x1 $y1] && [region_of $x0 $y0 $x1 $y1] ne "straddles"} {
            return [list $x0 $y0]
        }
    }
    return {}
}

# CLUSTER GRID
# A staggered grid from the core's corner: rows one pitch apart, clusters two pitches
# apart in a row, every other row shifted by one pitch, so that no point of the core is
# more than one pitch (Manhattan) from a grid point. A point on a macro, a keep-out or
# past the edge of a row moves to the nearest free footprint within half a pitch. Points
# in the notch are skipped.
set pitch [to_dbu $::env(SPARE_PITCH)]
set grid_offsets [search_offsets [expr {$pitch / 2}]]
lassign [lmap value [notch_box] { to_dbu $value }] notch_x0 notch_y0
set clusters {}
set line 0
for {set y $core_y0} {$y < $core_y1 + $pitch} {incr y $pitch} {
    for {set x [expr {$core_x0 + ($line % 2) * $pitch}]} {$x < $core_x1 + $pitch} {incr x [expr {2 * $pitch}]} {
        if {$x > $notch_x0 && $y > $notch_y0} {
            continue
        }
        set site [free_site $x $y $grid_offsets]
        if {[llength $site]} {
            lappend clusters [list {*}$site grid]
        }
    }
    incr line
}
set grid_count [llength $clusters]

# REACH
# Every logic cell must lie within SPARE_REACH of a whole cluster. The centres are held
# to 25 um less, for the cluster's own size and the moves of legalizing. Where the grid
# leaves a cell or a row further out, in the far ends of the macro channels and along
# the edges, a cluster is added at the free footprint nearest that point.
set aim [to_dbu [expr {$::env(SPARE_REACH) - 25.0}]]
proc centre {cluster} {
    lassign $::spare_footprint core_x0 core_y0 width height
    lassign $cluster x0 y0
    list [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]
}

proc nearest {x y clusters} {
    set best ""
    foreach cluster $clusters {
        lassign [centre $cluster] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}
# The tree and the repairs add cells after this stage, so the reach is also held over
# points every 30 um along every eighth row.
set samples $logic
dict for {y spans} $::row_spans {
    if {($y - $core_y0) / $row_dbu % 8} {
        continue
    }
    foreach span $spans {
        lassign $span x0 x1
        for {set x [expr {$x0 + [to_dbu 5.0]}]} {$x < $x1} {incr x [to_dbu 30.0]} {
            lappend samples [list $x [expr {$y + $row_dbu / 2}] [format "row point %.2f %.2f" [expr {$x / double([dbu])}] [expr {$y / double([dbu])}]]]
        }
    }
}
set far {}
foreach cell $samples {
    lassign $cell x y
    set distance [nearest $x $y $clusters]
    if {$distance > $aim} {
        lappend far [list {*}$cell $distance]
    }
}
# Each added cluster serves the point furthest out and, as far as it can, the points
# that lie near it: it takes the free footprint nearest the mean of the far points
# within reach of that point, and within reach of that point itself.
set fill_offsets [search_offsets $aim]
set unreached {}
while {[llength $far]} {
    set far [lsort -integer -decreasing -index 3 [lsort -index 2 $far]]
    lassign [lindex $far 0] x y name
    set xs {}
    set ys {}
    foreach cell $far {
        lassign $cell other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $aim} {
            lappend xs $other_x
            lappend ys $other_y
        }
    }
    set mean_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set mean_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set site {}
    foreach offset $fill_offsets {
        lassign $offset dy dx
        set candidate [free_site [expr {$mean_x + $dx}] [expr {$mean_y + $dy}] {{0 0}}]
        if {[llength $candidate]} {
            lassign [centre $candidate] cx cy
            if {abs($cx - $x) + abs($cy - $y) <= $aim} {
                set site $candidate
                break
            }
        }
    }
    if {![llength $site]} {
        lappend unreached $name
        set far [lrange $far 1 end]
        continue
    }
    set added [list {*}$site reach]
    lappend clusters $added
    lassign [centre $added] cx cy
    set far [lmap cell $far {
        lassign $cell x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance <= $aim} {
            continue
        }
        list {*}[lrange $cell 0 2] [expr {min([lindex $cell 3], $distance)}]
    }]
}
if {[llength $unreached]} {
    puts "spares: [llength $unreached] points have no free footprint within reach, such as [lindex $unreached 0]"
}

# CELLS AND TIES
# Clusters are numbered south to north, west to east. Every input is tied low, and a
# spare flop's reset is held asserted, so every output has a known level. The tie high
# is a constant for the change that will use the spares. The gates and ties are kept
# from the repairs, and the flops left free, because the tree builder stops on a
# dont-touch flop.
set clusters [lsort -integer -index 1 [lsort -integer -index 0 $clusters]]
set report {}
set index 0
set spare_cells 0
set tie_cells 0
foreach cluster $clusters {
    lassign $cluster x0 y0 source
    set prefix [format spare_%02d $index]
    set members {}
    foreach {master count} $::spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_[string range [$master getName] 7 end]_$copy]
            lappend members $inst
        }
    }
    set ties {}
    set tie_nets {}
    set tie_net ""
    set loads $tie_fanout
    foreach inst $members {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
        }
        if {$loads + [llength $pins] > $tie_fanout} {
            set tie [odb::dbInst_create $block $tielo ${prefix}_tielo_[llength $ties]]
            set tie_net [odb::dbNet_create $block ${prefix}_tie_[llength $ties]]
            [$tie findITerm L_LO] connect $tie_net
            lappend tie_nets $tie_net
            lappend ties $tie
            set loads 0
        }
        foreach iterm $pins {
            $iterm connect $tie_net
        }
        incr loads [llength $pins]
    }
    lappend ties [odb::dbInst_create $block $tiehi ${prefix}_tiehi]
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    set region [region_of $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
    if {$region ne ""} {
        set group [[$block findRegion $region] getGroups]
        foreach inst [concat $members $ties] {
            [lindex $group 0] addInst $inst
        }
    }

    # Three rows from the footprint's corner, widest first.
    set placed [lsort -command {apply {{one other} {
        expr {[[$other getMaster] getWidth] - [[$one getMaster] getWidth]}
    }}} [concat $members $ties]]
    set lines [list $x0 $x0 $x0]
    foreach inst $placed {
        set shortest [lsearch -exact $lines [tcl::mathfunc::min {*}$lines]]
        $inst setLocation [lindex $lines $shortest] [expr {$y0 + $shortest * $row_dbu}]
        $inst setPlacementStatus PLACED
        lset lines $shortest [expr {[lindex $lines $shortest] + [[$inst getMaster] getWidth]}]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    incr spare_cells [llength $members]
    incr tie_cells [llength $ties]
    lassign [centre $cluster] cx cy
    lappend report [format "%s %-5s %9.2f %9.2f %3d spares %2d ties" $prefix $source \
        [expr {$cx / double([dbu])}] [expr {$cy / double([dbu])}] [llength $members] [llength $ties]]
    incr index
}
global_connect

# REPORT
set worst 0
foreach cell $logic {
    lassign $cell x y
    set worst [expr {max($worst, [nearest $x $y $clusters])}]
}
set summary [format "%d clusters (%d on the grid, %d added for reach), %d spare cells and %d ties, farthest logic cell %.1f um from a cluster's centre" \
    [llength $clusters] $grid_count [expr {[llength $clusters] - $grid_count}] $spare_cells $tie_cells [expr {$worst / double([dbu])}]]
file mkdir $::env(ZAP_REPORTS)
set file [open $::env(ZAP_REPORTS)/spares.txt w]
puts $file "spares: $summary"
foreach line $report {
    puts $file $line
}
close $file
puts "spares: $summary"
