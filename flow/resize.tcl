source $::env(ZAP_FLOW)/common.tcl
clear_channels
