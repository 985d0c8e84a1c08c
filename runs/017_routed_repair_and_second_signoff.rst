017 Routed repair and the second whole sign-off run
===================================================

The first whole run (record 015) left setup, hold, slew, load, clock port skew, clock
slew, region placement and one DRC marker open. This record covers the flow changes
that closed them and the four flow runs in between. Each was judged by
``signoff run --only slack,electrical,clocks,placement`` on the routed database before
the whole run was started.

Causes and fixes
----------------

- Clock skew and port skew. The gated branches are built first (record 016), and the
  scan chains start and end on flops of the ungated clock, since a chain's end flops
  are port registers. Routed skew at clk fell from 1.149 to 0.585 ns.
- Region placement. The lane region's strip overlapped the pin bands of INV0 and INV1,
  which are regions of their own, and 26 lane cells were legalized into that overlap.
  The strip now starts 20 um east of the INV pair, above the pair it joins the centre.
  The 76 um column this frees beside INV0 drew some correction store logic at global
  placement (-0.910 ns before repair), which the placement repair mended.
- DRC marker NW.b1 at (1213.60, 165.15) um. The first row above INV1 was flipped, so
  its NWell stood 2.18 um above INV1's edge. INV1 now sits one row lower, and the row
  above its pin edge is of N orientation.
- Setup, hold, slew and load on routed wires. The route hook now runs the router's own
  repair on extracted wires, which routes each round's changes and undoes a round that
  loses (Tools, section Routing). It replaces the repair of record 013, which did not
  converge.
- Port buffers. One repair removed the buffer at scan_in[6] as a setup fix, and
  sign-off's port_buffers item failed. The scan port buffers are now kept from repairs.

Flow runs
---------

Flow figures are the router's nominal extraction, setup at the slow corner and hold at
the fast one. Sign-off figures are its slack, electrical and clocks checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup / hold (ns)
     - Sign-off setup / hold (ns)
     - Sign-off misses
   * - A: routed repair, hold margin 0.1 ns
     - +0.877 / +0.102
     - +0.303 / -0.080 (104 ends)
     - hold at fast, port buffer of scan_in[6]
   * - B: hold margin 0.25 ns, scan port buffers kept
     - +0.729 / +0.082
     - +0.529 / +0.081
     - 1 slew pin (INV0 A_DIN[5], 0.610 against 0.595 ns), 2 load pins (317.7 fF)
   * - C: one call with hold 0.15 ns and slew and load margins of 20%
     - +0.638 / -0.193
     - not run
     - the repair's rounds went to the limits and left hold
   * - D: two calls, setup and hold first, then slew and load
     - +0.646 / +0.082
     - +0.522 / +0.080
     - none

Run A's hold miss was a bank write path::

    u_banks.wdata_q[129]$_SDFF_PP0_/Q to u_banks.u_buf2.u_macro/A_DIN[1]
    -0.0804 slack (VIOLATED)

In sign-off's fast corner the write register's gated branch reached it at 0.850 ns
and BUF2's clock pin at 1.130 ns, behind a clock wire of 168 fF. On the same database
the flow's extraction read hold at +0.102 ns, 0.18 ns better than sign-off. Hold
therefore keeps 0.25 ns in hand on the routed wires.

Figures of run D, the database of the whole run below:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup 8.70 ns
     - Setup 8.33 ns
     - Hold (fast)
     - clk skew
   * - clock tree (placement parasitics)
     - +0.836
     - +0.466
     - +0.018
     - 0.668 (1.926 to 2.594)
   * - global route
     - +0.728
     - +0.358
     - -0.066
     - 0.682
   * - final (nominal extraction)
     - +0.646
     - +0.276
     - +0.082
     - 0.585 (1.853 to 2.439)

Global route reports 1.7% of the die above what detailed routing can fill (tightest
at (849.6, 316.8) um, the mouth of the INV channel), and detailed routing ends with no
violations. Cell area grew to 918,120 um2 with the repairs.

Second whole sign-off run
-------------------------

``signoff run signoff/zap_engine.toml -j 10 --record`` on the database of run D, with
the commit of this record's flow (72e68e3). Its verdict was SIGNOFF FAIL, 28 checks
passed, and the one failure was the pending row of the DRC marker, since the marker was
gone::

    FAIL  drc          3 of 4 items passed, 1567 s
            fail pending/rule/NW.b1: nothing fails under the pending row zap_engine:drc:rule/NW.b1: remove the row
    PASS  slack        39 of 39 items passed, 110 s
    PASS  electrical   19 of 19 items passed, 108 s
    PASS  clocks       16 of 16 items passed, 198 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  ir           2 of 2 items passed, 404 s
    PASS  lvs          13 of 13 items passed, 654 s
    SIGNOFF FAIL zap_engine (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The row was then removed, and ``signoff/pending`` is empty. Figures of the run
(``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run (015)
     - This run
   * - setup slack, 8.70 ns
     - -0.121 ns
     - +0.522 ns
   * - hold slack
     - -0.256 ns
     - +0.080 ns
   * - clock skew, clk, slow
     - 1.23 ns
     - 0.646 ns
   * - clock port skew, clk, slow
     - 0.735 ns
     - 0.151 ns
   * - clock slew at typical
     - 183.1 ps
     - 148.2 ps
   * - pins over slew or load limits
     - 55 and 52
     - 0 and 0
   * - cells off their regions
     - 26
     - 0
   * - DRC markers
     - 1 (NW.b1)
     - 0
   * - power, workload
     - 39.0 mW
     - 38.1 mW
   * - static IR drop, VDD
     - 0.19%
     - 0.19%
   * - cell area
     - 907,460 um2
     - 918,117 um2

Not run or not judged in this run: density of the layers (the DRC check reports it
as unchecked), glitch power (activity from a run without cell delays), and 372 of the
rtl check's 21,489 compare points, which rest on 20,000 random cycles. The mutant draw
left five survivors (6, 8, 98, 106, 108), the same five as draw 1 of record 009, whose reasons stand there, and they
still have no test that kills them.

A later ``make final`` with the outline frozen (``FLOORPLAN_HEIGHT``) and the routed
repair moved into its own hook rebuilt a routed DEF with the same SHA-256 as the one
signed off here (260c24b3...).
