031 Release run of 1.0
======================

``make signoff`` in a clean clone of commit bfb19ce, the release commit, with
``build`` linked to an empty folder and no flags, so that sign-off's record check
compared every main figure with ``runs/signoff.csv`` as recorded by record 030. It
took 63 minutes and ended with exit 0::

    SIGNOFF PASS zap_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS zap_engine_b0: 31 passed; not applicable: rebuilt, levels, faults

Both routed DEFs are those of records 028 and 030 byte for byte (md5 of the DEF: A0 2367211c...,
B0 25831838...), so every figure of record 030 stands: setup +0.357 ns at 8.70 ns
and +0.247 ns at 8.33 ns, hold +0.093 ns, the worst paths and the clock insertion
table. The project's own scripts passed as in record 030: model self-test,
four-state reset check, every bench run in both simulators, floorplan check, scan
flush of the 8 chains, notch check, ports and pins of both revisions' views, B0's
frozen check, the views against sign-off (slack, SPEF, SDC), the correlation of
the flow with sign-off, and the B0 probe. The landing check (``.ci/run``) passed
in a clean clone with an empty home folder in 4 minutes.

Not checked: the views by the SoC's own tools, and density in DRC (record 022).
