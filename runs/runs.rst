Runs
====

One row for each run that decided something. Slacks are setup at the slow
corner on the main clock; the stage says which parasitics.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS 8.70 ns
     - TNS 8.70 ns
     - WNS 8.33 ns
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 001 lane count, LANES = 1
     - synthesis
     -
     -
     - -1.53 (before repair)
     -
     -
     -
     - 1,416,727
   * - 002 first synthesis, LANES = 2
     - floorplan
     -
     -
     - -1.35 before repair, +0.003 layout estimate
     -
     -
     -
     - 1,618,480
   * - 004 INV at 0.25 H, trial repair
     - global placement
     - -0.95
     -
     - -1.32
     -
     - 3.1% of the die
     -
     -
   * - 005 scan output unbuffered
     - global placement
     - -0.181
     -
     - -0.551
     -
     -
     -
     -
   * - 006 global placement
     - global placement
     - +0.240
     - 0
     - -0.130
     - not judged
     -
     -
     - 1,705,444 with scan flops
   * - 007 trial global route
     - global route estimate
     -
     -
     -
     -
     - 3.9% of the die, 15,624 gcell edges
     -
     -
   * - 008 bench, coverage, mutants
     - RTL
     -
     -
     -
     -
     -
     -
     -
