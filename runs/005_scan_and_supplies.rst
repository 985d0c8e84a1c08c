005 Scan outputs, scan links and unpowered scan buffers
=======================================================

At global placement the worst path at 8.33 ns started at a lane product
register whose output drove 0.32 pF (1.57 ns): it was the last flop of chain 2
and drove the wire to ``scan_out[2]`` on the south edge. Each chain's last flop
now drives its scan output through a buffer of its own beside it.

.. list-table::
   :header-rows: 1

   * - Global placement
     - WNS at 8.70 ns
     - WNS at 8.33 ns
   * - before
     - -0.181 ns
     - -0.551 ns
   * - after
     - +0.415 ns
     - +0.045 ns

A static IR estimate found 863 cells drawing no current (PSM-9092): the scan
enable tree and the scan output buffers were on no supply net, and the grid
check had passed. ``global_connect`` now runs after they are made, and the
stage fails on any supply pin on no net (seen to fail with 1,726 such pins
before the fix). That estimate (typical corner, activity 0.2, 95 mW, fed at
every TopMetal1 pin) gave 1.57% on VDD and 1.66% on VSS; it is not the
workload's power and not a routed grid, so it is no sign-off figure.

The band order of the chains turned from one bank channel into the next
across two banks, which put scan links over the stack where no vertical route
can pass. The flops of a channel between facing macros are now taken as a loop
from its open end and back. Overflow of a trial global route went from 16,297
to 15,624 gcell edges.
