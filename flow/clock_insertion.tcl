# FILES OF ONE CORNER
set run $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set sta_script $run/timing/func/$corner/sta.tcl
set spef $run/parasitics/$corner.spef
foreach path [list $sta_script $run/layout/final.odb $spef] {
    if {![file exists $path]} {
        error "clock_insertion: $path is missing"
    }
}

# LIBRARIES OF THE RUN
set file [open $sta_script]
set text [read $file]
close $file
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries] || ![llength $libraries]} {
    error "clock_insertion: no library list in $sta_script"
}
foreach library $libraries {
    read_liberty $library
}
read_db $run/layout/final.odb

# PARASITICS AND CONSTRAINTS
# The SPEF is read before the SDC, because the SDC takes its port delays from the clock
# arrivals at the time it is read.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ZAP_SDC)

# ARRIVALS
# Each pin's arrival is midway between the early and late arrival of its rising edge,
# as the SDC's port budgets count it, so the derates of 0.95 and 1.05 cancel.
sta::worst_slack_cmd max
set out [open $::env(TABLE) w]
foreach clock {clk hclk} {
    set arrivals [dict create flops {} macros {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL"} {
            error "clock_insertion: no $clock arrival at [get_full_name $pin]"
        }
        set sink [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "flops"}]
        dict lappend arrivals $sink [expr {([$late arrival] + [$early arrival]) / 2e-9}]
    }
    dict set arrivals all [concat [dict get $arrivals flops] [dict get $arrivals macros]]
    if {![llength [dict get $arrivals flops]]} {
        error "clock_insertion: no flop on $clock"
    }

    dict for {sink times} $arrivals {
        if {![llength $times]} {
            continue
        }
        set least [tcl::mathfunc::min {*}$times]
        set largest [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $corner $clock $sink [llength $times] \
            $least $mean $largest [expr {$largest - $least}]]
    }
}
close $out
puts "clock_insertion: $corner written"
