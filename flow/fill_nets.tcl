source $::env(ZAP_FLOW)/common.tcl

# NETS THAT FILL MUST KEEP AWAY FROM
# Setup at the slow corner on the flow's own extraction of the routed database, in one
# mode a session. A net is listed when the worst setup slack through its driver is under
# FILL_NET_SLACK, and every clock net is listed. Each listed net's routed segments go to
# FILL_NETS as layer and box in microns, with the boxes of their cell pins on Metal1.
set platform $::env(PLATFORM_DIR)
set read_macros 1
source $::env(ZAP_FLOW)/corner_libraries.tcl
read_db $::env(ODB_FILE)
source $platform/setRC.tcl
source $::env(ZAP_FLOW)/extraction.tcl
extract_at_corner slow $::env(FILL_NETS).spef
set ::clock_tree_built 1
read_sdc $::env(ZAP_SDC)

set limit $::env(FILL_NET_SLACK)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set listed [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set listed [$net getName] [list clock 0.0]
    }
}
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $limit} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set name [get_full_name $net]
    if {![dict exists $listed $name]} {
        dict set listed $name [list slack $slack]
    }
}
foreach port [get_ports * -filter "direction==input"] {
    set slack [get_property $port slack_max]
    if {$slack ne "" && $slack < $limit && ![dict exists $listed [get_full_name $port]]} {
        dict set listed [get_full_name $port] [list slack $slack]
    }
}

# SEGMENTS
set shapes [open $::env(FILL_NETS) w]
set names [open [file rootname $::env(FILL_NETS)].list w]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set count 0
dict for {name entry} $listed {
    lassign $entry kind slack
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "fill_nets: no net $name in the database"
    }
    puts $names [format "%s\t%s\t%.3f" $name $kind $slack]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set box [$iterm getBBox]
        puts $shapes [format "%s Metal1 %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $scale}] \
            [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
        incr count
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        puts $shapes [format "%s %s %.3f %.3f %.3f %.3f" $kind [[$shape getTechLayer] getName] \
            [expr {[$shape xMin] / $scale}] [expr {[$shape yMin] / $scale}] \
            [expr {[$shape xMax] / $scale}] [expr {[$shape yMax] / $scale}]]
        incr count
    }
}
close $shapes
close $names
set clocks [llength [lsearch -all -index 0 [dict values $listed] clock]]
puts [format "fill_nets: %d nets under %.2f ns and %d clock nets, %d segments, worst setup %.3f ns" \
    [expr {[dict size $listed] - $clocks}] $limit $clocks $count [sta::worst_slack -max]]
