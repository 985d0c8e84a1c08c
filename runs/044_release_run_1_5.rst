044 Release run of 1.5, all four revisions signed off
=====================================================

``make signoff signoff-sat`` in a clean clone of commit f2512b5, placed beside
the project's own checkout so that the lock check compares, with ``build``
linked to an empty folder and without ``--record``, so that the record check
compares every figure with ``runs/signoff.csv``. It ran from 17:14 to 19:37
UTC on 2026-12-25 (143 minutes) and ended with exit 0. Every stage of A0 and
B0 was rebuilt from the RTL, and A1 and B1 from the patched copy on those
databases.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2599 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zap_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2659 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zap_engine_b0: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 550 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zap_engine_a1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 521 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zap_engine_b1: 31 passed; not applicable: rebuilt, levels, faults

Each of the four runs passed its lock check. The project's own scripts that
the two targets run all passed: the model tests of both copies, the
four-state reset check, every bench run of both copies, the floorplan check,
the scan flush, the spare checks, the patch's trial on B0 and its two
refusals (a gated clock leaf and a full driver), the patch's own checks and
its gate-level run with the lanes idle, the views and their checks against
sign-off, the correlation with sign-off, the fill's effect, the B0 probe,
the worst paths, the clock insertion and the equivalence of all four routed
netlists with their RTL (``EQUIVALENT``). ``make density`` and ``make
density-sat`` are not part of these targets and were not run.

The routed DEFs are byte for byte those of the release's earlier runs (A0
``55744ead``, B0 ``6931e000``, A1 ``99e026c4``, B1 ``cd4cd19a`` by MD5).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - A1
     - B1
   * - Setup, slow corner (ns)
     - +0.374
     - +0.259
     - +0.373
     - +0.214
   * - Hold, all corners (ns)
     - +0.068
     - +0.068
     - +0.068
     - +0.068
   * - Power at the workload (mW)
     - 38.6
     - 40.3
     - 38.7
     - 40.4
   * - Setup with the fill grounded (ns)
     - +0.273
     - +0.157
     - +0.245
     - +0.069
   * - Flow against sign-off, 100 worst setup ends (ns)
     - -0.117 to 0.000
     - -0.117 to +0.003
     - -0.088 to 0.000
     - -0.117 to +0.004
   * - clk skew at the flops, slow corner (ns)
     - 0.762
     - 0.761
     - 0.762
     - 0.762

Before this run the release's sign-off rested on runs in the development
build (runs record 043): the clean run of A1 and B1 there had failed its
verdicts on stale pending rows and compared no lock, and A0 and B0 had not
been rebuilt by ``make signoff``. This run closes both points.
