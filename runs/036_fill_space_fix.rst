036 Fill-to-fill space and a release run with it
================================================

After the width fix of record 035 our own check of the fill datatype
(KLayout space check at 0.42 um, which gave sign-off's counts exactly in
record 035) still found 906 fill-to-fill space misses on A0 and 920 on B0,
most of them on Metal2.

Cause and fix
-------------

The twelve Metal2 markers that we looked at each lay between two of our own
rectangles 0.1 to 0.4 um apart, inside one 5.42 um grid cell. The opening that drops parts
of the free area narrower than 1 um also cuts a piece in two where a narrow
neck joins two wider parts. The two parts then lie as far apart as the neck
was long, and each gave its own rectangles, with the fill space kept only
inside each part. ``flow/fill_target.py`` now gathers the parts of each grid
cell and cuts them into rectangles together, so the space to every rectangle
already taken in the cell is kept. Cells of different grids and passes were
already kept apart.

.. list-table:: Our own width and space count on the fill datatype
   :header-rows: 1

   * - Layer
     - A0 before (width, space)
     - A0 after
     - B0 before
     - B0 after
   * - Activ
     - 0, 1
     - 0, 0
     - 0, 1
     - 0, 0
   * - Metal1
     - 0, 0
     - 0, 0
     - 0, 1
     - 0, 0
   * - Metal2
     - 0, 652
     - 0, 0
     - 0, 651
     - 0, 0
   * - Metal3
     - 0, 168
     - 0, 0
     - 0, 183
     - 0, 0
   * - Metal4
     - 0, 57
     - 0, 0
     - 0, 62
     - 0, 0
   * - Metal5
     - 0, 27
     - 0, 0
     - 0, 22
     - 0, 0

The fix takes 29 rectangles off Metal2 (of 101,777) and changes a few on
the other layers, so density and timing barely move (A0 Metal2 over the L 35.5 to
35.4%). The fill stage takes about 20 minutes a revision, against 14 before.

Release run at d5a66bd
----------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of d5a66bd, with
``build`` linked to an empty folder, took 115 minutes and ended with exit 2.
Both routed DEFs are those of records 030 to 035 (md5 2367211c... A0,
25831838... B0), and the own fill's shapes equal those of the trial above
line for line. Sign-off's DRC found no marker on either filled GDS, and failed
only on the two pending rows that record 035 had added::

    FAIL  drc          3 of 4 items passed, 4140 s
            fail pending/*: nothing fails under the pending row zap_engine:drc: remove the row
    SIGNOFF FAIL zap_engine (not signed off): 28 passed; failed: drc
    FAIL  drc          3 of 4 items passed, 4234 s
            fail pending/*: nothing fails under the pending row zap_engine_b0:drc: remove the row
    SIGNOFF FAIL zap_engine_b0 (not signed off): 29 passed; failed: drc

The rows were removed (commit 6b589a5) and the release run repeated (record
037). Both sign-off runs ran side by side with nothing else. An hour in,
13 GB of memory were still free. The project's later scripts were not run by
``make`` after the failure. ``flow/fill_effect.py`` and
``flow/correlation.py`` were run by hand on the run's folders::

    build/flow/fill_timing against build/signoff_full
    func   setup      14185             0     0.357     0.266     -0.665   0.020        -0.208
    build/flow/b0/fill_timing against build/signoff_b0
    func   setup      14185             0     0.247     0.124     -0.653   0.020        -0.228
    PASS fill_effect: 0 endpoints below zero slack with fill
