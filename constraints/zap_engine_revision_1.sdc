# A1 AND B1
source [file join [file dirname [info script]] zap_engine.sdc]

# HRESETN ON HCLK
# The AHB slave and the bridge's hclk side take hresetn without a synchronizer, and
# AHB-Lite releases it on an edge of hclk, so its release is timed as an AHB-Lite input
# of hclk, with recovery and removal at every register that it resets. The bound on the
# reset ports still holds rst_n, and hresetn in shift, where no transfer runs.
if {$sdc_mode ne "shift"} {
    unset_path_exceptions -from [get_ports hresetn]
    set_input_delay {*}$hclk_outside -max 4.5 [get_ports hresetn]
    set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]
}
