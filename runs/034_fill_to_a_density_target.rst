034 Fill to a density target, timed with the fill
=================================================

The databases are those of releases 1.0 and 1.1 (routed DEFs md5
2367211c8812b40fd7edcc4fb2f3c0c6 for A0 and 25831838c0d757130453db6bbd38212f for
B0). Only the GDS changes.

Cause of the shortfall
----------------------

Record 032 put the density shortfall on the SRAMs. That was wrong. The GDS
holds the SRAMs' own layouts, the kit's rules count them, and over their boxes
they carry more than the 35% minimum on Metal1 to Metal4. The shortfall was
over the logic, where the kit's fill squares, on their fixed pitch, found
little room between the routing's via pads. ``flow/density_table.py`` on the
filled A0 GDS of release 1.1:

.. list-table:: Release 1.1, A0, share of each area covered
   :header-rows: 1

   * - Layer
     - Over the L
     - Over the SRAMs (28.7% of the L)
     - Over the logic
   * - Activ
     - 34.7%
     - 38.1%
     - 33.3%
   * - Metal1
     - 27.9%
     - 39.5%
     - 23.2%
   * - Metal2
     - 23.8%
     - 36.2%
     - 18.8%
   * - Metal3
     - 25.3%
     - 39.8%
     - 19.5%
   * - Metal4
     - 27.9%
     - 47.0%
     - 20.2%
   * - Metal5
     - 23.7%
     - 25.4%
     - 22.9%

The SRAMs have no Metal5 of their own. Their share on Metal5 is the grid's
straps over them and the kit's fill between the straps.

Fill stage
----------

``flow/fill.py`` still runs the kit's fill script first. It then places
rectangles of its own in what is left (``flow/fill_target.py``), by the kit's
filler rules, up to a density target per 50 um tile, with a wider space kept
from the clock nets and from the nets of paths near the period. The
specification, section Fill and density, gives the rules, targets and spaces.
The nets come from ``flow/fill_nets.tcl``: setup at the slow corner on the
flow's extraction of each routed database, one mode a session, every net under
1.5 ns of slack and every clock net, with their routed segments and the boxes
of their cell pins. For A0 that is 19,004 nets in ``func`` and 124 in
``shift``, for B0 24,871 and 121, and 1,065 clock nets in each.

Attempts
--------

Each attempt filled both revisions' final GDSs with the fill stage at the
settings below, and ``make fill-timing``'s runs timed each with its fill as
grounded metal. ``flow/fill_effect.py`` moved record 033's sign-off slack at
every endpoint by the change. Attempts 3 to 5 reused attempt 2's kit pass,
whose inputs they share. Density over the L is the layer without fill (record
032) plus the fill's own share, since fill never overlaps drawing or other
fill; the lowest window is from ``flow/density_table.py``.

