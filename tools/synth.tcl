# INPUTS
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set top zap_engine
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
file mkdir $out_dir

set_thread_count 8

# LIBRARIES
# The standard cells come first because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x32 64x64 256x48 256x16} {
    read_liberty $sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

# Without the technology LEF the estimate falls back on the library's wire load model,
# which more than doubles the logic of a block this size.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {512x32 64x64 256x48 256x16} {
    read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}

# CELLS
# Scan flops come in only by the swap after the floorplan, so every flop has a scan twin
# of the same drive. The inferred gates and the signal holder stay out as in the platform.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# REGISTERS
# Constant, equal and complementary registers stay, so that the register-level proof
# against the RTL pairs every flop, and no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n hresetn}

# DESIGN
read_rtl -top $top -include rtl $rtl_files
read_sdc -read_dir /opt/signoff constraints/zap_engine.sdc

# Clock gates are instantiated behind zap_clock_gate. One that is always enabled would
# otherwise be swept, and the clock tree would then differ from the RTL.
set clock_gates [get_cells -quiet -filter {ref_name == sg13g2_slgcp_1} *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth.tcl: [llength $clock_gates] instantiated clock gates kept"

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.txt

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
report_results
