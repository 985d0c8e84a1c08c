032 Fill of A0 and B0, layer density, and timing with fill
===========================================================

The databases are those of release 1.0 (routed DEFs md5 2367211c8812b40fd7edcc4fb2f3c0c6
for A0 and 25831838c0d757130453db6bbd38212f for B0, as in records 030 and 031). Only the
GDS changes.

Fill stage
----------

``flow/fill.py`` runs the kit's fill script from the installed PDK
(``libs.tech/klayout/tech/scripts/filler.py``, which runs the kit's Activ and
GatPoly, metal and top metal fill macros) twice, on two scratch layouts made from
the revision's final GDS, and copies the fill shapes flat into the design's top
cell on datatype 22. The kit's macros fill the holes of the seal ring layer, so
each scratch layout carries a seal ring shape whose hole is the L. Per-layer
keep-outs go on the kit's no-fill datatype 23: a band along the L's edges as
wide as the kit's fill-to-drawing space of the layer, the SRAMs (grown by 1.1 um
for Activ and GatPoly, 0.42 um for Metal1 to Metal4), every cell outline for
Activ and GatPoly, and all of TopMetal2. The front-end scratch holds the
front-end shapes of the cells at the edge of the free area, so the kit's own
rules set the distance to them. The stage stops if any fill falls outside the
L or on TopMetal2. It takes about 3 minutes for each revision.

.. list-table:: Fill shapes of A0 (B0 within 0.5% on every layer)
   :header-rows: 1

   * - Layer
     - Shapes
     - Area (um2)
     - Share of the L
   * - Activ
     - 789
     - 9,121
     - 0.3%
   * - GatPoly
     - 789
     - 5,523
     - 0.2%
   * - Metal1
     - 1,782
     - 1,782
     - 0.1%
   * - Metal2
     - 52,044
     - 244,959
     - 7.6%
   * - Metal3
     - 24,730
     - 124,060
     - 3.9%
   * - Metal4
     - 42,091
     - 199,141
     - 6.2%
   * - Metal5
     - 51,339
     - 167,214
     - 5.2%
   * - TopMetal1
     - 17,120
     - 856,000
     - 26.6%

The first filled A0 GDS failed sign-off's DRC (``--only drc,lvs``, LVS passed)::

    FAIL  drc          3 of 4 items passed, 3731 s
            fail rule/AFil.c: 1188 of '5.6. AFil.c Min. Activ:filler space to Cont, GatPoly is 1.1 um'
            at (2405.46, 677.10) in zap_engine ...

Its Activ fill stood 0.8 um above the tap contacts of cells whose front-end
shapes had not gone into the scratch layout: the cells at the edge were picked
from the merged cell outlines, whose boxes matched only lone cells. With each
cell's own outline the Activ fill went back to 789 squares, and the kit's Activ
and GatPoly filler rules (``run_drc.py --table=activfiller --table=gatpolyfiller``)
found no marker on the new A0 GDS. The metal fill was the same in both GDSs, and
their back-end rules had passed.

Density
-------

The L is drawn on prBoundary (189/0), which the kit's density rules read as the
chip area (3,218,241 um2, against 3,926,304 um2 for the bounding box of record
022). ``make density`` runs sign-off's DRC with the density rules on
(``signoff/zap_engine_density.toml``, ``--only drc``) on each filled GDS.

Both runs ended ``SIGNOFF FAIL`` on the density rules alone (A0 4,407 s,
B0 4,404 s, side by side; the main rules, run without the extra ones, passed), with the same
figures for both revisions::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M2Fil.h: 20 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
        for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 400.00) ...

