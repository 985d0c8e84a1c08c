source $::env(ZAP_FLOW)/common.tcl

# BASE DATABASE AND TIMING
set read_macros 1
source $::env(ZAP_FLOW)/corner_libraries.tcl
read_db $::env(BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ZAP_FLOW)/extraction.tcl
extract_at_corner $::env(CORNER) $::env(ECO_DIR)/base_$::env(CORNER).spef
set ::clock_tree_built 1
read_sdc $::env(ZAP_SDC)
set block [ord::get_db_block]
if {[info exists ::env(ECO_TRIAL_REPORT)]} {
    set trial_stage base
    source $::env(ZAP_FLOW)/eco_trial.tcl
}
set max_fanout 8

# Taps are found by function in the base netlist (flow/eco_taps.py).
set taps {}
set held {}
set file [open $::env(TAPS)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] role net polarity
    if {$role eq "held_wiring"} {
        dict set held $net 1
    } else {
        dict lappend taps $role [list $net $polarity]
    }
}
close $file

# A net that has wiring on Via4 or above keeps it, and the patch neither cuts nor joins
# such a net, because the router would lay the whole net anew once its layers end at
# Metal4. Where a tap has no other net, the spares rebuild it from its parts.
proc is_held {net} {
    dict exists $::held [$net getName]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set changes [open $::env(ECO_DIR)/changes.tsv w]
puts $changes "action\tinstance\tpin\tnet\tnote"
proc record {action inst pin net note} {
    puts $::changes "$action\t$inst\t$pin\t$net\t$note"
    puts [format "eco_sat: %-6s %-28s %-6s %-34s %s" $action $inst $pin $net $note]
}

proc refuse {message} {
    puts "eco_sat: refused, $message"
    close $::changes
    exit 1
}

# NETS AND PINS
# The database keeps a bus bit's brackets escaped, as the netlist names them.
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# New wires stay below Metal5, and every SRAM blocks Metal1 to Metal4, so a wire
# between two points on either side of a macro goes round its nearer end. The length
# counts that detour.
proc distance {a b} {
    lassign [route_length $a $b] length detour
    expr {$length + $detour}
}

proc route_length {a b} {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($ax - $bx) + abs($ay - $by)}]
    set detour 0
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {min($ay, $by) < $y0 && max($ay, $by) > $y1 && max($ax, $bx) > $x0 && min($ax, $bx) < $x1} {
            set around [expr {min(abs($ax - $x0) + abs($bx - $x0), abs($ax - $x1) + abs($bx - $x1)) - abs($ax - $bx)}]
            set detour [expr {max($detour, $around)}]
        }
        if {min($ax, $bx) < $x0 && max($ax, $bx) > $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1} {
            set around [expr {min(abs($ay - $y0) + abs($by - $y0), abs($ay - $y1) + abs($by - $y1)) - abs($ay - $by)}]
            set detour [expr {max($detour, $around)}]
        }
    }
    list $length $detour
}

# The branch to a net starts from its nearest pin.
proc net_reach {net point} {
    set reach ""
    foreach iterm [$net getITerms] {
        set length [distance [pin_xy $iterm] $point]
        if {$reach eq "" || $length < $reach} {
            set reach $length
        }
    }
    return $reach
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A pin joins a net only while the net's driver has room, since the SDC and sign-off
# hold every net to the fan-out limit.
proc join_pin {iterm net note} {
    if {[is_held $net]} {
        refuse "[$net getName] has wiring on a held layer, so [iterm_name $iterm] can't join it"
    }
    if {[llength [loads_of $net]] >= $::max_fanout} {
        refuse "[$net getName] already drives $::max_fanout pins, so [iterm_name $iterm] can't join it"
    }
    [$iterm getInst] setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        record leave [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old getName] "pin taken off"
    }
    # B0's round keeps its clock nets dont_touch, which holds against the repairs, not
    # against this change.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    record join [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $note
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco_sat_$name]
    record create "" "" [$net getName] "new net"
    return $net
}

# Moves a load from its net to a new net, and returns the new net.
proc cut_pin {iterm name} {
    set old [$iterm getNet]
    if {[is_held $old]} {
        refuse "[$old getName] has wiring on a held layer and can't be cut"
    }
    $iterm disconnect
    record cut [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old getName] "load taken off"
    set net [new_net $name]
    $iterm connect $net
    record join [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] "load on the new net"
    return $net
}

