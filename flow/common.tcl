# GEOMETRY
# Sizes are in microns, and to_dbu converts them for the database. Shares of W and H
# refer to the bounding box of the L, which is the die.
proc site_width {} { return 0.48 }
proc row_height {} { return 3.78 }

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc dbu {} {
    [ord::get_db_block] getDbUnitsPerMicron
}

proc to_dbu {microns} {
    expr {round($microns * [dbu])}
}

# The core stands one row and eight sites inside the die, so no rail or strap of the grid
# reaches past the die's edge. Pins sit on the die's edge.
proc core_margin {} { list 3.84 3.78 }

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    list [expr {double([$core xMin]) / [dbu]}] [expr {double([$core yMin]) / [dbu]}] \
        [expr {double([$core xMax]) / [dbu]}] [expr {double([$core yMax]) / [dbu]}]
}

proc die_size {} {
    set die [[ord::get_db_block] getDieArea]
    list [expr {double([$die dx]) / [dbu]}] [expr {double([$die dy]) / [dbu]}]
}

# The notch is the north-east corner, snapped to sites and rows.
proc notch_box {} {
    lassign [die_size] width height
    set notch_width [snap [expr {$::env(NOTCH_WIDTH_SHARE) * $width}] [site_width]]
    set notch_height [snap [expr {$::env(NOTCH_HEIGHT_SHARE) * $height}] [row_height]]
    list [expr {$width - $notch_width}] [expr {$height - $notch_height}] $width $height
}

# A box given in shares of W and H, snapped to sites and rows.
proc share_box {x0 y0 x1 y1} {
    lassign [die_size] width height
    list [snap [expr {$x0 * $width}] [site_width]] [snap [expr {$y0 * $height}] [row_height]] \
        [snap [expr {$x1 * $width}] [site_width]] [snap [expr {$y1 * $height}] [row_height]]
}

# CELLS
# Each plain flop has a scan twin of the same drive and footprint family.
proc scan_twin {master_name} {
    set twins {
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    }
    if {[dict exists $twins $master_name]} {
        return [dict get $twins $master_name]
    }
    return ""
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / [dbu] / [dbu]}
}

# Macros are found by master and by a pattern on the instance path, whatever the
# hierarchy separator or escaping of the netlist.
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "find_macro: $master_name $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc write_stage_def {name} {
    file mkdir $::env(ZAP_DEFS)
    write_def $::env(ZAP_DEFS)/$name.def
}

