# PORT SLACK THROUGH THE HAND-OFF VIEWS
# Run once on the routed database with sign-off's own SPEF of the corner (SIDE flat) and
# once on the Liberty model inside a wrapper (SIDE model), at one corner each, under the
# same port constraints. flow/check_views.py compares the two tables.
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set read_macros [expr {$::env(SIDE) eq "flat"}]
source [file dirname [info script]]/corner_libraries.tcl

if {$::env(SIDE) eq "flat"} {
    read_db $::env(ODB_FILE)
    read_spef $::env(SIGNOFF_OUT)/parasitics/[string map {sg13g2_stdcell_ ""} $cell_view].spef
} else {
    read_liberty $views_dir/zap_engine_$cell_view.lib
    read_verilog $views_dir/check/wrapper.v
    link_design zap_top
}

# CLOCKS
# Both sides propagate the clocks. On the model side that applies the model's clock
# tree arcs, which carry the block's insertion delay.
create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
# Every data port gets a delay of zero on its own clock, so the slack is the block's
# own share of the path. The resets and test controls are left out.
set skipped {clk hclk rst_n hresetn test_mode scan_en}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_drive 0 [all_inputs]
set_load 0.015 [all_outputs]
set hclk_ports [get_ports {hsel htrans* hwrite hsize* haddr* hwdata* hready hreadyout hresp hrdata* irq scan_in[7] scan_out[7]}]
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $skipped} {
        continue
    }
    set clock [expr {[lsearch $hclk_ports $port] >= 0 ? "hclk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay -clock $clock 0.0 $port
    } else {
        set_output_delay -clock $clock 0.0 $port
    }
}

# SLACK TABLE
set out [open $views_dir/check/${corner}_$::env(SIDE).tsv w]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $skipped} {
        continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set row [list $name]
    foreach check {max min} {
        set paths [find_timing_paths $side $port -path_delay $check -group_path_count 1]
        if {[llength $paths]} {
            lappend row [format %.4f [get_property [lindex $paths 0] slack]]
        } else {
            lappend row none
        }
    }
    puts $out [join $row \t]
}
close $out
puts "check_views: $corner $::env(SIDE) written"