# SPARE CLUSTERS
# Each cluster holds one cell of every spare type. A function takes its cells from the
# nearest cluster that still has all of them.
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_(\w+)_0$} [$inst getName] -> prefix type]} {
        dict set clusters $prefix $type $inst
        if {$type eq "sdfrbpq_1"} {
            dict set clusters $prefix centre [pin_xy [$inst findITerm Q]]
        }
    }
}
set used {}

# Spares whose pins the router found shut in by held wiring, from an earlier try.
set unreachable {}
if {[info exists ::env(ECO_UNREACHABLE)] && [file exists $::env(ECO_UNREACHABLE)]} {
    set file [open $::env(ECO_UNREACHABLE)]
    set unreachable [split [string trim [read $file]]]
    close $file
}

# A cluster on the far side of a macro from its logic is taken only when no cluster
# on the near side has the cells, and one in a channel between two macros only when
# no other has. Every wire north of the register file passes the channel between
# BUF4's end and INV0, which is full, and nets that the change moved there took
# detours of over a millimetre (runs record 040).
proc in_channel {point} {
    lassign $point x y
    set west 0
    set east 0
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1} {
            if {$x1 <= $x && $x - $x1 < [to_dbu 150]} {
                set west 1
            }
            if {$x0 >= $x && $x0 - $x < [to_dbu 150]} {
                set east 1
            }
        }
    }
    expr {$west && $east}
}

proc take_cells {types point function} {
    set best ""
    set crossing [expr {[string match "repeater*" $function] ? 1 : 0}]
    dict for {prefix cells} $::clusters {
        set free 1
        foreach type $types {
            if {![dict exists $cells $type] || [dict exists $::used $prefix $type]
                || [lsearch -exact $::unreachable [[dict get $cells $type] getName]] >= 0} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        lassign [route_length [dict get $cells centre] $point] length detour
        set penalty [expr {($detour > 0 || [in_channel [dict get $cells centre]]) && !$crossing ? [to_dbu 100000] : 0}]
        set reach [expr {$length + $detour + $penalty}]
        if {$best eq "" || $reach < $best_reach} {
            set best $prefix
            set best_reach $reach
        }
    }
    set best_reach [expr {$best_reach % [to_dbu 100000]}]
    if {$best eq ""} {
        refuse "no cluster has $types free for $function"
    }
    set cells {}
    foreach type $types {
        dict set ::used $best $type $function
        dict set cells $type [dict get $::clusters $best $type]
        [dict get $::clusters $best $type] setDoNotTouch 0
    }
    record use $best "" "" [format "%s, %s, %.0f um from its logic" $function [join $types " "] \
        [expr {$best_reach / double([dbu])}]]
    dict set cells prefix $best
    return $cells
}

proc pin_of {cells type pin} {
    [dict get $cells $type] findITerm $pin
}

# TAPS
proc tap_room {role polarity} {
    foreach entry [dict get $::taps $role] {
        lassign $entry name sense
        set net [find_net $name]
        if {$sense == $polarity && $net ne "NULL" && [llength [loads_of $net]] < $::max_fanout && [driver_of $net] ne ""
            && ![is_held $net]} {
            return 1
        }
    }
    return 0
}

# A tap takes the net of its role and polarity with room for one more load and the
# most setup slack, then the one whose nearest pin is closest.
proc tap {role polarity point} {
    set best ""
    foreach entry [dict get $::taps $role] {
        lassign $entry name sense
        if {$sense != $polarity} {
            continue
        }
        set net [find_net $name]
        if {$net eq "NULL" || [llength [loads_of $net]] >= $::max_fanout || [is_held $net]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        # Past 1.5 ns a tap's slack no longer counts, and the nearest net wins.
        set slack [expr {min(1.5, [get_property [sta::find_pin [iterm_name $driver]] slack_max])}]
        set reach [net_reach $net $point]
        if {$best eq "" || $slack > $best_slack + 0.05 || (abs($slack - $best_slack) <= 0.05 && $reach < $best_reach)} {
            set best $net
            set best_slack $slack
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        refuse "every net of $role with polarity $polarity already drives $::max_fanout pins"
    }
    puts [format "eco_sat: tap %-15s %s, slack %.3f ns, %.0f um" $role [$best getName] $best_slack \
        [expr {$best_reach / double([dbu])}]]
    return $best
}

proc register_point {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        refuse "no register output $name"
    }
    pin_xy [driver_of $net]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc flop_of_net {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        refuse "no register output $name"
    }
    [driver_of $net] getInst
}

# CLOCK, RESET AND SCAN OF A NEW FLOP
# ECO_BAD_INPUT=gated_leaf or full_driver hands the first flop the nearest gated leaf
# or the nearest reset net that already drives eight pins, to see the script refuse.
set bad_input [expr {[info exists ::env(ECO_BAD_INPUT)] ? $::env(ECO_BAD_INPUT) : ""}]

# A clock leaf must lie below no clock gate, because a gate closes while the lanes are
# idle and the flop would then miss events (design review, finding 13).
proc clock_path_gated {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match *lgcp* [$master getName]]} {
            return 1
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return 0
        }
        set net $input
    }
}

