024 Clock spread and gate copies
================================

Sign-off reads 0.637 ns of clock skew at clk on the routed A0 database of records 021
and 023 (slow corner). No limit applies to it, but it is the largest weakness of the
tree, so we traced it and tried to reduce it before hand-off.

Spread on the routed database
-----------------------------

Arrivals at the clk registers' clock pins, with sign-off's slow-corner SPEF, SRAMs left
out:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Arrival (ns)
   * - ungated
     - 3,103
     - 2.230 to 2.654
   * - lane 0 gate
     - 838
     - 2.473 to 2.900
   * - lane 1 gate
     - 837
     - 2.404 to 2.807
   * - bank gates, INV, gain and twiddle gates
     - 73 to 280 each
     - 2.460 to 2.762, 0.015 to 0.17 ns within each

Within a branch the spread comes from the leaves. The lanes' leaf buffers take 0.13 to
0.33 ns, and their nets span 265 and 205 um (median half-perimeter) against 73 um in the
ungated tree, because each lane's registers lie in two groups about 800 um apart, one in
the lane region's column and one in its strip. The ungated tree also has a gradient: its
registers in the northern rows arrive at 2.27 ns on average, those in the centre at 2.6.

Trials
------

Each tree was built again on the placed database of the same run (``3_place``) with the
flow's settings and the variation below, followed by detailed placement, and timed with
placement parasitics at the slow corner, without timing repair. The trees came from a
scratch copy of ``flow/cts_gated.tcl``, which is not kept because the flow did not change.

.. list-table::
   :header-rows: 1

   * - Tree
     - Arrivals (ns)
     - Spread (ns)
     - 5% to 95% (ns)
   * - the flow's tree
     - 1.827 to 2.301
     - 0.473
     - 0.250
   * - sink clusters at most 60 um across
     - 1.908 to 2.490
     - 0.583
     - 0.368
   * - sink clusters at most 100 um across
     - 1.977 to 2.539
     - 0.562
     - 0.300
   * - non-default rule on every level
     - unchanged
     - 0.473
     - 0.250
   * - copies of a gate for each 300 of its registers, by location
     - 1.779 to 2.422
     - 0.643
     - 0.349
   * - copies of a gate for each 200 of its registers, by location
     - 1.601 to 2.191
     - 0.589
     - 0.255
   * - 200-register copies, main tree with a skew limit of 0.15 ns
     - 1.709 to 2.193
     - 0.485
     - 0.304
   * - 200-register copies, main tree without regard to data paths
     - 1.812 to 2.397
     - 0.585
     - 0.365

Smaller clusters made the lanes' own trees worse (the builder reported 0.44 ns inside
lane 0). Gate copies did what they were meant to do: each copy's branch came within 0.06
to 0.23 ns, against 0.31 for the whole lane, and the mean insertion fell by 0.23 ns. The
ungated branch then held the widest spread, 0.33 ns, and the two variations of the main
tree's build widened it to 0.49 and 0.50 ns. With a limit of 0.15 ns the builder reported its limit as met at
0.47 ns of spread, so that limit does not bound the spread over all registers. The
non-default rule changes only the routed wires, and one layout run is not enough to
judge it.

Outcome
-------

The tree stays as it is. No trial reduced the whole spread at placement, and each change
of the tree would have meant a new A0 database, a new B0 round and both sign-off runs
again for a figure that no limit holds. Port skew (0.225 ns against 0.5) and hold
(+0.062 ns at the fast corner) pass with the present tree. The skew stays listed in the
README as open, with this cause.

What was not tried: a hand-built trunk for the ungated tree, and gate copies together
with the non-default rule through routing and extraction.
