# LENGTH BOUNDS AND ORDER OF THE CHANGE'S NETS
# The router's own length bound, from the third column of the scratch design's net
# list (microns, 0 for none). Nets of the base that are laid anew go first and give
# way last, so that the change's new nets, which have slack to spare, take the
# detours rather than them.
set file [open $::env(ECO_DIR)/nets.tsv]
set bounded 0
set first {}
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name kind limit
    if {$limit > 0} {
        if {[[ord::get_db_block] findNet $name] eq "NULL"} {
            error "eco_route_limits: no net $name"
        }
        set_net_routing -max_length $limit [get_nets $name]
        incr bounded
    }
    if {$kind in {full moved} && ![string match eco_sat_* $name] && ![string match spare_*_tie_* $name]} {
        lappend first $name
    }
}
close $file
set ::eco_route_extra [list -first_nets $first]
puts "eco_route_limits: $bounded nets bounded in length, [llength $first] nets of the base first"