proc clock_leaves {} {
    set leaves {}
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_*_clk [$net getName]]} {
            continue
        }
        lappend leaves $net
    }
    return $leaves
}

proc join_clock {flop name} {
    set clock [$flop findITerm CLK]
    set point [pin_xy $clock]
    if {$::bad_input eq "gated_leaf"} {
        set best ""
        foreach net [$::block getNets] {
            if {[string match clknet_leaf_* [$net getName]] && [clock_path_gated $net]} {
                set reach [net_reach $net $point]
                if {$best eq "" || $reach < $best_reach} {
                    set best $net
                    set best_reach $reach
                }
            }
        }
    } else {
        set best ""
        foreach net $::clock_leaves {
            if {[llength [loads_of $net]] >= $::max_fanout || [is_held $net] || [clock_path_gated $net]} {
                continue
            }
            set reach [net_reach $net $point]
            if {$best eq "" || $reach < $best_reach} {
                set best $net
                set best_reach $reach
            }
        }
    }
    if {[clock_path_gated $best]} {
        refuse "clock leaf [$best getName] lies below a clock gate"
    }
    join_pin $clock $best "clock leaf of $name"
}

proc join_reset {flop name} {
    set reset [$flop findITerm RESET_B]
    set point [pin_xy $reset]
    if {$::bad_input eq "full_driver"} {
        set best ""
        foreach net $::reset_nets {
            if {[llength [loads_of $net]] >= $::max_fanout} {
                set reach [net_reach $net $point]
                if {$best eq "" || $reach < $best_reach} {
                    set best $net
                    set best_reach $reach
                }
            }
        }
    } else {
        set best ""
        foreach net $::reset_nets {
            if {[llength [loads_of $net]] >= $::max_fanout || [is_held $net]} {
                continue
            }
            set reach [net_reach $net $point]
            if {$best eq "" || $reach < $best_reach} {
                set best $net
                set best_reach $reach
            }
        }
    }
    join_pin $reset $best "synchronized reset of clk, $name"
}

proc join_scan_enable {flop name} {
    set enable [$flop findITerm SCE]
    set point [pin_xy $enable]
    set best ""
    foreach net $::scan_enable_nets {
        if {[llength [loads_of $net]] >= $::max_fanout || [is_held $net]} {
            continue
        }
        set reach [net_reach $net $point]
        if {$best eq "" || $reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    join_pin $enable $best "scan enable, $name"
}

# The new flop goes into a chain of clk flops on ungated leaves, ahead of the nearest
# such flop whose scan input comes from another flop of the chain.
proc join_chain {flop name} {
    set point [pin_xy [$flop findITerm CLK]]
    set best ""
    foreach inst $::chain_flops {
        set scan_in [$inst findITerm SCD]
        set net [$scan_in getNet]
        set reach [distance [pin_xy $scan_in] $point]
        if {$best eq "" || $reach < $best_reach} {
            set best $scan_in
            set best_reach $reach
        }
    }
    set next [$best getInst]
    set net [$best getNet]
    if {[is_held $net]} {
        refuse "[$net getName] has wiring on a held layer and can't be cut"
    }
    $best disconnect
    record cut [$next getName] SCD [$net getName] "chain opened for $name"
    join_pin [$flop findITerm SCD] $net "scan input of $name"
    set output [[$flop findITerm Q] getNet]
    join_pin $best $output "chain continues from $name"
    lappend ::chain_used $next
    set index [lsearch -exact $::chain_flops $next]
    set ::chain_flops [lreplace $::chain_flops $index $index]
}

set clock_leaves [clock_leaves]

# Buffers and inverters of a distribution tree, with the output net of each.
proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return [[$inst findITerm X] getNet]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [[$inst findITerm Y] getNet]
    }
    return ""
}

proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || [tree_cell [$driver getInst]] eq ""} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Every net of the tree below root that drives one or more pins of the given name.
proc tree_nets {root pin_name} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set pins 0
        foreach iterm [loads_of $net] {
            if {[catch {[$iterm getMTerm] getName} pin]} {
                continue
            }
            if {$pin eq $pin_name} {
                incr pins
            }
            set output [tree_cell [$iterm getInst]]
            if {$output ne "" && $output ne "NULL"} {
                lappend pending $output
            }
        }
        if {$pins} {
            lappend nets $net
        }
    }
    return $nets
}

# The reset tree of clk, from the root that the clk flops' resets share.
set reset_roots {}
foreach name {u_correction.read_2 u_regs.irq_level u_regs.state[0]} {
    set net [tree_root [[[flop_of_net $name] findITerm RESET_B] getNet]]
    dict set reset_roots [$net getName] $net
}
if {[dict size $reset_roots] != 1} {
    refuse "the clk flops' resets have [dict size $reset_roots] roots: [dict keys $reset_roots]"
}
set reset_nets [tree_nets [lindex [dict values $reset_roots] 0] RESET_B]

# The scan enable tree, below the scan_en port.
set scan_enable_nets [tree_nets [[$block findBTerm scan_en] getNet] SCE]

