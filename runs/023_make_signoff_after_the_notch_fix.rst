023 make signoff from a clean checkout after the notch fix
==========================================================

``make signoff`` in a fresh clone of commit 6ed5b12, with ``build`` linked to an empty
folder outside the work tree, took 58 minutes on 8 flow threads and 8 sign-off jobs.
It ran the model's self-test, the four-state reset check, every bench run in both
simulators, synthesis, the flow to the routed A0 database, the floorplan check, the
scan chain flush (8 chains passed), A0's hand-off views with the footprint check, the
B0 ECO round with its frozen-macro and grid check, B0's views with the footprint check,
both whole sign-off runs and the B0 probe. The later commits up to the one that adds
this record change documents only.

The rebuilt routed DEFs equal those signed off in record 021, byte for byte:

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256 of the DEF
   * - A0, ``build/flow/defs/6_final.def``
     - 856a3f2a530ddc46af4fbff116577ce3aff0082237248af2d29185a4c308a222
   * - B0, ``build/flow/b0/6_final.def``
     - 66c58bb9e14ea6d30a6386a1f2690a0136aa2c628e7dff99f3a11b0bcde29afa

From the log::

    PASS check_notch: 0 faults
    check_frozen: 61382 standard cells in A0, 0 added, 0 removed, 3 resized, 0 moved
    PASS check_notch: 0 faults
    PASS  drc          3 of 3 items passed, 1435 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zap_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 180 s
    PASS  drc          3 of 3 items passed, 1513 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zap_engine_b0: 31 passed; not applicable: rebuilt, levels, faults

The record checks found every figure within 2% of ``runs/signoff.csv``, so the figures
of record 021 stand for this run.

The B0 probe (design review, finding 9) restructured ``_043638_`` (a NAND2) as an AND2
and an inverter and moved ``_043647_`` one site east on a copy of B0::

    PASS  equiv        6 of 6 items passed, 27 s
    PASS  frozen       5 of 5 items passed, 51 s

Its frozen check counted 2 cells added, 1 removed, 3 resized and 1 moved, with ports,
pins, pin order, outline and clock tree unchanged, and equivalence proved all 5,973
registers, 106 outputs and 3,464 macro inputs equal to the frozen netlist.

What this run leaves out: layer density (record 022), glitch power, the rtl check's
compare points that rest on random cycles, and the hand-off views' use in the SoC's
tools.