# MACRO PLAN
# Each macro's instance, orientation and lower-left corner in microns, from the die and
# the notch. Signal pins lie on the long bottom edge in R0, so MX faces them north.
proc macro_plan {} {
    lassign [die_size] width height
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    lassign [notch_box] notch_x notch_y
    set plan {}

    # Buffer banks: four facing pairs stacked on the west edge from 0.17 H to 0.83 H,
    # each pair one ping and one pong bank around its channel.
    set buf_height [lindex [macro_size RM_IHPSG13_1P_64x64_c2_bm_bist] 1]
    set stack_bottom [snap [expr {0.17 * $height}] [row_height]]
    set stack_top [snap [expr {0.83 * $height}] [row_height]]
    set pair_pitch [snap_down [expr {($stack_top - $stack_bottom) / 4.0}] [row_height]]
    for {set pair 0} {$pair < 4} {incr pair} {
        set base [expr {$stack_bottom + $pair * $pair_pitch}]
        set upper [snap_down [expr {$base + $pair_pitch - $buf_height}] [row_height]]
        dict set plan BUF[expr {$pair + 4}] [list RM_IHPSG13_1P_64x64_c2_bm_bist *u_banks*u_buf[expr {$pair + 4}]*u_macro* $core_x0 $base MX]
        dict set plan BUF$pair [list RM_IHPSG13_1P_64x64_c2_bm_bist *u_banks*u_buf$pair*u_macro* $core_x0 $upper R0]
    }

    # Accumulators at the east end of the arm, flush with the notch, the wedge channel
    # between them.
    lassign [macro_size RM_IHPSG13_1P_512x32_c2_bm_bist] acc_width acc_height
    set acc_channel 100.0
    set acc_x [snap_down [expr {$notch_x - $acc_width}] [site_width]]
    set acc0_y [expr {$core_y1 - $acc_height}]
    set acc1_y [snap_down [expr {$acc0_y - $acc_channel - $acc_height}] [row_height]]
    dict set plan ACC0 [list RM_IHPSG13_1P_512x32_c2_bm_bist *u_wedge0*u_acc*u_macro* $acc_x $acc0_y R0]
    dict set plan ACC1 [list RM_IHPSG13_1P_512x32_c2_bm_bist *u_wedge1*u_acc*u_macro* $acc_x $acc1_y MX]

    # Correction tables under the notch, COR1 flush east, the lookup gap between them.
    set cor_y [expr {$notch_y - $acc_height}]
    set cor0_x [snap [expr {$notch_x + [keep_out]}] [site_width]]
    set cor1_x [snap_down [expr {$core_x1 - $acc_width}] [site_width]]
    dict set plan COR0 [list RM_IHPSG13_1P_512x32_c2_bm_bist *u_correction*u_cor0*u_macro* $cor0_x $cor_y R0]
    dict set plan COR1 [list RM_IHPSG13_1P_512x32_c2_bm_bist *u_correction*u_cor1*u_macro* $cor1_x $cor_y R0]

    # Sensitivity tables stacked below the centre, both with their pins to the north: INV0
    # faces the lane region, INV1 a channel of its own. They sit low, 40 um above the south
    # pins, so that the lowest bank channel opens above INV0 and not against it.
    lassign [macro_size RM_IHPSG13_1P_256x48_c2_bm_bist] inv_width inv_height
    set inv_channel 45.36
    set inv_x [snap [expr {0.50 * $width - $inv_width / 2}] [site_width]]
    set inv0_y [snap [expr {$core_y0 + 40.0 + $inv_height + $inv_channel}] [row_height]]
    set inv1_y [row_below_facing_edge [expr {$inv0_y - $inv_channel - $inv_height}] $inv_height]
    dict set plan INV0 [list RM_IHPSG13_1P_256x48_c2_bm_bist *u_sequencer*u_inv0*u_macro* $inv_x $inv0_y MX]
    dict set plan INV1 [list RM_IHPSG13_1P_256x48_c2_bm_bist *u_sequencer*u_inv1*u_macro* $inv_x $inv1_y MX]

    # Compressor buffers on the south edge east of 0.60 W, the formatter pins between.
    set cmp_width [lindex [macro_size RM_IHPSG13_1P_256x16_c2_bm_bist] 0]
    set cmp_gap 110.4
    set cmp_centre [expr {0.775 * $width}]
    set cmp0_x [snap [expr {max(0.60 * $width + [keep_out], $cmp_centre - $cmp_gap / 2 - $cmp_width)}] [site_width]]
    set cmp1_x [snap [expr {$cmp0_x + $cmp_width + $cmp_gap}] [site_width]]
    dict set plan CMP0 [list RM_IHPSG13_1P_256x16_c2_bm_bist *u_compress*u_cmp0*u_macro* $cmp0_x $core_y0 MX]
    dict set plan CMP1 [list RM_IHPSG13_1P_256x16_c2_bm_bist *u_compress*u_cmp1*u_macro* $cmp1_x $core_y0 MX]
    return $plan
}

proc keep_out {} { return 20.0 }

# The macro placer's halo in x and y, which MACRO_PLACE_HALO repeats in flow/config.mk.
# Later stages read it here, since the flow passes that variable to the floorplan only.
proc macro_halo {} { list 2.0 2.0 }

# The lowest y at or below the given one at which an MX macro's top edge faces a row of
# N orientation. A flipped row there would put its NWell 2 um from the macro's own and
# leave PWell narrower than the kit's rule NW.b1 allows (1.8 um).
proc row_below_facing_edge {y macro_height} {
    set core_y0 [lindex [core_box] 1]
    set y [snap_down $y [row_height]]
    set halo [lindex [macro_halo] 1]
    set first_row [expr {int(ceil(($y + $macro_height + $halo - $core_y0) / [row_height] - 1e-6))}]
    if {$first_row % 2} {
        set y [expr {$y - [row_height]}]
    }
    return $y
}

# The band along a macro's pin edge that holds its wrapper's read flops.
proc pin_band {} { expr {3 * [row_height]} }

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [expr {double([$master getWidth]) / [dbu]}] [expr {double([$master getHeight]) / [dbu]}]
}

