source $::env(ZAP_FLOW)/common.tcl

# DESIGN AT ONE CORNER
# Setup is judged at the slow corner and hold at the fast one, each in a session of its
# own, as sign-off does.
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view macro_view
read_liberty $platform/lib/$cell_view.lib
foreach macro {512x32 64x64 256x48 256x16} {
    read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macro_view.lib
}
read_db $::env(ODB_FILE)
if {[info exists ::env(FILL_SHAPES)] && $::env(FILL_SHAPES) ne ""} {
    source $::env(ZAP_FLOW)/fill_shapes.tcl
}
source $platform/setRC.tcl
source $::env(ZAP_FLOW)/extraction.tcl

# The constraints come after the parasitics, because port budgets count from the
# tree's mean arrival, which they compute when read.
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        source $::env(ZAP_FLOW)/global_route.tcl
        read_guides $::env(GUIDE_FILE)
        estimate_parasitics -global_routing
    }
    extraction {
        extract_at_corner $corner $::env(REPORT).spef
    }
}
set ::clock_tree_built 1
read_sdc $::env(ZAP_SDC)

# SLACK
set check [expr {$corner eq "slow" ? "max" : "min"}]
set name [expr {$corner eq "slow" ? "setup" : "hold"}]
proc group_slack {group check} {
    set paths [find_timing_paths -path_group $group -path_delay $check -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set lines {}
lappend lines [format "%s at %s, clk %.2f ns, %s parasitics" $name $corner $::env(CLK_PERIOD) $::env(PARASITICS)]
lappend lines [format "  worst slack %.3f ns (clk %s, hclk %s), total %.3f ns, %d ends missing" \
    [sta::worst_slack -$check] [group_slack clk $check] [group_slack hclk $check] \
    [sta::total_negative_slack -$check] [sta::endpoint_violation_count $check]]

# CLOCK ARRIVALS
# Late arrival at every flop's clock pin, and at each SRAM against the flops that take
# its read data.
if {$check eq "max"} {
    foreach clock {clk hclk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        set least [tcl::mathfunc::min {*}$arrivals]
        set most [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend lines [format "  %-4s %4d flops, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
            $clock [llength $arrivals] $least $most $mean [expr {$most - $least}]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro_clock [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
        set wrapper "[regsub {\.u_macro$} [$inst getName] {}]."
        set arrivals {}
        foreach pin [all_registers -clock clk -clock_pins] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[string first $wrapper $cell] == 0 && $cell ne [$inst getName]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
        lappend lines [format "  %-40s clock %.3f ns, its %3d flops %.3f ns on average" [$inst getName] $macro_clock [llength $arrivals] $mean]
    }
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
report_checks -path_delay $check -group_path_count 5 -format end
report_checks -path_delay $check -fields {slew cap fanout}

# ENDPOINT SLACK
# Every endpoint's worst slack, which flow/correlation.py holds against sign-off's.
set ends [open [file rootname $::env(REPORT)].ends w]
foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
    puts $ends [format "%s\t%.6f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $ends
