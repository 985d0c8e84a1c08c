039 Release run of 1.3, with spare cells, signed off
====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit f9fba39,
with ``build`` linked to an empty folder. It took 143 minutes and ended
with exit 0. Every stage was rebuilt from the RTL with the spare stage of
runs record 038 at a grid pitch of 170 um. ``runs/signoff.csv`` was written
again.

::

    PASS  lvs          13 of 13 items passed, 2155 s
    PASS  drc          3 of 3 items passed, 4405 s
    SIGNOFF PASS zap_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lvs          13 of 13 items passed, 2287 s
    PASS  drc          3 of 3 items passed, 4569 s
    SIGNOFF PASS zap_engine_b0: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own scripts that ``make signoff`` runs all passed: the model
test, the four-state reset check, every bench run, the floorplan check with
the spare targets, the scan flush, the spare check on both routed DEFs, the
notch check on both views, the views checks (ports, pins, model slack within
64 ps, SPEF, SDC), the correlation with sign-off, the fill's effect, the B0
probe and ``make equiv-final`` (both routed netlists EQUIVALENT to the RTL).
``make density`` was not run; ``flow/density_table.py`` was, on both filled
GDSs.

The first release run, at 77fe711, was stopped after the flow: A0's routed
repair had left two ends at INV0's bit-mask pins (``A_BM[28]``, ``A_BM[31]``)
at -0.033 ns of hold on the fast wires, and B0 kept them. The hold rounds,
aiming at 2% of the period, added cells that did not route round the macro's
pins and were put back. A last hold pass aiming at 0.03 ns (commit f9fba39)
then kept its second round, and the flow's fast hold came out at +0.067 ns.

Spares
------

::

    PASS  85 spare clusters of 12 cells each, 1020 spare cells and 425 ties
    PASS  no spare cell in the notch, a macro's halo or within 30 um of a signal pin
    PASS  every spare input on a tie cell and every spare output open
    PASS  every logic cell within 200 um of a whole spare cluster (61520 cells, farthest 191.6 um, rebuffer14166; 0 beyond)

These are the lines of ``make spare-check`` on A0's routed DEF; B0's are the
same. At placement the farthest cell was 189.2 um from a whole cluster.
``check_frozen.py`` found the 1,445 spare cells and ties of A0 unchanged in
B0. The B0 round resized 22 cells and moved 54, 0.04% of A0's 61,520 standard
cells with the spares left out (sign-off's ``eco_changed_share`` 0.00036).
``make views`` and ``make views-b0`` wrote a spare map of 1,445 lines each.

Before and after
----------------

Sign-off's figures unless marked; release 1.2 is runs record 037.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, A0 / B0
     - Release 1.3, A0 / B0
   * - Synthesized cells
     - 48,867
     - 48,867
   * - Spare cells, ties
     - none
     - 1,020, 425
   * - Placed cells (fill aside)
     - 61,868 / 61,871
     - 62,965 / 62,965 (61,520 standard cells and 1,445 spare cells and ties)
   * - Cell area, utilization of the core
     - 913,565 um2, 47.09%
     - 923,439 um2, 47.34%
   * - Setup, slow corner
     - +0.357 / +0.247 ns
     - +0.374 / +0.259 ns
   * - Hold, all corners
     - +0.093 / +0.093 ns
     - +0.068 / +0.068 ns
   * - clk skew, mean insertion, slow corner
     - 0.828 / 0.827 ns, 2.281 ns
     - 0.762 / 0.761 ns, 2.199 / 2.200 ns
   * - Port skew, clock slew at typical
     - 0.301 ns, 124 ps
     - 0.269 ns, 128 ps
   * - Workload power, worst static IR drop
     - 38.7 / 40.4 mW, 0.162% / 0.169%
     - 38.6 / 40.3 mW, 0.184% / 0.192%
   * - Leakage power
     - 0.013 mW
     - 0.013 mW
   * - Lowest 800 um window inside the L (``density_table.py``)
     - 28.5% / 28.3% (Metal4)
     - 28.5% / 28.9% (Metal4)
   * - Worst setup and hold with the fill as grounded metal
     - +0.266, +0.108 / +0.124, +0.109 ns
     - +0.273, +0.075 / +0.157, +0.074 ns
   * - Flow against sign-off, 100 worst ends
     - -0.103 to +0.010 / -0.125 to +0.010 ns
     - -0.117 to +0.007 / -0.117 to +0.007 ns

The cell area rose by 1.1% and the leakage by 0.02 uW, too little to
show in the workload power. The IR drop rose by 0.02 points, with the power
unchanged, so it follows the new placement of the logic rather than the
spares. Hold lost 0.025 ns: the worst end moved from CMP0's data pin to INV0's
address pin, the area where the first run's hold misses were.

The worst paths moved. In release 1.2 A0's worst setup path ran through the
gain multiply, B0's through the store's saturating add, and hold ended at
CMP0. Here A0's runs from ``u_sequencer.state[1]`` to
``u_banks.wdata_q[2]`` (+0.386 ns in ``func``; +0.374 ns is the ``shift``
mode's), B0's from ``u_correction.issue_ptr[1]`` to
``u_compress.fill_issue[9]`` (+0.259 ns), and hold from
``u_sequencer.inv_addr_q[0]`` to INV0's ``A_ADDR[0]`` (+0.068 ns). No spare
lies on any path; they moved with the placement that legalizing the clusters
shifted and with the tree built on it. The tree happened to come out with
less skew than release 1.2's.

Not checked
-----------

- ``make density`` (the kit's rules by sign-off's DRC with density on) was not
  run on this fill, for time; ``flow/density_table.py`` found no window under
  its minimum inside the L on either GDS.
- No change has used a spare yet, so the metal-only procedure of the
  specification, section Spare cells, has not been exercised.
