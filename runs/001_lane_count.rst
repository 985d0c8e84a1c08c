001 Cell count with one and two lanes
=====================================

Synthesis of the full RTL, all 16 macros, at 8.33 ns and the slow corner, once
with each value of ``LANES``. The one-lane netlist came from the same script
with the parameter set at elaboration.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area with macros (um2)
   * - 1
     - 32,209
     - 4,915
     - 1,416,727
   * - 2
     - 48,883
     - 5,973
     - 1,618,480

One lane comes nearest the plan's 33,000 cells, but its update takes 2,998
cycles (the transform core's unit test) and both actuators would land in
about 9,200 cycles, over the 2,048 and 7,486 cycle targets. We keep two lanes.
The two-lane design is 48% above the plan's estimate of 33,000 cells and well
under the limits' planned size of 66,000: each lane carries four 32 x 16
multipliers with registered products and about 840 flops, which the plan's
estimate did not include.
