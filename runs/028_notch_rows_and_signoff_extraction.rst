028 Rows inside the L, and the flow timed at sign-off's corners
===============================================================

Three changes to the A0 flow, each judged on its own run before the whole
sign-off of record 030.

Rows along the notch
--------------------

The footprint check ``flow/check_notch.py`` allowed shapes of the cells' own
layers up to 0.25 um into the notch. With its tolerance at zero on every
drawn layer it failed on the GDS of record 025::

    GDS pSD 14/0: 132 shapes in the notch, 12.554 um2, up to 0.240 um past its edges
    GDS NWell 31/0: 44 shapes in the notch, 42.480 um2, up to 0.240 um past its edges
    FAIL check_notch: 2 faults

The rows along the notch's west edge now end one site (0.48 um) short of it.
The routing blockage stays at each layer's minimum spacing from the edges
(run B of record 021), so this run changed the rows alone. It routed with no
violation and the check passed with no fault. The boundary layer (189/4) is
the die, the bounding box, and is the only layer the check leaves out.

Timing of the flow against sign-off
-----------------------------------

Sign-off read setup 0.22 to 0.30 ns worse than the router's extraction in
record 021. We took the A0 database of record 025 and timed it with the
router's timer on several sets of parasitics, against sign-off's own endpoint
slacks (100 worst setup endpoints at the slow corner, 100 worst hold endpoints
at the fast one, residual = flow minus sign-off):

.. list-table::
   :header-rows: 1

   * - Parasitics in the router's timer
     - Setup residual min, max, mean (ns)
     - Hold residual min, max, mean (ns)
   * - router's extraction as the flow had it
     - -0.013, +0.781, +0.186
     - -0.017, +0.104, +0.022
   * - sign-off's own SPEF
     - -0.005, +0.002, -0.001
     - -0.002, +0.041, +0.001
   * - sign-off's own SPEF, constraints read after it
     -
     - -0.001, 0.000, 0.000
   * - router's extraction, capacitance x1.12 (slow) and x0.88 (fast)
     - -0.154, +0.234, -0.019
     - -0.013, +0.063, +0.018
   * - router's extraction, vias at the LEF's resistance, capacitance scaled
     - -0.131, +0.001, -0.048
     - -0.003, +0.043, +0.002

With sign-off's SPEF the router's timer gives sign-off's figures, so the gap
was in the parasitics, and for hold also in the order of the session. Net by
net:

- Resistance. The platform's RC script sets every via to 2 ohms a cut, a
  tenth of the technology LEF's 20 ohms, which sign-off uses. The router's
  extraction gave 3.79 times less resistance than sign-off's over the whole
  design. On net ``_033987_`` (1,501 um on Metal2 to Metal5, 73 vias) it read
  803 ohms, sign-off 2,130, and with the LEF's via figures 2,117. The longest
  nets (``u_regs.acc_rdata`` from ACC to the registers) and the clock tree were
  read up to 0.78 ns fast.
- Capacitance. Sign-off scales the extracted capacitance by 1.12 at the slow
  corner and 0.88 at the fast one (the ``*C_UNIT`` of its SPEF). The router's
  own capacitance is 1.7% above sign-off's over the design (884.0 against
  869.1 pF at typical, median net 2% above), which leaves the flow a little
  pessimistic on deep setup paths.
- Order. The constraints compute each port budget from the tree's mean
  arrival when they are read. Read before the parasitics, they moved hold at
  two endpoints by 41 ps.

``flow/extraction.tcl`` now sets the LEF's via resistance after the platform's
RC script, and extracts at a corner's capacitance, for the routed repair, the
B0 round, the reports and the views. The routed repair and the B0 round repair
setup and limits on the slow corner's capacitance and hold on the fast one's,
and every session reads the constraints after its parasitics. Their aims are
derived in the specification, section Timing closure. ``flow/correlation.py``
compares the flow's endpoints with sign-off's, and it failed on the old
extraction (38 endpoints beyond 2% of the period).

The load limits of record 021 (outputs held to their limit over 1.12) are
dropped, because the slow corner's capacitance is now in the extraction.

Clock slew
----------

The first A0 run with this flow passed sign-off's slack and electrical checks
(``--only slack,electrical,clocks``, setup +0.250 ns, hold +0.156 ns) and
matched sign-off within 2% of the period (setup residual -0.097 to +0.024 ns,
hold -0.001 to +0.009 ns), but failed on clock slew::

    fail slew/func/typ_1p20V_25C: 177.48 ps (at most 150), u_sequencer.g_lane[1].u_twiddle.w_im[13]$_DFF_P_/CLK; 17 of 5973 pins over

A leaf buffer ``sg13g2_buf_1`` drove 40 fF over 170 um to three twiddle
registers of lane 1. The tree builder now leaves ``sg13g2_buf_1`` out of its
buffer list (``CTS_BUFFERS``). A run that also built the tree with the LEF's
via resistance left hold at -0.169 ns on INV0's mask and data pins, which the
routed repair could not mend (its rounds were undone for lack of routes), so
that change was dropped.

Results
-------

With the three changes, sign-off's slack, electrical and clocks checks
(``--only slack,electrical,clocks``) passed on A0 and on the B0 round made from
it. ``flow/correlation.py`` on the flow's final reports against those runs:

.. list-table::
   :header-rows: 1

   * - Revision, check
     - Sign-off worst (ns)
     - Flow worst (ns)
     - Residual min, max, mean (ns)
     - Bound (ns)
   * - A0 setup, slow
     - +0.357
     - +0.298
     - -0.103, +0.007, -0.048
     - 0.174
   * - A0 hold, fast
     - +0.093
     - +0.096
     - -0.003, +0.010, +0.003
     - 0.174
   * - B0 setup, slow
     - +0.247
     - +0.198
     - -0.125, +0.007, -0.052
     - 0.167
   * - B0 hold, fast
     - +0.093
     - +0.096
     - -0.001, +0.010, +0.003
     - 0.167

Clock slew at typical came to 124 ps, port skew to 0.301 ns and clk skew to
0.828 ns (0.637 ns in record 025). The routed repair's hold call stopped at
+0.096 ns against its aim of 0.174 ns, as most of its later rounds were undone
for lack of routes (tool notes, section Routing). The views check held each
Liberty model within 55 ps of sign-off's parasitics at the slow corner, 30 ps
at typical and 14 ps at fast, each view's SPEF within 1.7% of sign-off's
capacitance and 0.5% of its resistance, and the SDC of each mode reproduced
sign-off's worst setup slack within 2 ps (0.3579 against 0.3573 ns in func,
0.5341 against 0.5355 ns in shift). The whole sign-off runs of these scripts
are in record 030.
