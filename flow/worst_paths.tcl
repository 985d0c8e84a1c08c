# DESIGN AS SIGN-OFF READ IT
# The libraries are the ones the run's own timing session read, since the run keeps
# corrected copies of two SRAM models under its own folder.
set run $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set session_file $run/timing/func/$corner/sta.tcl
set session [open $session_file]
set session_text [read $session]
close $session
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $session_text -> libraries] || ![llength $libraries]} {
    error "worst_paths: no library list in $session_file"
}
foreach library $libraries {
    read_liberty $library
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef

# CONSTRAINTS
# The SDC sets its port budgets from the clock arrivals while it is read, so the
# parasitics go in first and the tree is marked as built. Read the other way round, the
# budgets move and the slacks no longer match sign-off's.
set ::clock_tree_built 1
read_sdc $::env(ZAP_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# WORST PATHS
# Five per path group, with input pins shown so that each line is one arc.
set side $::env(PATH_DELAY)
set report $::env(REPORT)
report_worst_slack -$side -digits 6 > $report
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pin} -digits 6 >> $report
