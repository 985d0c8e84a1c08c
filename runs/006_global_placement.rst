006 Global placement of the full design
=======================================

``make place`` from a clean build folder, 8 threads, func mode, slow corner,
placement parasitics, ideal clocks (``build/flow/reports/place_*.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 8.70 ns
     - 8.33 ns
   * - WNS, clk
     - +0.240 ns
     - -0.130 ns
   * - TNS, clk
     - 0
     - -0.456 ns
   * - WNS, hclk (10 ns)
     - +3.116 ns
     - +3.116 ns
   * - after a trial repair (not a flow stage)
     - +0.388 ns
     - +0.018 ns

The worst path at 8.33 ns is the correction store's saturating add into its
write register. Lane region density is 56.1%, and utilization of the L core
56.0% (53.4% at the floorplan, plus ties, the scan enable tree and placement
buffers). Global placement varies by a few tenths of a nanosecond with any
change of its input (-0.55 to +0.42 ns at 8.33 ns on one floorplan), while the
trial repair stayed between +0.02 and +0.07 ns.

Scan: 8 chains, seven of 840 or 841 ``clk`` flops and one of 91 ``hclk``
flops, none ending on a synchronizer's first stage. ``scan_en`` drives 5,973
scan enables through 866 buffers of at most eight loads. The stage checks
pass: legal placement, no unconstrained endpoint (the same check failed with
5,981 when the flow's SDC gave ``scan_en`` no input delay), no supply pin off
its net. The floorplan check passes, and fails on a copy with COR0 rotated
(2 failed) and on one with a buffer inside COR1's keep-out (1 failed). The
placed netlist is equivalent to the RTL with ``scan_en`` held at 0, and a copy
with one NAND2 made a NOR2 is caught. The early sign-off run passes
constrained, sdc and exceptions in func and shift.