# Chain flops: scan flops of clk on ungated leaves whose scan input is driven by a scan
# flop's output, so that the inserted flop has a flop on either side. Synchronizer
# stages and spares stay out.
set chain_flops {}
set chain_used {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match *sync* [$inst getName]] || [string match *reset* [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [lsearch -exact $clock_leaves $clock] < 0 || [clock_path_gated $clock]} {
        continue
    }
    set scan_in [[$inst findITerm SCD] getNet]
    if {$scan_in eq "NULL" || [is_held $scan_in]} {
        continue
    }
    set driver [driver_of $scan_in]
    if {$driver eq "" || ![string match sg13g2_sdfrbpq* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lappend chain_flops $inst
}
puts "eco_sat: [llength $clock_leaves] clk leaves, [llength $reset_nets] reset nets, [llength $scan_enable_nets] scan enable nets, [llength $chain_flops] chain links"

proc place_flop {flop name} {
    join_clock $flop $name
    join_reset $flop $name
    join_scan_enable $flop $name
    join_chain $flop $name
}

# EVENT BY THE STORE
# The clamp is (clamp_positive OR clamp_negative), each tapped behind a spare buffer or
# inverter on its branch with the most slack, since both sit on B0's critical
# saturating add (design review, finding 14).
set store_point [centroid [list [register_point u_correction.read_2] [register_point u_correction.read_act_2] \
    [pin_xy [driver_of [find_net [lindex [dict get $taps clamp_positive] 0 0]]]]]]
set event0 [take_cells {sdfrbpq_1 o21ai_1 nor2_1} $store_point "clamp event of actuator 0"]
set event1 [take_cells {sdfrbpq_1 mux2_1} $store_point "clamp event of actuator 1"]

# The branch of either polarity with room for a load and the most slack, where the
# isolating cell, a buffer or an inverter, comes from the cluster nearest the branch.
proc isolated_tap {role point} {
    set best ""
    foreach entry [dict get $::taps $role] {
        lassign $entry name polarity
        set net [find_net $name]
        if {$net eq "NULL" || [llength [loads_of $net]] >= $::max_fanout || [is_held $net] || [driver_of $net] eq ""} {
            continue
        }
        set slack [get_property [sta::find_pin [iterm_name [driver_of $net]]] slack_max]
        set reach [net_reach $net $point]
        if {$best eq "" || $slack > $best_slack + 0.05 || (abs($slack - $best_slack) <= 0.05 && $reach < $best_reach)} {
            set best $net
            set best_slack $slack
            set best_reach $reach
            set best_polarity $polarity
        }
    }
    if {$best eq ""} {
        refuse "every net of $role already drives $::max_fanout pins"
    }
    set near ""
    foreach iterm [$best getITerms] {
        if {$near eq "" || [distance [pin_xy $iterm] $point] < [distance $near $point]} {
            set near [pin_xy $iterm]
        }
    }
    puts [format "eco_sat: tap %-15s %s%s, slack %.3f ns, %.0f um" $role [expr {$best_polarity ? "" : "~"}] \
        [$best getName] $best_slack [expr {$best_reach / double([dbu])}]]
    set type [expr {$best_polarity ? "buf_2" : "inv_1"}]
    set output [expr {$best_polarity ? "X" : "Y"}]
    set cells [take_cells [list $type] $near "isolation of $role"]
    set isolation [dict get $cells $type]
    join_pin [$isolation findITerm A] $best "$role, isolated by [$isolation getName]"
    set isolated [new_net ${role}]
    [$isolation findITerm $output] connect $isolated
    record join [$isolation getName] $output [$isolated getName] "$role at the event logic"
    return $isolated
}

set positive [isolated_tap clamp_positive $store_point]
set negative [isolated_tap clamp_negative $store_point]
set store_read [tap store_read 1 $store_point]
set store_actuator [tap store_actuator 1 $store_point]

# not_event = NOT (read_2 AND clamp); event 0 = NOR (not_event, actuator), event 1 = actuator
# when not_event is low.
set not_event [new_net not_event]
join_pin [pin_of $event0 o21ai_1 A1] $positive "clamp, positive"
join_pin [pin_of $event0 o21ai_1 A2] $negative "clamp, negative"
join_pin [pin_of $event0 o21ai_1 B1] $store_read "sum stage strobe"
[pin_of $event0 o21ai_1 Y] connect $not_event
record join [[dict get $event0 o21ai_1] getName] Y [$not_event getName] "sum stage clamped, low"

set event_d0 [new_net event_d0]
join_pin [pin_of $event0 nor2_1 A] $not_event "sum stage clamped, low"
join_pin [pin_of $event0 nor2_1 B] $store_actuator "actuator of the sum stage"
[pin_of $event0 nor2_1 Y] connect $event_d0
join_pin [pin_of $event0 sdfrbpq_1 D] $event_d0 "event of actuator 0"

set event_d1 [new_net event_d1]
join_pin [pin_of $event1 mux2_1 S] $not_event "sum stage clamped, low"
join_pin [pin_of $event1 mux2_1 A0] $store_actuator "actuator of the sum stage"
[pin_of $event1 mux2_1 X] connect $event_d1
join_pin [pin_of $event1 sdfrbpq_1 D] $event_d1 "event of actuator 1"
record keep [[dict get $event1 mux2_1] getName] A1 [[[pin_of $event1 mux2_1 A1] getNet] getName] "stays tied low"

set events {}
foreach cells [list $event0 $event1] actuator {0 1} {
    set flop [dict get $cells sdfrbpq_1]
    set net [new_net event_$actuator]
    [$flop findITerm Q] connect $net
    record join [$flop getName] Q [$net getName] "event register of actuator $actuator"
    place_flop $flop "event $actuator"
    lappend events $net
}

# REGISTER FILE
# status_a <= event_a OR (status_a AND NOT (clear write AND wdata[6 + a]))
# enable_a <= enable write ? wdata[6 + a] : enable_a
set decode_point [pin_xy [driver_of [find_net [lindex [dict get $taps status_clear] 0 0]]]]
set enable_point [pin_xy [driver_of [find_net [lindex [dict get $taps enable_write] 0 0]]]]
set status_nets {}
set enable_nets {}
set clear_low ""
foreach actuator {0 1} {
    set bit [expr {6 + $actuator}]
    set types {sdfrbpq_1 o21ai_1 mux2_1}
    if {$clear_low eq "" && ![tap_room status_clear 0]} {
        lappend types nand2_1
    }
    set cells [take_cells $types $decode_point "SAT$actuator"]
    if {$clear_low eq ""} {
        if {[dict exists $cells nand2_1]} {
            set clear_low [new_net status_clear_low]
            join_pin [pin_of $cells nand2_1 A] [tap block_write 1 $decode_point] "write to the register block"
            join_pin [pin_of $cells nand2_1 B] [tap status_select 1 $decode_point] "IRQ_STATUS address"
            [pin_of $cells nand2_1 Y] connect $clear_low
            record join [[dict get $cells nand2_1] getName] Y [$clear_low getName] "status clear write, low"
        } else {
            set clear_low [tap status_clear 0 $decode_point]
        }
    }
    set flop [dict get $cells sdfrbpq_1]
    set status [new_net status_$actuator]
    [$flop findITerm Q] connect $status
    record join [$flop getName] Q [$status getName] "IRQ_STATUS SAT$actuator"
    lappend status_nets $status

    set hold_low [new_net status_hold_low_$actuator]
    join_pin [pin_of $cells o21ai_1 A1] $clear_low "status clear write, low"
    join_pin [pin_of $cells o21ai_1 A2] [tap write_data_$bit 0 $decode_point] "write data bit $bit, low"
    join_pin [pin_of $cells o21ai_1 B1] $status "SAT$actuator held"
    [pin_of $cells o21ai_1 Y] connect $hold_low
    record join [[dict get $cells o21ai_1] getName] Y [$hold_low getName] "SAT$actuator kept, low"

    # While SATa is kept, the flop's own output is high, so it serves as the constant.
    set next [new_net status_d_$actuator]
    join_pin [pin_of $cells mux2_1 S] $hold_low "SAT$actuator kept, low"
    join_pin [pin_of $cells mux2_1 A0] $status "SAT$actuator kept"
    join_pin [pin_of $cells mux2_1 A1] [lindex $events $actuator] "event of actuator $actuator"
    [pin_of $cells mux2_1 X] connect $next
    join_pin [$flop findITerm D] $next "SAT$actuator next"
    place_flop $flop "SAT$actuator"
}

foreach actuator {0 1} {
    set bit [expr {6 + $actuator}]
    set cells [take_cells {sdfrbpq_1 mux2_1} $enable_point "IRQ_ENABLE bit $bit"]
    set flop [dict get $cells sdfrbpq_1]
    set enable [new_net enable_$actuator]
    [$flop findITerm Q] connect $enable
    record join [$flop getName] Q [$enable getName] "IRQ_ENABLE bit $bit"
    lappend enable_nets $enable
    set next [new_net enable_d_$actuator]
    if {![tap_room enable_write 1]} {
        set select [tap enable_write 0 $enable_point]
        join_pin [pin_of $cells mux2_1 S] $select "enable write, low"
        join_pin [pin_of $cells mux2_1 A0] [tap write_data_$bit 1 $enable_point] "write data bit $bit"
        join_pin [pin_of $cells mux2_1 A1] $enable "IRQ_ENABLE bit $bit held"
    } else {
        set select [tap enable_write 1 $enable_point]
        join_pin [pin_of $cells mux2_1 S] $select "enable write"
        join_pin [pin_of $cells mux2_1 A0] $enable "IRQ_ENABLE bit $bit held"
        join_pin [pin_of $cells mux2_1 A1] [tap write_data_$bit 1 $enable_point] "write data bit $bit"
    }
    [pin_of $cells mux2_1 X] connect $next
    join_pin [$flop findITerm D] $next "IRQ_ENABLE bit $bit next"
    place_flop $flop "IRQ_ENABLE bit $bit"
}

# REPEATERS
# An event crosses the die from the store to the register file, about 1.4 mm. The
# channel between BUF4's end and INV0 is full (runs record 040), so each event goes
# round INV0's east end and through the gap between INV0 and INV1, by spare buffers
# from the clusters nearest the north-east corner of INV0 and the middle of that gap.
proc macro_box {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        refuse "no macro $name"
    }
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

lassign [macro_box u_sequencer.u_inv0.u_macro] inv0_x0 inv0_y0 inv0_x1 inv0_y1
lassign [macro_box u_sequencer.u_inv1.u_macro] inv1_x0 inv1_y0 inv1_x1 inv1_y1
set waypoints [list [list $inv0_x1 [expr {$inv0_y1 + [to_dbu 20]}]] \
    [list [expr {($inv0_x0 + $inv0_x1) / 2}] [expr {($inv1_y1 + $inv0_y0) / 2}]]]

# The event flop drives a BUF4 of its own cluster first, since its Q pin may load
# 300 fF and the first leg is about 1.5 mm long (runs record 040).

proc route_via {net name} {
    set far [lindex [loads_of $net] end]
    foreach iterm [loads_of $net] {
        if {[distance [pin_xy [driver_of $net]] [pin_xy $iterm]] > [distance [pin_xy [driver_of $net]] [pin_xy $far]]} {
            set far $iterm
        }
    }
    set source $net
    set start [pin_xy [driver_of $net]]
    foreach point [concat [list $start] $::waypoints] step {1 2 3} {
        set cells [take_cells {buf_4} $point "repeater $step of $name"]
        set next [cut_pin $far ${name}_leg$step]
        $next setDoNotTouch 0
        join_pin [pin_of $cells buf_4 A] $source "$name, leg [expr {$step - 1}]"
        [pin_of $cells buf_4 X] connect $next
        record join [[dict get $cells buf_4] getName] X [$next getName] "$name, leg $step"
        set source $next
    }
}

foreach net $events actuator {0 1} {
    route_via $net event_$actuator
}

# CUT AND OR
# A flop's D net is cut and the new term ORed in: NAND (NOT old, NOT term), where the
# AOI gives NOT term.
proc or_into {flop_name name a1 a2 b1 b2} {
    set flop [flop_of_net $flop_name]
    set data [$flop findITerm D]
    set old [$data getNet]
    set cells [take_cells {a22oi_1 inv_1 nand2_1} [pin_xy $data] $name]
    set term_low [new_net ${name}_term_low]
    join_pin [pin_of $cells a22oi_1 A1] $a1 $name
    join_pin [pin_of $cells a22oi_1 A2] $a2 $name
    join_pin [pin_of $cells a22oi_1 B1] $b1 $name
    join_pin [pin_of $cells a22oi_1 B2] $b2 $name
    [pin_of $cells a22oi_1 Y] connect $term_low
    record join [[dict get $cells a22oi_1] getName] Y [$term_low getName] "$name new term, low"
    set next [cut_pin $data ${name}_d]
    join_pin [pin_of $cells inv_1 A] $old "$name old term"
    set old_low [new_net ${name}_old_low]
    [pin_of $cells inv_1 Y] connect $old_low
    record join [[dict get $cells inv_1] getName] Y [$old_low getName] "$name old term, low"
    join_pin [pin_of $cells nand2_1 A] $old_low "$name old term, low"
    join_pin [pin_of $cells nand2_1 B] $term_low "$name new term, low"
    [pin_of $cells nand2_1 Y] connect $next
    record join [[dict get $cells nand2_1] getName] Y [$next getName] "$name next"
}

set read_point [pin_xy [[flop_of_net u_regs.acc_rdata\[6\]] findITerm D]]
foreach actuator {0 1} {
    set bit [expr {6 + $actuator}]
    or_into "u_regs.acc_rdata\[$bit\]" read_data_$bit [tap read_status 1 $read_point] [lindex $status_nets $actuator] \
        [tap read_enable 1 $read_point] [lindex $enable_nets $actuator]
}
or_into u_regs.irq_level irq_level [lindex $status_nets 0] [lindex $enable_nets 0] \
    [lindex $status_nets 1] [lindex $enable_nets 1]

source $::env(ZAP_FLOW)/eco_reset.tcl

# SPARES
# The used cells lose their tie, and nothing else of the base layers changes.
foreach prefix [dict keys $used] {
    foreach type [dict keys [dict get $used $prefix]] {
        set inst [dict get $clusters $prefix $type]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_tie_* [$net getName]]} {
                if {$type eq "mux2_1" && [[$iterm getMTerm] getName] eq "A1" && [dict exists $used $prefix sdfrbpq_1]
                    && [string match "clamp event*" [dict get $used $prefix sdfrbpq_1]]} {
                    continue
                }
                refuse "[iterm_name $iterm] of a used spare is still tied"
            }
        }
    }
}
close $changes

if {[info exists ::env(ECO_TRIAL_REPORT)]} {
    set trial_stage patched
    source $::env(ZAP_FLOW)/eco_trial.tcl
}

# OUTPUT
write_db $::env(ECO_DIR)/eco.odb
write_def $::env(ECO_DIR)/eco.def
write_verilog $::env(ECO_DIR)/eco.v
puts "eco_sat: [dict size $used] clusters used"
