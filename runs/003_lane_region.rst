003 Lane region sized from the synthesis
========================================

With the plan's boxes (centre, column, strip to 0.85 W) the lane region has
0.75 mm2. Its own cells (``u_sequencer`` and ``u_banks`` without the SRAM
wrappers, and the gates that feed only them) take 0.55 mm2, which is 74% before
the clock tree and repair, over the 65% that the plan allows. The strip now
runs on to the east edge and down to the compressor's keep-out, the column up
to the top of the bank stack, and the centre from INV0's keep-out up to
ACC1's. The region is inclusive, since the lookup and store logic sits under
the correction band too.

.. list-table::
   :header-rows: 1

   * - Lane region
     - Area
     - Cells
     - Density
   * - plan's boxes
     - 0.75 mm2
     - 0.55 mm2
     - 74% (estimate)
   * - resized
     - 1.01 mm2
     - 0.57 mm2
     - 56.1% at global placement

This covers design review finding 10. Finding 11 (the strip between the stack
and ACC) is judged at global routing, which has not been run.
