source $::env(ZAP_FLOW)/common.tcl

# CLOCK TRUNK
# The clk registers, SRAMs and gates are split by location into groups, each driven by
# a buffer at its centroid. Each group's tree is built on its own, and the main tree then
# joins the clk pin to the group buffers, a trunk of few, evenly loaded branches, where
# one tree over all sinks left a north-to-centre gradient (runs record 024).
set trunk_groups 8
set block [ord::get_db_block]
set clock_net [$block findNet clk]

set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
}

# GROUPS BY LOCATION
# k-means from seeds spread by farthest distance, starting at the sink nearest the
# die's south centre, where clk enters.
set die [$block getDieArea]
set start_x [expr {([$die xMin] + [$die xMax]) / 2}]
set start_y [$die yMin]
set seeds {}
set nearest ""
foreach sink $sinks {
    lassign $sink iterm x y
    set distance [expr {hypot($x - $start_x, $y - $start_y)}]
    if {$nearest eq "" || $distance < $best} {
        set best $distance
        set nearest [list $x $y]
    }
}
lappend seeds $nearest
while {[llength $seeds] < $trunk_groups} {
    set farthest ""
    set far 0
    foreach sink $sinks {
        lassign $sink iterm x y
        set near 1e30
        foreach seed $seeds {
            set near [expr {min($near, hypot($x - [lindex $seed 0], $y - [lindex $seed 1]))}]
        }
        if {$near > $far} {
            set far $near
            set farthest [list $x $y]
        }
    }
    lappend seeds $farthest
}

for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $trunk_groups {}]
    foreach sink $sinks {
        lassign $sink iterm x y
        set group 0
        set near 1e30
        for {set index 0} {$index < $trunk_groups} {incr index} {
            lassign [lindex $seeds $index] seed_x seed_y
            set distance [expr {hypot($x - $seed_x, $y - $seed_y)}]
            if {$distance < $near} {
                set near $distance
                set group $index
            }
        }
        lset members $group [concat [lindex $members $group] [list $sink]]
    }
    set seeds {}
    foreach group $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set count [expr {max(1, [llength $group])}]
        lappend seeds [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
}

# GROUP BUFFERS
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_nets {}
for {set index 0} {$index < $trunk_groups} {incr index} {
    set group [lindex $members $index]
    if {![llength $group]} {
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master clktrunk_$index]
    set net [odb::dbNet_create $block clktrunk_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [lindex $seeds $index] x y
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend trunk_nets clktrunk_net_$index
    puts [format "cts_trunk: group %d, %d sinks, buffer at (%.1f, %.1f) um" $index [llength $group] \
        [expr {$x / [dbu]}] [expr {$y / [dbu]}]]
}
detailed_placement
clock_tree_synthesis {*}$::env(CTS_ARGS) {*}$::env(CTS_GATED_TOOL_ARGS) -clk_nets $trunk_nets
