source $::env(ZAP_FLOW)/common.tcl

set block [ord::get_db_block]
set ::scan_buffer [[ord::get_db] findMaster sg13g2_buf_4]

# NETS AND PINS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc input_of {inst {name ""}} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ($name eq "" || [[$iterm getMTerm] getName] eq $name)} {
            return $iterm
        }
    }
    return ""
}

proc iterm_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# CLOCK OF EACH FLOP
# The clock pin is traced back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [input_of $inst CLK]
        if {$next eq ""} {
            set next [input_of $inst]
        }
        set net [$next getNet]
    }
    return ""
}

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk hclk}} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $x $y $inst]
}

# ORDER BY LOCATION
# Flops are taken in bands 40 um high, west to east and back, and each domain's run is
# cut into its chains. Chains 0 to 6 hold clk flops and chain 7 hclk flops. The flops
# in a channel between facing macros are taken as a loop from its open end and back,
# joined to the band order at the flop nearest that end, so no link crosses a macro.
set band [to_dbu 40.0]
set ::channels [lmap channel [macro_channels] { lmap value $channel { to_dbu $value } }]

proc channel_of {x y} {
    set index 0
    foreach channel $::channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $index
        }
        incr index
    }
    return -1
}

proc serpentine {entries band} {
    set rows {}
    foreach entry $entries {
        dict lappend rows [expr {[lindex $entry 1] / $band}] $entry
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {$row % 2} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
    }
    return $order
}

proc chain_order {entries band} {
    set open {}
    set pocketed {}
    foreach entry $entries {
        set index [channel_of {*}[lrange $entry 0 1]]
        if {$index < 0} {
            lappend open $entry
        } else {
            dict lappend pocketed $index $entry
        }
    }
    set order [serpentine $open $band]
    dict for {index members} $pocketed {
        lassign [lindex $::channels $index] x0 y0 x1 y1 mouth
        set middle [expr {($y0 + $y1) / 2}]
        set out {}
        set back {}
        foreach entry $members {
            set distance [expr {abs([lindex $entry 0] - $mouth)}]
            if {[lindex $entry 1] < $middle} {
                lappend out [list $distance {*}$entry]
            } else {
                lappend back [list $distance {*}$entry]
            }
        }
        set loop [concat [lsort -integer -index 0 $out] [lsort -integer -decreasing -index 0 $back]]
        set loop [lmap entry $loop { lrange $entry 1 end }]
        set nearest -1
        set best inf
        for {set position 0} {$position < [llength $order]} {incr position} {
            lassign [lindex $order $position] x y
            set distance [expr {abs($x - $mouth) + abs($y - $middle)}]
            if {$distance < $best} {
                set best $distance
                set nearest $position
            }
        }
        set order [linsert $order [expr {$nearest + 1}] {*}$loop]
    }
    lmap entry $order { lindex $entry 2 }
}

proc cut {items count} {
    set parts {}
    set size [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        lappend parts [lrange $items [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
    }
    return $parts
}

set chains [cut [chain_order [dict get $flops clk] $band] 7]
lappend chains [chain_order [dict get $flops hclk] $band]

# A chain must not end on a synchronizer's first stage, whose input is asynchronous.
# Its first and last flops are also taken from the ungated clock, since they are port
# registers and the gated branches of the tree arrive later than the rest.
proc first_stage {inst} {
    string match *u_sync*stage1* [$inst getName]
}

proc gated {inst} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    expr {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"}
}

proc fit_end {inst} {
    expr {![first_stage $inst] && ![gated $inst]}
}

proc fit_start {inst} {
    expr {![gated $inst]}
}

for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set last [expr {[llength $chain] - 1}]
    for {set other $last} {$other >= 0 && ![fit_end [lindex $chain $other]]} {incr other -1} {}
    if {$other < 0} {
        error "scan_stitch.tcl: chain $index has no flop to end on"
    }
    set moved [lindex $chain $other]
    set chain [linsert [lreplace $chain $other $other] end $moved]
    for {set other 0} {$other < $last && ![fit_start [lindex $chain $other]]} {incr other} {}
    if {$other == $last} {
        error "scan_stitch.tcl: chain $index has no flop to start on"
    }
    set moved [lindex $chain $other]
    set chain [linsert [lreplace $chain $other $other] 0 $moved]
    lset chains $index $chain
}

# PORT NETS
# Input ports are followed forward and outputs back through the port buffers. The RTL
# ties scan_out low; that tie is cut off and the chain's last flop takes its place.
proc net_after_buffers {net} {
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![is_buffer $inst]} {
            break
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $net
}

proc output_sink {bterm} {
    set sink $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return [list $sink $net $driver]
        }
        set sink [input_of [$driver getInst]]
        set net [$sink getNet]
    }
}

