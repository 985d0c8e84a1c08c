# FILL AS GROUNDED METAL
# The fill of the GDS goes into this session's database as special wires of VSS, so
# that extraction sees it as grounded metal. Floating fill couples less, so timing on
# this database bounds the fill's effect from above.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ground [$block findNet VSS]
set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set wires [dict create]
set count 0
set file [open $::env(FILL_SHAPES)]
while {[gets $file line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    if {![dict exists $wires $layer_name]} {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "fill_shapes: no layer $layer_name"
        }
        dict set wires $layer_name [list [odb::dbSWire_create $ground ROUTED] $layer]
    }
    lassign [dict get $wires $layer_name] wire layer
    odb::dbSBox_create $wire $layer [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
        [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}] NONE
    incr count
}
close $file
if {$count == 0} {
    error "fill_shapes: no shapes in $::env(FILL_SHAPES)"
}
puts "fill_shapes: $count fill rectangles on [join [dict keys $wires] {, }] as VSS"
