010 Clock tree
==============

The tree is built by the flow's CTS step with clusters of at most eight sinks, then the
SDC is read again with the tree standing and timing is repaired in ``flow/cts.tcl``
(SKIP_CTS_REPAIR_TIMING=1, setup and hold at the slow and fast corners, hold margin
0.1 ns). The first tree, with a skew limit of 0.15 ns and a root buffer distance of
160 um, came out 31 to 40 levels deep, with latencies of 2.659 to 4.115 ns, a skew of
1.455 ns and a largest slew at a register of 313.9 ps (the builder's report is kept
with the tool notes, section Log excerpts).

Trial trees on the same placement (placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - Tree
     - clk buffers
     - depth
     - skew
   * - limit 0.15 ns, buffer distance 160 um
     - 2,106
     - 31 to 40
     - 1.455 ns
   * - limit 0.3 ns
     - 1,380
     - 8 to 10
     - 1.249 ns
   * - limit 0.3 ns, gated branches first
     - 
     - 10 to 15
     - 0.996 ns
   * - gates moved to the middle of their registers
     - 
     - 8 to 9
     - 1.190 ns
   * - limit 0 (no skew on purpose)
     - 992
     - 8 to 10
     - 0.741 ns
   * - limit 0, buffer distance 160 um
     - 1,991
     - 29 to 38
     - 1.908 ns
   * - limit 0, no macro insertion delay
     - 1,159
     - 
     - 2.628 ns


The late tail is the two lane clock gates, each with about 840 registers spread over
1.1 by 0.9 mm, whose branches the builder only balances coarsely. The flow now asks for
no skew on purpose and gives no buffer distance (tools/tools.mk). With that tree each
SRAM's clock pin arrives within its read flops' range, for example ::

    u_banks.u_buf0.u_macro clk 1.950 flops 1.891..2.024

so the SRAM clock pins hang on the tree at the latency of the registers that take
their data, and no separate macro tree is built. A leaf slew aim of 150 ps
(``-max_slew 0.15``) was tried once and left 703 clock pins over 150 ps at the typical
corner, against 43 with the builder's own aim. The tree's skew still moves between
0.5 and 1.0 ns from one placement to the next, and grows after routing (section 17).
