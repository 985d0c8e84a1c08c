# TRIAL TIMING OF THE PATCH
# Setup at the slow corner before routing: the base's extracted wires, and estimates
# for every net that the patch made or changed. Sourced once on the base, with
# trial_stage base, and once after the patch.
proc pin_slack {name} {
    get_property [sta::find_pin $name] slack_max
}

proc worst_of {names} {
    set worst ""
    set where ""
    foreach name $names {
        set slack [pin_slack $name]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where $name
        }
    }
    list $worst $where
}

set entry_sum {}
foreach inst [$block getInsts] {
    if {[string match {u_correction.entry_sum*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        lappend entry_sum "[$inst getName]/D"
    }
}
if {$trial_stage eq "base"} {
    set base_entry_sum [worst_of $entry_sum]
    set base_worst [sta::worst_slack -max]
    return
}
set event_flops [list "[[dict get $event0 sdfrbpq_1] getName]/D" "[[dict get $event1 sdfrbpq_1] getName]/D"]
set trial [open $::env(ECO_TRIAL_REPORT) w]
puts $trial [format "Trial of the patch, setup at the slow corner, clk %.2f ns" $::env(CLK_PERIOD)]
lassign [worst_of $event_flops] slack where
puts $trial [format "  event registers          %7.3f ns  %s" $slack $where]
lassign $base_entry_sum slack where
puts $trial [format "  entry_sum ends, base     %7.3f ns  %s" $slack $where]
lassign [worst_of $entry_sum] slack where
puts $trial [format "  entry_sum ends (%3d)     %7.3f ns  %s" [llength $entry_sum] $slack $where]
foreach net [list $positive $negative] {
    set driver [driver_of $net]
    puts $trial [format "  %-24s %7.3f ns  %s" [$net getName] [pin_slack [iterm_name $driver]] [iterm_name $driver]]
}
puts $trial [format "  every end, base          %7.3f ns" $base_worst]
puts $trial [format "  every end                %7.3f ns" [sta::worst_slack -max]]
close $trial
set file [open $::env(ECO_TRIAL_REPORT)]
puts [read $file]
close $file
