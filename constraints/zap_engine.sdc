# MODE
# Sign-off names the mode (func or shift) in ZAP_MODE or SIGNOFF_MODE. Without either the
# file serves the flow, which leaves test_mode and scan_en free so that shift paths get
# hold repair in the same run.
set sdc_mode flow
foreach name {SIGNOFF_MODE ZAP_MODE} {
    if {[info exists ::env($name)]} {
        set sdc_mode $::env($name)
    }
}
if {$sdc_mode ni {func shift flow}} {
    error "zap_engine.sdc: unknown mode $sdc_mode"
}

# CLOCKS
# The main clock's period comes from CLK_PERIOD (or SIGNOFF_CLK_PERIOD), so that one file
# serves A0 at 8.70 ns and B0 at 8.33 ns.
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
    set hclk_period 40.0
} else {
    set clk_period 8.70
    set hclk_period 10.0
}
foreach name {SIGNOFF_CLK_PERIOD CLK_PERIOD} {
    if {[info exists ::env($name)]} {
        set clk_period $::env($name)
    }
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DESIGN RULES
set_max_fanout 8 [current_design]

# TEST CONTROLS
if {$sdc_mode eq "func"} {
    # Functional mode holds the scan enable and the reset bypass inactive.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode holds every chain in shift with the reset synchronizers bypassed.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

set pes_inputs [get_ports {pes0_valid pes0_wedge* pes0_data* pes1_valid pes1_wedge* pes1_data*}]
set pes_outputs [get_ports {pes0_ready pes1_ready}]
set cor_inputs [get_ports {cor_req_valid cor_req_act cor_req_wedge*}]
set cor_outputs [get_ports {cor_req_ready cor_rsp_valid cor_rsp_data*}]
set fmt_inputs [get_ports fmt_ready]
set fmt_outputs [get_ports {fmt_valid fmt_data* fmt_first fmt_last}]
set ahb_inputs [get_ports {hsel htrans* hwrite hsize* haddr* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_inputs [get_ports {scan_in[7]}]
set hclk_scan_outputs [get_ports {scan_out[7]}]
set test_inputs [get_ports {test_mode scan_en}]
foreach name {pes_inputs pes_outputs cor_inputs cor_outputs fmt_inputs fmt_outputs ahb_inputs ahb_outputs test_inputs} {
    if {![llength [set $name]]} {
        error "zap_engine.sdc: no port for $name"
    }
}

if {$sdc_mode eq "shift"} {
    # SHIFT PORTS
    set_input_delay {*}$clk_outside -max 10.0 [concat $pes_inputs $cor_inputs $fmt_inputs $clk_scan_inputs]
    set_input_delay {*}$clk_outside -min 0.0 [concat $pes_inputs $cor_inputs $fmt_inputs $clk_scan_inputs]
    set_output_delay {*}$clk_outside -max 10.0 [concat $pes_outputs $cor_outputs $fmt_outputs $clk_scan_outputs]
    set_output_delay {*}$clk_outside -min 0.0 [concat $pes_outputs $cor_outputs $fmt_outputs $clk_scan_outputs]

    set_input_delay {*}$hclk_outside -max 10.0 [concat $ahb_inputs $hclk_scan_inputs]
    set_input_delay {*}$hclk_outside -min 0.0 [concat $ahb_inputs $hclk_scan_inputs]
    set_output_delay {*}$hclk_outside -max 10.0 [concat $ahb_outputs $hclk_scan_outputs]
    set_output_delay {*}$hclk_outside -min 0.0 [concat $ahb_outputs $hclk_scan_outputs]

    set_input_delay {*}$clk_outside -max 10.0 $test_inputs
    set_input_delay {*}$clk_outside -min 0.0 $test_inputs
} else {
    # PES INTAKE
    set_input_delay {*}$clk_outside -max 3.2 $pes_inputs
    set_input_delay {*}$clk_outside -min 0.0 $pes_inputs
    set_output_delay {*}$clk_outside -max 3.2 $pes_outputs
    set_output_delay {*}$clk_outside -min 0.0 $pes_outputs

    # CORRECTION LOOKUP
    set_input_delay {*}$clk_outside -max 3.1 $cor_inputs
    set_input_delay {*}$clk_outside -min 0.0 $cor_inputs
    set_output_delay {*}$clk_outside -max 3.3 $cor_outputs
    set_output_delay {*}$clk_outside -min 0.0 $cor_outputs

    # FORMATTER STREAM
    set_input_delay {*}$clk_outside -max 4.0 $fmt_inputs
    set_input_delay {*}$clk_outside -min 0.0 $fmt_inputs
    set_output_delay {*}$clk_outside -max 4.2 $fmt_outputs
    set_output_delay {*}$clk_outside -min 0.0 $fmt_outputs

    # AHB-LITE
    set_input_delay {*}$hclk_outside -max 4.5 $ahb_inputs
    set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
    set_output_delay {*}$hclk_outside -max 4.5 $ahb_outputs
    set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

    # SCAN
    # Chains 0 to 6 shift on clk and chain 7 on hclk. Outside shift mode their ports
    # carry no data and take the specification's 30% of their clock's period.
    set scan_share 0.3
    set_input_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $clk_scan_inputs
    set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
    set_output_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $clk_scan_outputs
    set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
    set_input_delay {*}$hclk_outside -max [expr {$scan_share * $hclk_period}] $hclk_scan_inputs
    set_input_delay {*}$hclk_outside -min 0.0 $hclk_scan_inputs
    set_output_delay {*}$hclk_outside -max [expr {$scan_share * $hclk_period}] $hclk_scan_outputs
    set_output_delay {*}$hclk_outside -min 0.0 $hclk_scan_outputs

    if {$sdc_mode eq "func"} {
        set_input_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $test_inputs
        set_input_delay {*}$clk_outside -min 0.0 $test_inputs
    } else {
        set_input_delay -clock clk 0.0 $test_inputs
    }
}

# RESETS
# rst_n and hresetn assert asynchronously and reach only the reset synchronizers and
# their test bypass, so no clock launches them. Their paths are bounded instead, and
# hold is left out because no clock edge starts them.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

if {$sdc_mode eq "flow"} {
    # TEST CONTROLS IN THE FLOW
    # The flow leaves test_mode and scan_en free. Both are static in every mode that
    # sign-off times, so their paths from the edge of clk are bounded like the resets
    # rather than timed against the edges of both clocks.
    set_max_delay -ignore_clock_latency 8.0 -from $test_inputs
    set_false_path -hold -from $test_inputs
}

# CLOCK DOMAIN CROSSINGS
# Every crossing enters the first stage of a two-flop synchronizer. Its path is bounded
# by one period of the destination clock, at most 8.0 ns, and has no hold check
# because the two clocks keep no phase.
set into_clk [expr {min($clk_period, 8.0)}]
set into_hclk [expr {min($hclk_period, 8.0)}]
set sync_inputs [get_pins {*u_sync*stage1*/D}]
if {![llength $sync_inputs]} {
    error "zap_engine.sdc: no synchronizer first stage matches *u_sync*stage1*"
}
set_max_delay -ignore_clock_latency $into_clk -from [get_clocks hclk] -to $sync_inputs
set_max_delay -ignore_clock_latency $into_hclk -from [get_clocks clk] -to $sync_inputs
set_false_path -hold -to $sync_inputs

# AHB BRIDGE
proc holding_registers {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match *u_bridge*_hold* [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

foreach clock {clk hclk} {
    if {![llength [holding_registers $clock]]} {
        error "zap_engine.sdc: the bridge has no holding register on $clock"
    }
}

# The bridge's holding registers (address, direction and write data on the hclk side,
# read data on the clk side) change only when a transfer starts or an access ends, and
# stay stable while the synchronized request or acknowledge is in flight. Their paths
# into the other clock are bounded like a synchronizer's and have no hold check.
set_max_delay -ignore_clock_latency $into_clk -from [holding_registers hclk] -to [get_clocks clk]
set_false_path -hold -from [holding_registers hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $into_hclk -from [holding_registers clk] -to [get_clocks hclk]
set_false_path -hold -from [holding_registers clk] -to [get_clocks hclk]
