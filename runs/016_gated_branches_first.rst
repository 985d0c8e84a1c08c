016 Gated branches first
========================

The first whole sign-off run failed clock port skew (0.735 ns against 0.5 ns) on lane 1's
twiddle registers, and the routed tree spread its clk registers over 1.15 ns. We traced
the spread on the placed database of that run (placement parasitics, slow corner, no
repair after the tree). With the flow's tree the earliest 5% of the registers are the
compressor's, near the clock pin, and the latest 5% are the lanes'::

    early: u_compress.beat_fifo 45 u_sequencer.u_inv0 23 u_compress.fmt_data 22 ...
    late:  u_sequencer.g_lane 274 u_correction.u_cor0 17 u_sequencer.request_zero 4

Each lane's clock gate drives about 838 registers spread over 1.25 by 0.6 mm of the lane
region. The builder hangs the gate on the root and builds the gated branch six levels
deep, so its registers arrive at 1.9 to 2.8 ns while ungated branches ten levels deep
reach the compressor at 1.8 ns.

Trial trees on the same placement, each built in about 3 s. Arrivals are the clk
registers' clock pins, SRAMs left out. Setup is before any repair and before the port
budgets are read against the tree, so it only compares the trees.

.. list-table::
   :header-rows: 1

   * - Tree
     - Arrivals (ns)
     - 5% to 95% (ns)
     - Setup (ns)
   * - one pass, no skew on purpose (the flow's tree)
     - 1.764 to 2.778
     - 1.915 to 2.482
     - -0.448
   * - one pass, then the builder's own tree repair (limits 0.15 and 0.3 ns)
     - unchanged
     - unchanged
     - -0.448
   * - one pass, gate copies allowed
     - unchanged
     - unchanged
     - -0.448
   * - one pass, clusters at most 40 um across
     - 1.843 to 2.711
     - 1.892 to 2.447
     -
   * - gated branches first
     - 1.893 to 2.608
     - 1.970 to 2.360
     - -0.325
   * - gated branches first, gates moved to the middle of their registers
     - 1.663 to 2.657
     - 1.790 to 2.464
     - -0.285
   * - gated branches first, clusters of four
     - 1.770 to 2.525
     - 1.873 to 2.330
     - -0.317
   * - gated branches first, without regard to data paths
     - 2.098 to 2.735
     - 2.150 to 2.553
     - -0.218

Inside each lane's own branch the builder still leaves 0.4 to 0.65 ns between its
registers, whatever its cluster size, cluster span, leaf slew or buffer distance. That
spread is what remains of the skew, and it is listed as a weakness.

The flow now builds the gated branches first, without regard to data paths
(``flow/cts_gated.tcl``, PRE_CTS_TCL), and then the main tree around them. The scan
chains also start and end on registers of the ungated clock (``flow/scan_stitch.tcl``),
since their first and last flops are port registers and the gated branches are the late
ones. The routed result is in runs record 017.