.. list-table:: A0 (B0's setup in the last column)
   :header-rows: 1

   * - Attempt
     - Metal1 to Metal5 over the L
     - Activ
     - Lowest window inside the L
     - Setup with fill, worst of 100 moved, A0
     - Setup with fill, B0
   * - Release 1.1, the kit's fill only
     - 27.9, 23.8, 25.3, 27.9, 23.7%
     - 34.7%
     - 16.4% (Metal2)
     - +0.318 ns, -0.169 ns
     - +0.165 ns
   * - 1. Own fill to 40% a tile at the rules' space everywhere, the kit's pass
       as before
     - 39.7, 35.2, 36.0, 38.9, 36.4%
     - 35.2%
     - 30.8% (Metal2)
     - +0.228 ns, -0.241 ns
     - not timed
   * - 2. 1.5 um from listed nets, in the kit's pass too, listed nets' cell
       pins on Metal1, never closer to clocks, 0.8 um in windows under 30%
     - 39.5, 32.7, 33.8, 35.9, 36.0%
     - 35.2%
     - not measured
     - +0.315 ns, -0.167 ns
     - +0.168 ns
   * - 3. As 2, with a second grid shifted by half a pitch, and 0.8 um while
       a layer is under 36%
     - 39.6, 33.3, 34.4, 36.1, 36.0%
     - 35.3%
     - 27.3% (Metal2)
     - +0.316 ns, -0.168 ns
     - +0.165 ns
   * - 4. As 3, with the rules' space from data nets while a layer is under 36%
     - 39.6, 35.5, 36.0, 36.1, 36.0%
     - 35.3%
     - 28.5% (Metal4)
     - +0.266 ns, -0.208 ns
     - +0.125 ns
   * - 5. As 4, the SRAMs' Metal4 counted flat (kept)
     - 39.6, 35.5, 36.0, 36.3, 36.0%
     - 35.3%
     - 28.5% (Metal4)
     - +0.266 ns, -0.208 ns
     - +0.125 ns

Attempt 1 raised every net's capacitance on the slow corner's extraction: the
clock nets by 7.1%, nets under 0.5 ns of slack by 4.6% and the rest by 7.3%,
against 2.0% for release 1.1's fill. Single endpoints with plenty of slack
moved by up to 0.678 ns (BUF4's data pin), and A0's worst path, the reset
tree's recovery path of 45 buffers, lost 0.13 ns in the flow. Hence the list
of nets and their space. With it (attempts 2 and 3) the fill costs no more
setup than release 1.1's, though it holds far more metal, and hold is a little
better (+0.093 to +0.108 ns), since the clock nets keep their space.

Attempts 2 and 3 left Metal2 and Metal3 under 35% over the L. The logic tiles
of Metal2 then spread from 10 to 45%, most of them limited by free room rather
than by the 40% target, so only closing in on the listed data nets could reach
the global figure. Attempt 4 does that where a layer is short and brings every
metal over 35%, for 0.05 ns of A0's setup and 0.04 ns of B0's.

Attempt 4's lowest Metal4 window (28.5%, at (1200, 400)) stayed under the 30%
aim. The tiles' estimate counted the grid's via pads on the SRAMs' Metal4
supply pins twice, once in the block and once in the macros' share, so the
windows next to the SRAMs looked fuller than they were. Attempt 5 counts the
SRAMs' Metal4 flat. Its second pass then worked in 7 windows in place of 4 and
added 0.2 point of Metal4, but the lowest window stayed at 28.5%: at 0.8 um
from the listed nets there is no more room in it. Closing in further there was
not tried, since the window keeps 3.5 points over the kit's minimum, over the
specification's margin of 2 points. Attempt 5 is the release fill (record 035).

Windows
-------

Attempt 5 on A0, from ``flow/density_table.py`` (record 035 gives the kit's
own figures):

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the L
     - Over the SRAMs
     - Over the logic
     - Lowest window, kit's grid
     - Lowest window, any 50 um step
   * - Activ
     - 35.3%
     - 38.1%
     - 34.1%
     - 33.8%
     - 33.5%
   * - Metal1
     - 39.6%
     - 39.5%
     - 39.6%
     - 38.1%
     - 37.9%
   * - Metal2
     - 35.5%
     - 36.2%
     - 35.2%
     - 30.7%
     - 30.5%
   * - Metal3
     - 36.0%
     - 39.8%
     - 34.5%
     - 30.7%
     - 30.4%
   * - Metal4
     - 36.3%
     - 47.0%
     - 32.0%
     - 28.5%
     - 27.2%
   * - Metal5
     - 36.0%
     - 43.0%
     - 33.2%
     - 30.0%
     - 29.3%

The lowest window at any 50 um step lay up to 1.5 points under the lowest on
the kit's grid (Metal4, attempt 3), which sets the specification's window
margin of 2 points.

Checks seen to fail
-------------------

- ``flow/fill_effect.py`` now holds every endpoint that both timers report. On
  a copy of record 033's B0 sign-off tables with every setup slack 0.2 ns
  lower it failed, as it should::

      func   setup      14185             0     0.047    -0.032     -0.638   0.022        -0.184
        func setup u_regs.acc_rdata[5]$_DFFE_PP_/D: sign-off +0.152, fill -0.184 ns
      FAIL fill_effect: 1 endpoints below zero slack with fill

- The fill stage stops on a line of the nets' list that it cannot read (a
  short line, an unknown kind)::

      fill: unparsed line in /tmp/bad_nets.txt: slack Metal2 1.0 2.0 3.0

- ``flow/drop_scan_out.py``, which takes the scan outputs off a netlist for
  equivalence, stops when the port list or the declaration is missing, where
  the inline expression that it replaces passed such a netlist unchanged::

      drop_scan_out: scan_out is not in the port list of /tmp/bad.v
      drop_scan_out: 0 output declarations of scan_out in /tmp/bad2.v, expected 1

Not checked here: the fill's floating coupling (no extractor here models it),
and the SoC's fill in the notch and on TopMetal2. The kit's filler rules on
attempt 3's A0 GDS (``run_drc.py`` with the metalnfiller, activfiller,
gatpolyfiller and topmetal1filler tables) found no marker; sign-off's DRC
judges the release fill (record 035).
