025 make signoff with the views check
=====================================

``make signoff`` in a fresh clone of commit 51f5929, with ``build`` linked to an empty
folder outside the work tree, took 58 minutes on 8 flow threads and 8 sign-off jobs.
Since record 023 the bench checks that the two INV reads timed into a learning update
really wait, the two benches share their port declarations, and ``make views`` and
``make views-b0`` check the views against each other. The RTL, constraints and flow
scripts are those of record 023.

The rebuilt routed DEFs equal those of records 021 and 023, byte for byte (A0
856a3f2a..., B0 66c58bb9...). From the log::

    check_views: 38 ports in the netlist, 0 differences in the LEF and Liberty
    check_views: slow, 240 ports, largest difference 0.0055 ns
    check_views: typ, 240 ports, largest difference 0.0029 ns
    check_views: fast, 240 ports, largest difference 0.0027 ns
    PASS  gatesim      22 of 22 items passed, 273 s
    PASS  mutants      2 of 2 items passed, 557 s
    SIGNOFF PASS zap_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check_frozen: 61382 standard cells in A0, 0 added, 0 removed, 3 resized, 0 moved
    SIGNOFF PASS zap_engine_b0: 31 passed; not applicable: rebuilt, levels, faults

B0's views gave 5.6, 2.9 and 2.7 ps. The record checks found every figure within 2% of
``runs/signoff.csv``, and the five mutant survivors are those of record 021. The B0
probe passed its equivalence and frozen checks as in record 023.

Views check
-----------

At each corner, in a session of its own, every data port is timed twice with the same
constraints: clocks propagated, the SDC's derates, a delay of zero on the port's own
clock, no driving cell, 15 fF of load. One session reads the routed database with the
views' SPEF, the other the Liberty model inside a wrapper. A port whose setup or hold
slack differs by more than 10 ps fails, as does any port of the LEF or a Liberty model
that differs from the netlist in name, direction or width. Before the models' clock
tree arcs were applied by propagating the clocks in the wrapper, the two sides differed
by the insertion delay (1.8 ns at the slow corner), which the integration notes now
point out.

The check was seen to fail on the views of record 023 altered by hand: with the slow
model copied over the fast one, 478 port checks failed (hold of ``cor_req_wedge[4]``
read -1.584 ns through the model against -0.756 ns), and a LEF pin renamed from ``irq``
gave two port faults.

Bench checks
------------

The INV read of ``+test=tables`` must take at least 40 ``hclk`` cycles; it takes 149,
and an uncontended one 16. The INV read that ``hresetn`` cuts in ``+test=reset_hclk``
must still be waiting 30 ``hclk`` cycles into its data phase. With each delay moved
off the update (100 ``clk`` cycles after the last PES instead of 1,800 and 1,760, or
0 and 4,000 for the cut read), the run failed. This closes the bench weakness of
record 009 on these two collisions.

A later commit moved the corner libraries into ``flow/corner_libraries.tcl``. The A0
views written with it from this run's database were byte for byte the same, and the
views check gave the same figures; ``make signoff`` was not run again for it.

What this run leaves out: layer density (record 022), glitch power, the rtl check's
compare points that rest on random cycles, and the SoC's own tools reading the views.
