021 Notch footprint, sign-off's load read and the B0 hold aim
=============================================================

The hand-off views were checked for the first time against the notch, with the new
footprint check ``flow/check_notch.py`` (``make views``). On the views of the signed-off
A0 database of record 017 (DEF 260c24b3...) it failed with 15 faults::

    LEF obstruction on Metal1 in the notch (0.0, 0.0, 2426.88, 1617.84)
    ...
    LEF obstruction on TopMetal2 (0.0, 0.0, 2426.88, 1617.84)
    LEF has 0 OVERLAP polygons, not one
    GDS Metal2 10/0: 8 shapes in the notch, 59.054 um2, up to 0.585 um past its edges
    GDS Metal3 30/0: 10 shapes in the notch, 89.770 um2, up to 0.625 um past its edges
    GDS Metal4 50/0: 9 shapes in the notch, 106.716 um2, up to 0.565 um past its edges
    GDS Metal5 67/0: 6 shapes in the notch, 135.344 um2, up to 0.540 um past its edges
    FAIL check_notch: 15 faults

The abstract blocked the whole bounding box on every layer, TopMetal2 included, which
belongs to the SoC. The router had used the 1 um band that the floorplan left between
the notch's inner edges and its routing blockage: wires and vias on Metal2 to Metal5
ran up to 0.63 um inside the demodulator's space. The LEF's obstructions are now redrawn
as the L on Metal1 to TopMetal1, with an OVERLAP polygon and nothing on TopMetal2.

Run A moved the blockage onto the inner edges and ended the rows along the notch one
site short, for the cells' NWell. The pins on those edges then touched the blockage,
and the router left 99 violations (54 shorts on Metal3, 45 on Metal2, one for each PES
and lookup pin). Its tree also came out with 0.879 ns of skew, and hold missed by
8 ps at ``cor_rsp_valid``. Both changes were dropped. Run B starts the blockage at each
layer's minimum spacing from the edges (0.18 um on Metal1, 0.21 um on Metal2 to Metal5,
1.64 um on TopMetal1), so a pin keeps its spacing and no wire fits in between. It
routed with no violation, and the footprint check passed. The NWell and pSD of the
last cells of the rows reach 0.240 um past the west edge, which the check allows up to
0.25 um and the integration notes give the SoC.

``make signoff`` in a clean clone of commit a8e44c3 (run B) ended in two failures::

    FAIL  electrical   17 of 19 items passed, 116 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer15256/X 309.9 fF (at most 300), rebuffer14978/Y 301.9 fF (at most 300)
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 2545, recorded as 2549 (within 0.02)

The router's extraction read those two loads as 280 and 270 fF, and sign-off's slow
corner takes 1.12 times the extracted capacitance. The routed repair's second call has
20% load margins, but its ``repair_design`` runs only where a limit is broken, so it
never acted on them. ``flow/load_limits.tcl`` now gives every output whose net is over
its Liberty limit divided by 1.12 that lower limit, before that call. In the flow it
held the same two outputs, and the next round left none over. The record failure is the
layout's new figures, recorded again below.

The B0 round on run B's database added 3,114 hold buffers and resized 36 cells, 5.13%
of A0's cells against the ECO's 4%. Its hold margin of 0.25 ns, taken over from the A0
flow, asked for more than A0's own +0.108 ns, while the period does not move hold. The
round now aims at A0's worst hold slack less 5 ps. On run C's database, with the setup
margin of 0.3 ns, it then changed no cell: setup stood at +0.338 ns at 8.33 ns in the
router's extraction, and no hold was below its aim of 0.103 ns. B0's database was then
A0's, which sign-off's frozen check refuses::

    ERROR frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself

Sign-off read that database at 8.33 ns with +0.122 ns of setup slack, 0.22 ns under
the router's +0.340 ns, as at 8.70 ns (+0.492 against +0.710). The round's setup aim
is now 0.4 ns, so that B0 keeps about 2% of its period at sign-off. Its first round
resized 3 cells on the worst path and reached +0.493 ns in the router's extraction (its
log lines are in the tool notes, section Log excerpts)::

    eco_b0: setup margin 0.400 ns, hold margin 0.103 ns
    check_frozen: 61382 standard cells in A0, 0 added, 0 removed, 3 resized, 0 moved

B0's sign-off read +0.203 ns at 8.33 ns, 0.30 ns under the router's +0.498 ns, since
its worst path is now another one. The frozen check counted 3 cells resized, none
added, moved or removed, and 107 nets routed again. Run C's whole sign-off runs, with
``--record``, A0 at commit f915c86 and B0 at commit ed9b3bc::

    SIGNOFF PASS zap_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS zap_engine_b0: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 017 (A0) and 018 (B0)
     - Run B, clean ``make signoff``
     - Run C
   * - Wires in the notch
     - up to 0.63 um inside
     - none
     - none
   * - Router's setup at 8.70 ns, hold, skew
     - +0.646, +0.082, 0.585 ns
     - +0.713, +0.108, 0.576 ns
     - +0.710, +0.108, 0.576 ns
   * - Sign-off setup and hold at 8.70 ns
     - +0.522, +0.080 ns
     - +0.495, +0.062 ns
     - +0.492, +0.062 ns
   * - Loads over their limit at sign-off's slow corner
     - 0
     - 2
     - 0
   * - Clock skew, insertion, port skew, clock slew (sign-off)
     - 0.646, 2.113, 0.151 ns, 148.2 ps
     - 0.637, 2.347, 0.225 ns, 134.7 ps
     - 0.637, 2.347, 0.225 ns, 134.7 ps
   * - Power, IR drop VDD and VSS (A0 workload)
     - 38.1 mW, 0.19%, 0.14%
     - 38.3 mW, 0.13%, 0.11%
     - 38.3 mW, 0.13%, 0.11%
   * - Cell area, A0 standard cells
     - 918,117 um2, 62,950
     - 906,705 um2, 61,378
     - 906,725 um2, 61,382
   * - B0 cells added or resized
     - 688 (1.09%)
     - 3,150 (5.13%)
     - 3 (0.005%)
   * - B0 sign-off setup and hold at 8.33 ns
     - +0.210, +0.080 ns
     - not run
     - +0.203, +0.062 ns

What these runs leave out: layer density (record 022), glitch power, the 371 of the
rtl check's compare points that rest on random cycles, and the hand-off views' use in
the SoC's tools, which has not been tried. The footprint check reads the GDS and the
LEF only.