proc bterm_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# A scan input that the RTL leaves unread has no port buffer, so it gets one at its pin.
proc scan_input_net {index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set port_net [bterm_net $bterm]
    set net [net_after_buffers $port_net]
    if {$net ne $port_net} {
        lappend ::port_buffers [[driver_of $net] getInst]
        return $net
    }
    set buffer [odb::dbInst_create $block $::scan_buffer scan_in_buffer_$index]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block scan_in_net_$index]
    [$buffer findITerm X] connect $net
    lappend ::port_buffers $buffer
    return $net
}

# STITCH
set report {}
set ::port_buffers {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set previous [scan_input_net $index]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [iterm_net [$inst findITerm Q]]
    }

    # The last flop drives its scan output through a buffer of its own, so the wire to
    # the pin does not load a functional path.
    set last [lindex $chain end]
    set buffer [odb::dbInst_create $block $::scan_buffer scan_out_buffer_$index]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block scan_out_net_$index]
    [$buffer findITerm X] connect $out_net
    lappend ::port_buffers $buffer

    lassign [output_sink [$block findBTerm "scan_out\[$index\]"]] sink tied tie
    $sink disconnect
    $sink connect $out_net
    if {$tie ne "" && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$tie getInst]
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
    set clock [expr {$index < 7 ? "clk" : "hclk"}]
    lappend report [format "chain %d %-4s %5d flops  first %s  last %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# The scan port buffers are kept from the repairs, which once removed one as a setup fix.
foreach buffer $::port_buffers {
    $buffer setDoNotTouch 1
}

# SCAN ENABLE TREE
# Every scan enable pin hangs on a tree of buffers with at most eight loads each,
# built from the leaves up by location, so scan_en meets the fan-out limit at once.
set ::scan_tree_count 0
proc clusters {items} {
    if {[llength $items] <= 8} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {8 * int(ceil([llength $sorted] / 16.0))}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]
}

proc buffer_level {items} {
    set block [ord::get_db_block]
    set inputs {}
    foreach group [clusters $items] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set name scan_en_tree_[incr ::scan_tree_count]
        set buffer [odb::dbInst_create $block $::scan_buffer $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_en_net_$::scan_tree_count]
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 2] connect $net
        }
        lappend inputs [list $x $y [$buffer findITerm A]]
    }
    return $inputs
}

# A channel between facing macros gets a tree of its own, whose root stands just
# outside the channel's open end.
set enable_net [net_after_buffers [bterm_net [$block findBTerm scan_en]]]
set loads {}
set pocketed {}
foreach chain $chains {
    foreach inst $chain {
        lassign [$inst getLocation] x y
        set index [channel_of $x $y]
        if {$index < 0} {
            lappend loads [list $x $y [$inst findITerm SCE]]
        } else {
            dict lappend pocketed $index [list $x $y [$inst findITerm SCE]]
        }
    }
}
dict for {index members} $pocketed {
    while {[llength $members] > 8} {
        set members [buffer_level $members]
    }
    lassign [lindex $::channels $index] x0 y0 x1 y1 mouth
    set outside [expr {$mouth == $x1 ? $mouth + [to_dbu 5.0] : $mouth - [to_dbu 5.0]}]
    lappend loads {*}[buffer_level [lmap member $members { lreplace $member 0 1 $outside [expr {($y0 + $y1) / 2}] }]]
}
while {[llength $loads] > 8} {
    set loads [buffer_level $loads]
}
foreach item $loads {
    [lindex $item 2] connect $enable_net
}
lappend report "scan_en: [llength [concat {*}$chains]] scan enable pins under $::scan_tree_count buffers"

# The new buffers join the supply nets.
global_connect

file mkdir $::env(ZAP_REPORTS)
set chain_file [open $::env(ZAP_REPORTS)/scan_chains.txt w]
foreach line $report {
    puts "scan_stitch: $line"
    puts $chain_file $line
}
close $chain_file
