# HAND-OFF CONSTRAINTS READ BACK
# The netlist view and one mode's SDC view, timed at the slow corner on sign-off's own
# SPEF, must give sign-off's worst setup slack of that mode. The table line is compared
# by flow/check_views.py.
set corner slow
set read_macros 1
source [file dirname [info script]]/corner_libraries.tcl
set views_dir $::env(VIEWS_DIR)
set mode $::env(ZAP_MODE)

read_verilog $views_dir/zap_engine.v
link_design zap_engine
read_spef $::env(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
read_sdc $views_dir/zap_engine_$mode.sdc

set out [open $views_dir/check/sdc_$mode.tsv w]
puts $out [format "%s\t%d\t%.6f\t%.6f" $mode [llength [all_clocks]] \
    [get_property [get_clocks clk] period] [sta::worst_slack -max]]
close $out
puts "check_views: $mode constraints timed"
