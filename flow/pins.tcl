source $::env(ZAP_FLOW)/common.tcl

set block [ord::get_db_block]
lassign [die_size] width height
lassign [notch_box] notch_x notch_y
set plan [macro_plan]
set pin_length 1.0

# PORTS BY INTERFACE
# Bus bits follow their index, and the interfaces are listed in the order of the plan.
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base index
                lappend found [list $base [expr {$index eq "" ? -1 : $index}] $name]
                break
            }
        }
    }
    lmap entry [lsort -index 0 -dictionary [lsort -index 1 -integer $found]] { lindex $entry 2 }
}

set pes_ports [ports_matching {pes0_* pes1_*}]
set cor_ports [ports_matching {cor_*}]
set ahb_ports [ports_matching {hclk hresetn hsel htrans* hwrite hsize* haddr* hwdata* hready hreadyout hresp hrdata* irq}]
set fmt_ports [ports_matching {fmt_*}]
set centre_ports [ports_matching {clk rst_n test_mode scan_en scan_in* scan_out*}]

# SPANS
# PES enters on the notch's east-facing edge beside the wedge channel between ACC1 and
# ACC0. The lookup sits on the notch's north-facing edge in the gap between COR0 and
# COR1. AHB, its clock, its reset and irq take the west edge below 0.17 H, the
# formatter the south edge between CMP0 and CMP1, and clock, reset and test pins the
# middle of the south edge.
lassign [dict get $plan ACC1] master_name pattern x acc1_y
lassign [macro_size $master_name] acc_width acc_height
set acc0_y [lindex [dict get $plan ACC0] 3]
set pes_span [list [expr {$acc1_y + $acc_height}] $acc0_y]

set cor0_x [lindex [dict get $plan COR0] 2]
set cor1_x [lindex [dict get $plan COR1] 2]
set cor_span [list [expr {$cor0_x + $acc_width + [keep_out]}] [expr {$cor1_x - [keep_out]}]]

set ahb_span [list 10.0 [expr {0.17 * $height - 10.0}]]

lassign [dict get $plan CMP0] master_name pattern cmp0_x
lassign [macro_size $master_name] cmp_width
set cmp1_x [lindex [dict get $plan CMP1] 2]
set fmt_span [list [expr {$cmp0_x + $cmp_width}] $cmp1_x]

set centre_pitch 4.8
set centre_half [expr {$centre_pitch * ([llength $centre_ports] + 1) / 2.0}]
set centre_span [list [expr {0.5 * $width - $centre_half}] [expr {0.5 * $width + $centre_half}]]

# PLACEMENT
# Pins spread evenly over their span, on the tracks of their layer and clear of the
# grid's vias, which reach down to Metal1 at every rail. A pin on an inner edge of the L
# lies inside the die, on the side of the L.
set pin_order {}
proc grid_shapes {layer_name} {
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set shapes [$sbox getViaBoxes]
                } else {
                    set shapes [list $sbox]
                }
                foreach shape $shapes {
                    if {[[$shape getTechLayer] getName] eq $layer_name} {
                        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
    }
    return $boxes
}

proc spread {ports span track pin_box shapes} {
    lassign $span low high
    set clearance [to_dbu 0.5]
    set free {}
    for {set place [snap [expr {$low + $track}] $track]} {$place < $high - $track / 2} {set place [expr {$place + $track}]} {
        lassign [{*}$pin_box $place] x0 y0 x1 y1
        set x0 [expr {[to_dbu $x0] - $clearance}]
        set y0 [expr {[to_dbu $y0] - $clearance}]
        set x1 [expr {[to_dbu $x1] + $clearance}]
        set y1 [expr {[to_dbu $y1] + $clearance}]
        set blocked 0
        foreach shape $shapes {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free $place
        }
    }
    set count [llength $ports]
    if {[llength $free] < 2 * $count} {
        error "pins.tcl: $count pins do not fit in [format %.1f [expr {$high - $low}]] um"
    }
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        lappend places [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
    }
    return $places
}

# The box of a pin on each edge, from its place along that edge.
proc pin_box {edge length place} {
    lassign [notch_box] notch_x notch_y
    switch $edge {
        notch_east { list [expr {$notch_x - $length}] [expr {$place - 0.1}] $notch_x [expr {$place + 0.1}] }
        notch_north { list [expr {$place - 0.1}] [expr {$notch_y - $length}] [expr {$place + 0.1}] $notch_y }
        west { list 0.0 [expr {$place - 0.1}] $length [expr {$place + 0.1}] }
        default { list [expr {$place - 0.1}] 0.0 [expr {$place + 0.1}] $length }
    }
}

foreach {edge ports span layer} [list \
        notch_east $pes_ports $pes_span Metal3 \
        notch_north $cor_ports $cor_span Metal2 \
        west $ahb_ports $ahb_span Metal3 \
        south_formatter $fmt_ports $fmt_span Metal2 \
        south_centre $centre_ports $centre_span Metal2] {
    set horizontal [expr {$layer eq "Metal3"}]
    set track [expr {$horizontal ? 0.42 : 0.48}]
    set places [spread $ports $span $track [list pin_box $edge $pin_length] [grid_shapes $layer]]
    foreach port $ports place $places {
        lassign [pin_box $edge $pin_length $place] x0 y0 x1 y1
        set location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        set size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        lappend pin_order [list $edge $port $layer {*}$location]
    }
}

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "pins.tcl: no side for [join $unplaced {, }]"
}

# SUPPLY PINS
# The grid also makes pin shapes where the rails and the Metal5 straps meet the die
# edge. Only the TopMetal1 straps are the block's supply pins, so each supply pin is
# made again from its TopMetal1 shapes alone.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
            if {[llength $kept]} {
                set bpin [odb::dbBPin_create $bterm]
                foreach shape $kept {
                    odb::dbBox_create $bpin {*}$shape
                }
                $bpin setPlacementStatus FIRM
            }
        }
    }
}

# PIN ORDER
file mkdir $::env(ZAP_REPORTS)
set order_file [open $::env(ZAP_REPORTS)/pin_order.txt w]
puts $order_file "# Written by flow/pins.tcl at the floorplan: edge, port, layer, x and y of the pin's centre in um."
foreach entry $pin_order {
    puts $order_file [format "%-16s %-18s %-7s %9.3f %9.3f" {*}$entry]
}
close $order_file
puts "pins: [llength $pin_order] pins placed, order in $::env(ZAP_REPORTS)/pin_order.txt"

write_stage_def 2_4_floorplan_pdn
