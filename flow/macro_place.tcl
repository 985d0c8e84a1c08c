source $::env(ZAP_FLOW)/common.tcl

# PLACEMENT
set block [ord::get_db_block]
dict for {name entry} [macro_plan] {
    lassign $entry master_name pattern x y orient
    set inst [find_macro $master_name $pattern]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %-5s %-32s %-3s at (%.2f, %.2f)" $name [$inst getName] $orient $x $y]
}

# KEEP-OUTS
# The correction tables keep cells 20 um away on every side.
lassign [die_size] width height
foreach name {COR0 COR1} {
    lassign [dict get [macro_plan] $name] master_name pattern x y
    lassign [macro_size $master_name] macro_width macro_height
    set x0 [expr {max(0.0, $x - [keep_out])}]
    set y0 [expr {max(0.0, $y - [keep_out])}]
    set x1 [expr {min($width, $x + $macro_width + [keep_out])}]
    set y1 [expr {min($height, $y + $macro_height + [keep_out])}]
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}
