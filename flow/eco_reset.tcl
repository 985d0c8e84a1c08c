# HCLK DOMAIN RESET
# The AHB slave and the bridge's hclk side take hresetn as it comes. Their reset tree
# hangs on the synchronizer's test bypass, so the bypass's functional input moves from
# the synchronizer to hresetn, next to its test input.
proc role_nets {role} {
    set nets {}
    foreach entry [dict get $::taps $role] {
        lassign $entry name sense
        set net [find_net $name]
        if {$net ne "NULL" && $sense == 1} {
            lappend nets $net
        }
    }
    return $nets
}

set bypass {}
foreach net [role_nets hclk_reset_bypass] {
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
        lappend bypass [$driver getInst]
    }
}
if {[llength $bypass] != 1} {
    refuse "[llength $bypass] multiplexers drive the hclk reset tree, where one was expected"
}
set bypass [lindex $bypass 0]
set reset_net [[$bypass findITerm A1] getNet]
if {[lsearch -exact [role_nets hclk_reset] $reset_net] < 0} {
    refuse "[$bypass getName] A1 is on [$reset_net getName], which does not carry hresetn"
}
set synchronized [[$bypass findITerm A0] getNet]
if {[is_held $synchronized]} {
    refuse "[$synchronized getName] has wiring on a held layer and can't be cut"
}
join_pin [$bypass findITerm A0] $reset_net "hresetn, in place of the synchronizer"

# The tree below the bypass now carries hresetn too.
foreach net [role_nets hclk_reset_bypass] {
    dict lappend taps hclk_reset [list [$net getName] 1]
}

# TRANSFERS SEEN DURING HRESETN
# hsel goes through NAND (hsel, hresetn) and an inverter ahead of the slave's decode,
# so that a transfer seen during the reset starts nothing and loads no holding register.
set select_nets [role_nets bus_select]
set select_leaves {}
foreach net $select_nets {
    set inner 0
    foreach load [loads_of $net] {
        foreach pin [[$load getInst] getITerms] {
            if {[$pin isOutputSignal] && [lsearch -exact $select_nets [$pin getNet]] >= 0} {
                set inner 1
            }
        }
    }
    if {!$inner} {
        lappend select_leaves $net
    }
}
if {[llength $select_leaves] != 1} {
    refuse "hsel reaches the decode on [llength $select_leaves] nets, where one was expected"
}
set select [lindex $select_leaves 0]
if {[is_held $select]} {
    refuse "[$select getName] has wiring on a held layer and can't be cut"
}
set select_loads [loads_of $select]
set point [pin_xy [driver_of $select]]
puts "eco_sat: gate hsel at [$select getName], [llength $select_loads] loads"
set cells [take_cells {nand2_1 inv_1} $point "hsel out of reset"]
set reset [tap hclk_reset 1 $point]

set select_low [new_net bus_select_low]
join_pin [pin_of $cells nand2_1 A] $select "hsel"
join_pin [pin_of $cells nand2_1 B] $reset "hresetn"
[pin_of $cells nand2_1 Y] connect $select_low
record join [[dict get $cells nand2_1] getName] Y [$select_low getName] "hsel out of reset, low"

set select_gated [new_net bus_select]
join_pin [pin_of $cells inv_1 A] $select_low "hsel out of reset, low"
[pin_of $cells inv_1 Y] connect $select_gated
record join [[dict get $cells inv_1] getName] Y [$select_gated getName] "hsel out of reset"

foreach load $select_loads {
    [$load getInst] setDoNotTouch 0
    $load disconnect
    record cut [[$load getInst] getName] [[$load getMTerm] getName] [$select getName] "hsel"
    $load connect $select_gated
    record join [[$load getInst] getName] [[$load getMTerm] getName] [$select_gated getName] "hsel out of reset"
}