# The lane region: the centre, a column north along the bank stack and a strip east
# under the correction band and its read flops. The trial synthesis needs more than the
# plan's 0.75 mm2 at 65%, so the strip runs on to the east edge and down to the
# compressor's keep-out, the column up to the top of the bank stack, and the centre
# from INV0 up to ACC1's keep-outs.
proc lane_region_boxes {} {
    lassign [die_size] width height
    set plan [macro_plan]
    set cor_bottom [lindex [dict get $plan COR0] 3]
    set acc_bottom [lindex [dict get $plan ACC1] 3]
    lassign [macro_size [lindex [dict get $plan CMP0] 0]] cmp_width cmp_height
    set strip_top [snap_down [expr {$cor_bottom - [keep_out] - [pin_band]}] [row_height]]
    lassign [core_box] core_x0 core_y0 core_x1
    set strip_bottom [snap [expr {$core_y0 + $cmp_height + [keep_out]}] [row_height]]
    set centre_top [snap_down [expr {$acc_bottom - [keep_out]}] [row_height]]
    set column_top [snap [expr {0.83 * $height}] [row_height]]
    set inv_top [expr {[lindex [dict get $plan INV0] 3] + [lindex [macro_size [lindex [dict get $plan INV0] 0]] 1]}]
    set centre_bottom [snap [expr {min(0.25 * $height, $inv_top + [keep_out])}] [row_height]]
    lassign [share_box 0.35 0.25 0.60 0.65] x0 y0 x1
    set centre [list $x0 $centre_bottom $x1 $centre_top]
    lassign [share_box 0.35 0.65 0.42 0.80] x0 y0 x1
    set column [list $x0 $centre_top $x1 $column_top]
    # The strip starts east of the INV pair's keep-out, so that it does not overlap the
    # INV pin bands, which are regions of their own.
    set inv_right [expr {[lindex [dict get $plan INV0] 2] + [lindex [macro_size [lindex [dict get $plan INV0] 0]] 0]}]
    lassign [share_box 0.60 0.12 0.85 0.43] x0
    set x0 [expr {max($x0, [snap [expr {$inv_right + [keep_out]}] [site_width]])}]
    set strip [list $x0 $strip_bottom $core_x1 $strip_top]
    list $centre $column $strip
}

# The channels of the facing macro pairs, each as its box and the x of its open end.
# The macros block Metal1 to Metal4, so wires leave a channel only at that end.
proc macro_channels {} {
    set plan [macro_plan]
    set channels {}
    foreach {lower upper mouth} {BUF4 BUF0 east BUF5 BUF1 east BUF6 BUF2 east BUF7 BUF3 east INV1 INV0 east ACC1 ACC0 west} {
        lassign [dict get $plan $lower] master_name pattern lower_x lower_y
        lassign [dict get $plan $upper] master_name pattern upper_x upper_y
        lassign [macro_size $master_name] macro_width macro_height
        set x0 [expr {max($lower_x, $upper_x)}]
        set x1 [expr {min($lower_x, $upper_x) + $macro_width}]
        lappend channels [list $x0 [expr {$lower_y + $macro_height}] $x1 $upper_y [expr {$mouth eq "east" ? $x1 : $x0}]]
    }
    return $channels
}

# CHANNEL INTERIORS
# The soft blockages that regions.tcl lays between the pin bands of facing macros.
proc channel_interiors {} {
    set boxes {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# A buffer, inverter or delay cell that a repair left in a channel interior is moved to
# the middle of the pins of its nets, unless one of those pins lies in that channel or its
# pin bands on a cell that stays (a macro pin facing the channel, a read flop, a tie). The
# caller legalizes.
proc clear_channels {} {
    set block [ord::get_db_block]
    set reach [to_dbu [expr {[pin_band] + 2 * [row_height]}]]
    set moved 0
    foreach box [channel_interiors] {
        lassign $box x0 y0 x1 y1
        set channel [list $x0 [expr {$y0 - $reach}] $x1 [expr {$y1 + $reach}]]
        set candidates [dict create]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst isDoNotTouch] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                continue
            }
            set bbox [$inst getBBox]
            if {[inside [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}] $box]} {
                dict set candidates [$inst getName] $inst
            }
        }
        dict for {name inst} $candidates {
            set xs {}
            set ys {}
            set anchored 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    lassign [$other getAvgXY] found x y
                    if {!$found} {
                        lassign [$other_inst getLocation] x y
                    }
                    if {![dict exists $candidates [$other_inst getName]] && [inside $x $y $channel]} {
                        set anchored 1
                    }
                    lappend xs $x
                    lappend ys $y
                }
                if {[llength [$net getBTerms]]} {
                    set anchored 1
                }
            }
            if {$anchored || ![llength $xs]} {
                continue
            }
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            incr moved
        }
    }
    puts "clear_channels: $moved buffers moved out of channel interiors"
    return $moved
}
