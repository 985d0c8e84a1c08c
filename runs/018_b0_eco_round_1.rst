018 B0 ECO, round 1
===================

The routed A0 database of record 017 already meets 8.33 ns in sign-off. Its slack
check, run on the A0 DEF with B0's modes (main clock 8.33 ns, port budgets
unchanged), read::

    PASS  slack        39 of 39 items passed, 111 s
    figures: period_ns=8.33 setup_slack_ns=0.16722 hold_slack_ns=0.080497

We still make one ECO round, to add margin at the slow corner and to carry the B0
flow through its own sign-off configuration (``make eco``, runs of the router's routed
repair at 8.33 ns with setup margin 0.3 ns and hold margin 0.25 ns, then slew and load).

The router's own log of the round (its lines are kept with the tool notes, section Log
excerpts) read setup at +0.275 ns on the nominal extraction before the round and
+0.330 ns after round 1, with hold at +0.081 ns. Round 2 won too little and was undone,
and the call for slew and load found nothing to do.

The first try moved ten clock tree buffers by one site (0.48 um) when new cells were
legalized beside them, and sign-off's frozen check failed::

    fail clock_tree: 10 changes: clkbuf_3_1__f__000784_ (was sg13g2_buf_16 ... at 1388.64 340.2 MX,
    is sg13g2_buf_16 ... at 1389.12 340.2 MX), ...

The tree's cells are now locked in place for the round (``flow/eco_b0.tcl``), and the
second try passed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 at 8.33 ns
     - B0 round 1
   * - setup slack, sign-off, slow corner
     - +0.167 ns
     - +0.210 ns
   * - hold slack, sign-off
     - +0.080 ns
     - +0.080 ns
   * - standard cells added
     -
     - 641
   * - cells resized
     -
     - 47
   * - cells moved (not added)
     -
     - 97
   * - cells removed
     -
     - 0
   * - added and resized, share of A0's 62,950 cells
     -
     - 1.09% (limit 4%)
   * - cell area
     - 918,117 um2
     - 924,620 um2

Sign-off's slack, electrical, clocks, placement, frozen (ports, pins, pin order,
outline, clock tree) and equiv checks passed on the round's database before the whole
run. ``flow/check_frozen.py`` found the 16 macros in place and the grid and die
unchanged. It was seen to fail on two hand-made copies of the B0 DEF under ``build/``,
one with INV1 moved by one site and one with a Metal5 strap of the grid shifted::

    check_frozen: FAIL macro u_sequencer.u_inv1.u_macro changed: ('RM_IHPSG13_1P_256x48_c2_bm_bist',
    ('915360', '41580', 'FS')) -> ('RM_IHPSG13_1P_256x48_c2_bm_bist', ('915840', '41580', 'FS'))
    check_frozen: FAIL the power grid (SPECIALNETS) differs

Whole sign-off run of B0
------------------------

``signoff run signoff/zap_engine_b0.toml -j 10 --record`` on round 1's database. All
checks but two passed, DRC and LVS among them. Power and IR drop stopped at the
configuration, since the workload's plusargs lacked their ``+``::

    ERROR power        0 of 1 items passed, 69 s
            error run: power.workload: a run is a string such as "+test=reset +seed=1", not 'period_ns=8.33'
    PASS  frozen       5 of 5 items passed, 173 s
    PASS  slack        39 of 39 items passed, 109 s
    PASS  drc          3 of 3 items passed, 1530 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL zap_engine_b0 (not signed off): 28 passed; failed: power, ir; not applicable: rebuilt, levels, faults, record

With the workload written as ``+test=workload +period_ns=8.33``, a run of those two
checks alone (``--only power,ir --record``) passed: 39.87 mW on the workload with the
main clock at 8.33 ns, and 0.197% (VDD) and 0.144% (VSS) of static drop.