The table puts record 022 (no fill, over the die's bounding box) beside the
filled A0 (over the L). The ratios come from the kit's report
(``density.lyrdb``), whose window ratio counts the window's part inside the L.
Windows that straddle the notch are flagged even where that part is above the
minimum, because the rules count the notch's empty area in the window. The
last column counts the flagged windows whose part inside the L is under 25%.
``flow/density_table.py`` gives the same global figures to 0.1 point.

.. list-table::
   :header-rows: 1

   * - Layer
     - Without fill, die (022)
     - With fill, L
     - Minimum
     - Windows flagged
     - Lowest window
     - Under 25% inside the L
   * - Activ
     - 28.2%
     - 34.7%
     - 35%
     - 8
     - 32.4%
     - 0
   * - GatPoly
     - not listed
     - 24.0%
     - 15%
     - no window rule
     - 21.1%
     -
   * - Metal1
     - 22.7%
     - 27.9%
     - 35%
     - 12
     - 23.8%
     - 3
   * - Metal2
     - 13.1%
     - 23.8%
     - 35%
     - 20
     - 16.5%
     - 14
   * - Metal3
     - 17.0%
     - 25.3%
     - 35%
     - 18
     - 21.5%
     - 8
   * - Metal4
     - 17.7%
     - 27.9%
     - 35%
     - 12
     - 21.3%
     - 4
   * - Metal5
     - 15.0%
     - 23.7%
     - 35%
     - 21
     - 21.7%
     - 16
   * - TopMetal1
     - 4.8%
     - 32.4%
     - 25%
     - no window rule
     - 26.6%
     -
   * - TopMetal2
     - 0%
     - 0%
     - 25%
     - no window rule
     -
     -

GatPoly and TopMetal1 pass. No maximum is exceeded (highest window 44.1% on
Metal4, against 75%). TopMetal2 is the SoC's layer and fails by design.

Layers under the minimum
~~~~~~~~~~~~~~~~~~~~~~~~

Metal1 to Metal5 stay under the 35% global minimum. The SRAMs take 28.7% of the
L and keep fill off Metal1 to Metal4, and the kit's fill uses fixed shapes on a
fixed grid: 1 um squares on a 2.5 um pitch (3 um on Metal3 to Metal5) and
3.5 um or 4 um squares on a 5 or 6 um pitch. Between the routing's via pads
the free space comes in pieces too small for them: on Metal2 43.6% of the L is
free of metal and keep-outs, and the kit fills 7.6%. Three attempts, measured
with our own area count over the L (drawn, pins and fill merged; A0):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - No fill
     - 27.8%
     - 16.2%
     - 21.4%
     - 21.7%
     - 18.5%
   * - 1. The kit's fill, one pass (kept)
     - 27.9%
     - 23.8%
     - 25.3%
     - 27.9%
     - 23.7%
   * - 2. A second pass of the kit's fill on the layout shifted by 1.25 um, which
       keeps the kit's space to the first pass's fill
     - 27.9%
     - 24.0%
     - 25.5%
     - 28.3%
     - 24.3%
   * - 3. Our own fill of the kit's 1 um square at the kit's least fill distance
       (0.42 um) after the kit's pass
     - 40.7%
     - 30.2%
     - 31.4%
     - 35.2%
     - 33.6%

Attempt 2 adds under a point. Attempt 3, the densest fill of the kit's smallest
shape that its rules allow, still leaves Metal2, Metal3 and Metal5 short. It is
not the kit's fill, it would double the fill next to every wire, and it was
not kept.

Activ reaches 34.7% of the L and stays under 35%. Rows and SRAMs cover the L,
and outside them 72,000 um2 are free of every keep-out, of which 30,700 um2 are
wide enough for the kit's 3.4 um Activ square. Packed at the kit's pitch that
would add at most about 14,000 um2, 0.4% of the L. Exact cell outlines, with
the kit's rules set against the cells' own shapes in place of a 1.1 um margin,
added nothing that the rules allowed (see the DRC failure above). Activ fill
over a cell would put a device layer over it, which sign-off forbids.

Timing with fill
----------------

Sign-off builds its database from the routed DEF (``files.def``), which holds
no fill, and extracts from that, so its timing leaves the fill out. ``make
fill-timing`` loads each revision's metal fill (Metal1 to TopMetal1, 189,106
rectangles for A0) into a copy of its routed database as special wires of VSS
(``flow/fill_shapes.tcl``), extracts at sign-off's corners as the flow does
(``flow/extraction.tcl``) and times both modes, with and without the fill.
Grounded fill couples more than floating fill, so this bounds the effect from
above. The total capacitance of all nets in the slow corner's SPEF rose by 2.0%. The flow's own worst slack, in ns:

.. list-table::
   :header-rows: 1

   * - Revision, mode
     - Setup, no fill
     - Setup, grounded fill
     - Hold, no fill
     - Hold, grounded fill
   * - A0 func, 8.70 ns
     - +0.298
     - +0.258
     - +0.096
     - +0.098
   * - A0 shift, 40 ns
     - +0.502
     - +0.451
     - +0.096
     - +0.098
   * - B0 func, 8.33 ns
     - +0.198
     - +0.121
     - +0.096
     - +0.098
   * - B0 shift, 40 ns
     - +0.565
     - +0.515
     - +0.096
     - +0.098

At single endpoints the fill costs up to 0.169 ns of setup among the 100 worst
(0.266 ns over all endpoints) and moves hold by -0.008 to
+0.011 ns. ``flow/fill_effect.py`` moves sign-off's own slack at each of its
100 worst endpoints of each mode by this change. It failed, as it should, on a
copy of sign-off's tables with every slack 0.25 ns lower (200 hold endpoints
below zero). Its figures on the release run's sign-off are in record 033.

Not checked: floating fill's own coupling (no extractor here models it), and
the SoC's fill in the notch and on TopMetal2.
