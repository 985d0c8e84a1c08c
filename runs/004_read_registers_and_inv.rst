004 Read registers held at their macros, and the INV pair lowered
=================================================================

After global placement and a trial repair (not a flow stage), the worst path
ran from COR0's ``A_DOUT`` through four repair buffers to its read register.
The wrapper's enable logic had been pulled 500 um away, to the lane logic that
reads the register::

    u_correction.u_cor0.u_macro/A_DOUT[11]   6.82
    max_cap18980/X (sg13g2_buf_2)            8.09
    u_correction.u_cor0.rdata[11]/D         10.05   slack -2.12

Each wrapper's flops and the gates that feed only them are now held in a band
three rows deep along the macro's pin edge (16 inclusive regions). The read
paths then left the list of the worst paths.

With INV0's top at 0.25 H, INV0 stood in front of the lowest bank channel's
mouth, and the trial repair still missed 8.70 ns by 0.95 ns on the gain times
Q product. The INV pair now sits 40 um above the south pins, and the lane
region's centre reaches down to INV0's keep-out.

.. list-table::
   :header-rows: 1

   * - Trial repair
     - WNS at 8.70 ns
     - WNS at 8.33 ns
     - Die above 100% routing
   * - INV top at 0.25 H
     - -0.95 ns
     - -1.32 ns
     - 3.1%
   * - INV low, centre down to INV0
     - +0.42 ns
     - +0.05 ns
     - 3.8%
   * - INV low, channel 60 um
     - -0.70 ns
     - -1.07 ns
     - 4.0%
   * - INV low, centred at 0.50 W
     - +0.55 ns
     - +0.18 ns
     - 4.3%

We kept the second row: the fourth gains 0.13 ns but adds congestion, which
is the larger risk.
