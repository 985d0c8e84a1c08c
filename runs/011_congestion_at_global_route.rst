011 Congestion at global route
==============================

Global route (Metal2 to Metal5, adjustments 0.65, 0.5 and 0.15 from Metal4 up, set in
``flow/global_route.tcl``) failed on the first tree's database. The router found that
581 nets had to cross the edge of the area from (856.8, 151.2) to (1440.0, 194.4) um,
where it counted 211 tracks at these settings, and ended with a total overflow of
24,518 tracks, 6.0% of the die above 100% (its warning is kept with the tool notes,
section Log excerpts).

The congestion map put the worst of it in the INV channel, where INV0 and INV1 faced
each other across 30 um with about 310 signal pins and their read flops, at the bank
mouths and in the gap between BUF4 and INV0. Lower adjustments did not help (6% of the
die at 0.65/0.5/0.15, 0.5/0.4/0.15, 0.4/0.3/0.15 and a flat 0.3; 150 rounds stalled at
8,800 tracks). The changes, made together:

- INV0 turned to MX, so that its pins face the lane region. INV1 keeps its own channel,
  widened from 30.24 to 45.36 um. This departs from the facing pair of the plan, which
  could not carry its nets through the channel's ends.
- The INV pair centred at 0.50 W and the compressor pair at 0.775 W, which widens the
  gap between the bank stack and INV0 from 66 to 127 um and keeps 77 um between INV and
  CMP0. The south-west corner's 963 nets leave through that gap.
- Soft blockages over the interiors of the four bank channels and the INV channel,
  between the pin bands, so global placement leaves them to the wires.

.. list-table::
   :header-rows: 1

   * - Global route
     - overflow (adjusted)
     - die above 100%
     - tightest
     - wirelength
   * - first tree, plan's INV pair
     - 24,518
     - 6.0%
     - 201%
     - 6.95 mm...
   * - INV0 MX, channel 45 um, blockages
     - 19,711
     - 5.4%
     - 176%
     - 7.19 m
   * - and INV and CMP moved east
     - 12,609
     - 2.8%
     - 145%
     - 6.54 m


The router then reports every over-full gcell edge as still having free tracks, so
the step passes. The overflow is against the
adjusted capacity only; no gcell edge is over its physical capacity. Detailed routing of
that database converged to 0 violations in 3 min 42 s.

Hard placement blockages over the same interiors were tried and dropped: they pushed
the macros' tie cells out of the channels, 1,159 tie nets ran over 200 um and global
route overflowed 67,105 tracks (13% of the die). A partial blockage (40%) over the strip
east of the stack also failed (3.8% of the die above 100%).
