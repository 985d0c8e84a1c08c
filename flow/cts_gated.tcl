# GATED BRANCHES FIRST
# The tree builder balances the branches behind clock gates only coarsely against the
# rest: built in one pass, the lane gates' branches arrived up to 0.7 ns after the
# compressor's registers. Their trees are built first, so that the main tree is then
# built around gates whose insertion delay it can see (runs record 016).
set gated_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "cts_gated: [llength $gated_nets] gated clock nets"
clock_tree_synthesis {*}$::env(CTS_ARGS) {*}$::env(CTS_GATED_TOOL_ARGS) -clk_nets $gated_nets
