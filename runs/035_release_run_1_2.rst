035 Release run of 1.2
======================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 503b8fb, with
``build`` linked to an empty folder. It took 120 minutes and ended with exit 2.
``make density`` ran in the same clone alongside the sign-off runs (58 minutes,
exit 0). Both routed DEFs are those of records 030 to 033 byte for byte (md5
2367211c... A0, 25831838... B0), and ``make equiv-final`` proved both routed
netlists equal to the RTL.

Sign-off of A0 failed on DRC alone::

    PASS  lvs          13 of 13 items passed, 2189 s
    FAIL  drc          3 of 14 items passed, 4169 s
            fail rule/AFil.a1: 10 ...  rule/AFil.b: 1 ...  rule/M1Fil.a1: 12
            fail rule/M2Fil.a1: 1435 of 'Min. Metal2:filler width = 1.00'
            fail rule/M2Fil.b: 728 of 'Min. Metal2:filler space = 0.42'
            fail rule/M3Fil.a1: 373, M3Fil.b: 184, M4Fil.a1: 127, M4Fil.b: 57, M5Fil.a1: 54, M5Fil.b: 28
    SIGNOFF FAIL zap_engine (not signed off): 28 passed; failed: drc

B0's sign-off run was killed by the kernel's out-of-memory handler at 07:04
(a 9.5 GB process), after its rtl check passed. Both sign-off runs, both
density runs and two of our density tables were running at once. It gave no
verdict. ``runs/signoff.csv`` was not renewed.

Cause and fix
-------------

The kit's filler table run on attempt 3 (record 034) holds only the filler's
space to drawn metal and its largest size. The width and fill-to-fill space
rules are in sign-off's full deck. Our own check of those two rules on the fill
datatype (KLayout width and space checks at 1.0 and 0.42 um) gives sign-off's
counts exactly on both release GDSs (A0: 10, 1, 12, 0, 1435, 728, ...).

The opening that drops parts of a free piece narrower than 1 um let two parts
of one piece grow back into each other, and each part gave its own
rectangles, which then overlapped. The fill stage now merges the opened
pieces. On both revisions our own check then finds no width miss, but
fill-to-fill space misses remain (A0: Activ 1, Metal2 652, Metal3 168,
Metal4 57, Metal5 27; B0 about the same). Their cause is not yet found, so
release 1.2 is not signed off (signoff/pending).

After the failure the project's later scripts were run by hand in the same
clone (``make views-check views-check-b0 correlation fill-effect eco-probe``),
all passing. The fill's effect on the release fill, at every endpoint::

    build/flow/fill_timing against build/signoff_full
    func   setup      14185             0     0.357     0.266     -0.667   0.020        -0.208
    func   hold       14175             0     0.093     0.108     -0.012   0.194        -0.004
    build/flow/b0/fill_timing against build/signoff_b0
    func   setup      14185             0     0.247     0.125     -0.654   0.020        -0.228
    PASS fill_effect: 0 endpoints below zero slack with fill

The fixed fill was not timed again.

Density
-------

The kit's density rules (``make density``) on the release fill flag no global
minimum of Activ or Metal1 to Metal5, only TopMetal2's (the SoC's layer,
0%). The only windows flagged are those that straddle the notch, each with its
part inside the L over 25%:

.. list-table:: Lowest flagged window inside the L per layer, A0 (B0)
   :header-rows: 1

   * - Layer
     - Window (um)
     - Part inside the L
     - Ratio
   * - Activ
     - (1600, 800) to (2400, 1600)
     - 11.0%
     - 33.0% (33.0%)
   * - Metal1
     - (1600, 817.84) to (2400, 1617.84)
     - 8.8%
     - 38.1% (37.9%)
   * - Metal2
     - (1200, 400) to (2000, 1200)
     - 73.5%
     - 33.5% (33.5%)
   * - Metal3
     - (1200, 400) to (2000, 1200)
     - 73.5%
     - 32.3% (32.4%)
   * - Metal4
     - (1200, 400) to (2000, 1200)
     - 73.5%
     - 28.5% (28.2%)
   * - Metal5
     - (1200, 400) to (2000, 1200)
     - 73.5%
     - 30.1% (30.8%)

Nine windows a metal layer (eight on Activ and Metal1) are flagged, at
(1200, 400), (1200, 800), (1200, 817.84), (1600, 400), (1600, 800),
(1600, 817.84) and the three right-edge windows at x = 1626.88, with parts
inside the L of 8.8 to 73.5%. ``flow/density_table.py`` gives the figures over
the L, the SRAMs and the logic in the integration notes, section Fill and
density. Not checked: the density of the fixed fill by the kit's rules.
