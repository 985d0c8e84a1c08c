014 Routed database and a partial sign-off
==========================================

``make -f flow/flow.mk final layout-picture`` builds from synthesis to GDS in about 14
minutes on 8 threads, 9 min 23 s of it in detailed routing (0 markers, 0 antenna
violations). Nominal extraction, our own report:

.. list-table::
   :header-rows: 1

   * - Routed
     - 8.70 ns
     - 8.33 ns
   * - setup WNS (slow)
     - +0.152 ns
     - -0.218 ns (7 ends, TNS -0.768 ns)
   * - hold WNS (fast)
     - -0.121 ns (6 ends)
     - -0.121 ns
   * - clk insertion
     - 1.872 to 3.021 ns, skew 1.149 ns
     - 
   * - hclk insertion
     - 0.453 to 0.455 ns, skew 0.003 ns
     - 


Design area 1,828,210 um2 (47% of the core), 1,135 clk tree buffers, 1,432 hold cells
behind the tree. The full sign-off run was not started: the database was ready after
the last start allowed for it. A run of placement, macros, grid, antenna, routing,
crossings, slack, electrical and clocks passed crossings, grid, antenna, routing and
macros, and failed placement (26 cells off their regions), slack (setup -0.121 ns, hold
-0.256 ns), electrical (55 slews, 52 loads) and clocks (port skew 0.735 ns, 25 clock
pins over 150 ps). The rows are in signoff/pending. Unchecked: drc, lvs, power, ir,
gatesim, equiv, rtl, structure and the other groups of a whole run.

A whole sign-off run was made afterwards on this database (record 015).
