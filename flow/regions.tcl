source $::env(ZAP_FLOW)/common.tcl

set block [ord::get_db_block]

# CHANNELS
# The macro step soft-blocks the channels between macros. The wrappers' flops belong
# at the macro pins in those channels, so only the hard keep-outs stay.
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr soft
    }
}
puts "regions: $soft soft blockages of the macro step removed"

# CHANNEL INTERIORS
# The channels of the bank pairs and of INV1 open at one end only, and their wires need
# all of it. Soft blockages between the pin bands keep global placement out of them and
# leave the read flops their bands. Hard ones pushed the macros' tie cells out of the
# channels, and 1,159 tie nets then ran over 200 um. Repairs and legalizing do not heed
# soft blockages, so each repair stage moves its buffers out again (clear_channels in
# common.tcl). The wedge channel holds the PES intake.
set plan [macro_plan]
foreach channel [lrange [macro_channels] 0 4] pair {{BUF4 BUF0} {BUF5 BUF1} {BUF6 BUF2} {BUF7 BUF3} {INV1 INV0}} {
    lassign $channel x0 y0 x1 y1
    lassign $pair lower upper
    if {[lindex [dict get $plan $lower] 4] eq "MX"} {
        set y0 [expr {$y0 + 2.0 + [row_height] / 2 + [pin_band]}]
    }
    if {[lindex [dict get $plan $upper] 4] eq "R0"} {
        set y1 [expr {$y1 - 2.0 - [pin_band]}]
    }
    set y0 [snap $y0 [row_height]]
    set y1 [snap_down $y1 [row_height]]
    if {$y1 > $y0} {
        set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
        $blockage setSoft
        puts [format "regions: channel %s-%s kept clear from %.2f to %.2f um" $lower $upper $y0 $y1]
    }
}

# GROUPS OF CELLS
# The flat netlist names registers but no gate by its module. A gate joins a group of
# registers when every load that it drives belongs to the group already, working back
# from the registers. A cell that another group holds stays there.
proc drivers_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

proc grow_group {members} {
    set block [ord::get_db_block]
    set pending {}
    foreach name [dict keys $members] {
        lappend pending {*}[drivers_of [$block findInst $name]]
    }
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set name [$inst getName]
        if {[dict exists $members $name] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [is_register $inst]} {
            continue
        }
        set joins 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                set joins 0
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                    set joins 0
                    break
                }
            }
        }
        if {$joins} {
            dict set members $name 1
            lappend pending {*}[drivers_of $inst]
        }
    }
    return $members
}

proc fill_group {group members} {
    set block [ord::get_db_block]
    set area 0.0
    foreach name [dict keys $members] {
        set inst [$block findInst $name]
        $group addInst $inst
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    return $area
}

# READ REGISTERS
# Each wrapper registers its macro's read data, and the macro's access time leaves
# little of the period, so the wrapper's flops and the gates before them are held in a
# band three rows deep along the macro's pin edge, beyond its keep-out.
set band [pin_band]
dict for {name entry} [macro_plan] {
    lassign $entry master_name pattern x y orient
    set macro [find_macro $master_name $pattern]
    lassign [macro_size $master_name] macro_width macro_height
    set gap [expr {$name in {COR0 COR1} ? [keep_out] : 2.0}]
    if {$orient eq "R0"} {
        set y1 [snap_down [expr {$y - $gap}] [row_height]]
        set y0 [expr {$y1 - $band}]
    } else {
        set y0 [snap [expr {$y + $macro_height + $gap + [row_height] / 2}] [row_height]]
        set y1 [expr {$y0 + $band}]
    }
    set pin_region [odb::dbRegion_create $block pins_$name]
    $pin_region setRegionType INCLUSIVE
    odb::dbBox_create $pin_region [to_dbu $x] [to_dbu $y0] [to_dbu [expr {$x + $macro_width}]] [to_dbu $y1]

    set wrapper "[regsub {\.u_macro$} [$macro getName] {}]."
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[is_register $inst] && [string first $wrapper [$inst getName]] == 0} {
            dict set flops [$inst getName] 1
        }
    }
    set cells [grow_group $flops]
    fill_group [odb::dbGroup_create $pin_region pins_$name] $cells
    puts [format "regions: %-4s %3d read flops and %3d gates held at its pins" $name [dict size $flops] [expr {[dict size $cells] - [dict size $flops]}]]
}

# LANE REGION
# The lanes, the twiddle table, the sequencer and the bank crossbar are fenced into
# the lane region, found by their registers' names. Other cells may enter the region
# too, since the lookup and store logic sits under the correction band.
set region [odb::dbRegion_create $block lane_region]
$region setRegionType INCLUSIVE
foreach box [lane_region_boxes] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

proc lane_register {inst} {
    set name [$inst getName]
    set wanted 0
    foreach pattern $::env(LANE_REGION_CELLS) {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    foreach pattern $::env(LANE_REGION_EXCLUDE) {
        if {[string match $pattern $name]} {
            set wanted 0
        }
    }
    return $wanted
}

set members [dict create]
foreach inst [$block getInsts] {
    if {[is_register $inst] && [$inst getGroup] eq "NULL" && [lane_register $inst]} {
        dict set members [$inst getName] 1
    }
}
set members [grow_group $members]
set area [fill_group [odb::dbGroup_create $region lane_group] $members]
puts [format "regions: %d cells of %.0f um2 fenced into the lane region" [dict size $members] $area]

write_stage_def 2_2_floorplan_macro
