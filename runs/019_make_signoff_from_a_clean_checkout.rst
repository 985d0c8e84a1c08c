019 make signoff from a clean checkout
======================================

``make signoff`` in a fresh clone of commit 4a4fd46, with ``build`` linked to an empty
folder outside the work tree. It ran the model's self-test, the four-state reset check,
every bench run in both simulators (22 passed), synthesis, the flow to the routed A0
database, the floorplan check, the scan chain flush (8 chains passed), A0's hand-off
views, the B0 ECO round with its frozen-macro and grid check, B0's hand-off views, and
both whole sign-off runs. From the start to the end of A0's sign-off run it took 39
minutes on 8 flow threads and 8 sign-off jobs.

The rebuilt routed DEFs equal those signed off in records 017 and 018, byte for byte:

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256 of the DEF
   * - A0, ``build/flow/defs/6_final.def``
     - 260c24b36e1ddebdabc503979dd6f3ee935df5eec9e7767f9fb090af7f295db5
   * - B0, ``build/flow/b0/6_final.def``
     - 87c4604de56ded520dbc9d712d083f29bb8a0d43503ca3bc0c98212d3d9cd2f1

A0's whole sign-off run::

    PASS  bench        15 of 15 items passed, 10 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  electrical   19 of 19 items passed, 101 s
    PASS  slack        39 of 39 items passed, 101 s
    PASS  clocks       16 of 16 items passed, 166 s
    PASS  power        4 of 4 items passed, 352 s
    PASS  ir           2 of 2 items passed, 460 s
    PASS  mutants      2 of 2 items passed, 479 s
    PASS  lvs          13 of 13 items passed, 653 s
    PASS  drc          3 of 3 items passed, 1500 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zap_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are within 2% of ``runs/signoff.csv`` (the record check), so the figures of
record 017 stand for it.

B0's whole sign-off run followed (the whole ``make signoff`` took 63 minutes)::

    PASS  equiv        6 of 6 items passed, 83 s
    PASS  slack        39 of 39 items passed, 126 s
    PASS  frozen       5 of 5 items passed, 152 s
    PASS  power        4 of 4 items passed, 297 s
    PASS  ir           2 of 2 items passed, 385 s
    PASS  lvs          13 of 13 items passed, 615 s
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zap_engine_b0: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found no change to ports, pins, pin order, outline or clock tree,
and counted 641 cells added, 47 resized, 97 moved, none removed and 2,049 nets
rerouted. The goals held the period at 8.33 ns and the ECO's share of added and
resized cells at 1.09% against 4%.

What these runs leave out: layer density (the DRC check reports it unchecked), glitch
power, the 372 of the rtl check's compare points that rest on random cycles, and the
hand-off views, which no SoC tool has read yet.
