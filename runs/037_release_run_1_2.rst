037 Release run of 1.2, signed off
==================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 6b589a5,
with ``build`` linked to an empty folder. It took 105 minutes and ended with
exit 0. Both routed DEFs are those of records 030 to 036 byte for byte (md5
2367211c... A0, 25831838... B0), and ``make equiv-final`` proved both routed
netlists equal to the RTL. ``runs/signoff.csv`` was written again and is
unchanged, since the DEFs are.

::

    PASS  lvs          13 of 13 items passed, 1502 s
    PASS  drc          3 of 3 items passed, 3099 s
    SIGNOFF PASS zap_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lvs          13 of 13 items passed, 1563 s
    PASS  drc          3 of 3 items passed, 3162 s
    SIGNOFF PASS zap_engine_b0: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own scripts that ``make signoff`` runs all passed: the model
test, the four-state reset check, every bench run, the floorplan check, the
scan flush, the notch check on both views, the views checks (ports, pins,
model slack within 55 ps, SPEF, SDC), the correlation with sign-off, the
fill's effect and the B0 probe. Figures that match record 033 are not
repeated here.

.. list-table:: Fill's effect at every endpoint that both timers report (ns)
   :header-rows: 1

   * - Revision, mode
     - Setup
     - Setup with fill
     - Hold
     - Hold with fill
   * - A0 func, 8.70 ns
     - +0.357
     - +0.266
     - +0.093
     - +0.108
   * - A0 shift, 40 ns
     - +0.536
     - +0.469
     - +0.093
     - +0.108
   * - B0 func, 8.33 ns
     - +0.247
     - +0.124
     - +0.093
     - +0.109
   * - B0 shift, 40 ns
     - +0.597
     - +0.530
     - +0.093
     - +0.109

Density
-------

``make density`` ran after the sign-off runs of record 036, on that run's
filled GDSs (50 minutes, exit 0). Their own fill equals this run's line for
line. As in record 035, the kit's rules flag no global minimum of Activ or
Metal1 to Metal5, only TopMetal2's (the SoC's layer), and only the windows
that straddle the notch (eight on Activ and Metal1, nine on Metal2 to
Metal5), each with its part inside the L over 25%:

.. list-table:: Lowest flagged window's part inside the L, A0 (B0)
   :header-rows: 1

   * - Layer
     - Window corner (um)
     - Part of the window inside the L
     - Ratio inside the L
   * - Activ
     - (1600, 800)
     - 11.0%
     - 33.0% (33.0%)
   * - Metal1
     - (1600, 817.84)
     - 8.8%
     - 38.1% (37.9% at (1600, 400))
   * - Metal2
     - (1200, 400)
     - 73.5%
     - 33.4% (33.4%)
   * - Metal3
     - (1200, 400)
     - 73.5%
     - 32.3% (32.4%)
   * - Metal4
     - (1200, 400)
     - 73.5%
     - 28.5% (28.3%)
   * - Metal5
     - (1200, 400)
     - 73.5%
     - 30.0% (30.7%)

``flow/density_table.py`` on this run's filled GDSs gives the figures over the
L, the SRAMs and the logic in the integration notes, section Fill and density.
The density runs ended 8 minutes after this run's sign-off runs had started,
while those ran their first checks. They were started with a raised OOM
score, so that they and not a sign-off run would be stopped if memory ran
out, and nothing was stopped.
