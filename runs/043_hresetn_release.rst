043 Release 1.5: A1 and B1 serve the first transfers after hresetn, and sign off
================================================================================

A transfer whose address phase was sampled on the first or second ``hclk``
edge after ``hresetn`` rose ended with a zero-wait OKAY and no effect in every
revision: ``zap_engine`` passed ``hresetn`` through ``u_reset_hclk``, and the
AHB slave and the bridge's ``hclk`` side ran on its output, which stays low
for two edges. AHB-Lite releases ``hresetn`` on an ``hclk`` edge and lets a
master start at once, so a write was lost and a read returned zero with an
OKAY response. The bridge's address and direction registers also loaded in
those cycles.

The mend
--------

A0 and B0 are released, so the mend goes into A1 and B1, which were not yet
signed off, as a second patch and a second part of the same metal-only
change (specification, section hresetn release).

- RTL (``eco/hresetn_release.patch``): ``u_reset_hclk`` removed, ``u_ahb`` and
  the bridge's ``hclk`` side on ``hresetn``, ``hsel`` ANDed with the reset in
  ``selected``, and an assertion that neither holding register loads in reset.
  The write data's load is the data state, which the reset clears.
- Netlist: the synchronizer's test bypass takes ``hresetn`` on its functional
  input, and ``hsel``'s net into the decode goes through a spare NAND2 and
  INV1 (``spare_12``, 47 um away) with a leaf of the ``hclk`` reset tree.
- Constraints (``constraints/zap_engine_revision_1.sdc``): ``hresetn``'s
  release is timed as an AHB-Lite input of ``hclk`` (4.5 ns), with recovery and
  removal, in place of the reset ports' 8.0 ns bound. The A1 and B1 sign-off
  configurations give ``hresetn`` that budget as a port, and ``hresetn``'s reset
  crossing moved to an include that only A0 and B0 read.

The first form gated the two load enables at their roots, as the fault's
description suggested. The patch script refused both: the address enable's
tree also feeds the slave's state register, and the write data enable's root
has wiring on Metal5, which the change holds. Gating ``hsel`` in the RTL's
``selected`` is the same for the holding registers and reaches the state
machine too, where the reset already holds every register.

A probe of A1's sign-off with the frozen ``crossings`` entry still in place
failed the crossings check on 61 paths from ``hresetn`` (taken as asynchronous
because an entry named it) and the sdc check on ``hresetn``'s input delay with
no port budget; both passed once the crossing entry left A1's configuration
and the port entry was added::

    FAIL  crossings    8 of 9 items passed, 58 s
            fail unlisted/func: 61 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_bridge.write_hold (hclk)
    FAIL  sdc          22 of 23 items passed, 168 s
            fail input_delay/func: hresetn: no [[timing.port]] gives input_ns
    PASS  crossings    8 of 8 items passed, 27 s
    PASS  sdc          23 of 23 items passed, 156 s

Goals of the metal-only change
------------------------------

Release 1.4's A1 and B1 failed their goals with 2 cells added and 5 removed.
The count is taken over instances with a connected pin: two tie-high cells of
A0 had no output net and were wired as the SAT set's constant, and five tie
nets were removed once the change took their last load. The SAT flop's hold
multiplexer now keeps SATa from the flop's own output, which is high whenever
it is kept, and emptied tie nets stay on their tie cells. The same probe read::

    PASS  frozen       11 of 11 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  rtl          7 of 7 items passed, 339 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 111

Equivalence passes with the synchronizer's two flops still in the netlist,
driving only scan chain 7.

Review and bench
----------------

A review of the mend (design review rows 21 to 24) found that with both resets
released together the slave's view of the ``clk`` domain (CLKRST) comes out
of ``hresetn`` showing the domain running and then samples it in reset, so
at the bench's ``clk`` phases the first three edges end with ERROR, without
effect, and the fourth is served, where A0 served the third. ERROR is a refusal without effect, so the
documents now give the rule and the changed first edge. The bench now requires
OKAY with the effect after ``hresetn`` alone, puts the first access after every
``hresetn`` cut on the first edge, drives selected transfers during
``hresetn``, judges both resets together at three ``clk`` phases, and releases
``rst_n`` with ``test_mode`` at 1. The patched copy's first mutant draw had
left the reset bypass of the ``clk`` synchronizer alive (``test_mode`` stuck at
0); the ``test_mode`` step catches it.

The bench's new checks were seen to fail on the copy without the mend::

    BENCH FAIL [5668.2 ns] write 0044 at hclk edge 1 after hresetn ended OKAY and was lost: read back 00001916, expected 00004c43
    BENCH FAIL [6028.2 ns] read 0044 at hclk edge 1 after hresetn ended OKAY with false data 00000000, the register holds 00002e71

and on copies with CLKRST's reset value inverted, without the ``hsel`` gate
(the RTL's assertion first), and with the bypass stuck off::

    write 0044 on hclk edge 1 after hresetn alone ended ERROR, expected OKAY
    read 0068: 00001002, expected 07ffffff; the writes and reads driven to it during hresetn changed it
    cor_req_ready low after clk edge 1 since rst_n rose, test_mode 1, due high from edge 1

Removing ``clk_in_reset`` from the slave's refusal does not fail the bench:
such a transfer is still refused with ERROR one cycle later, from its data
phase, which the rules allow.

Results
-------

The patch script chose the same cells on A0's and B0's databases, 35 spare
cells of thirteen clusters; each route was clean at the first try (74 nets
routed whole, 34 given a branch). The flow's timing after the splice:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup, slow (clk, hclk)
     - Hold, fast
   * - A1, 8.70 ns
     - +0.330, +2.104
     - +0.067
   * - B1, 8.33 ns
     - +0.198, +2.104
     - +0.066

``make sat-trial`` on B0 gave the event registers +0.224 ns and every
``entry_sum`` end +0.391 ns, as before. ``make sat-refusals`` saw both
refusals, ``make sat-checks`` passed (8 chains flushed on each revision, 35
spares used, 72 whole clusters left with a reach of 356.5 um),
``make sat-gate`` set SAT0 and SAT1 with the lanes idle on both routed
netlists, and ``make equiv-final-sat`` proved both routed netlists equal to
the patched RTL. The views of A1 and B1 passed their footprint, ports and pins
checks. The copy's function sign-off passed (bench, coverage, mutants).

A0 and B0, whose RTL, scripts and routed DEFs are release 1.3's (md5
55744ead... and 6931e000...), were signed off again in the development build
with the configurations of this release: ``SIGNOFF PASS`` for both, every
figure within 2% of ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 2166 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zap_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2250 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS zap_engine_b0: 31 passed; not applicable: rebuilt, levels, faults

Clean run of A1 and B1
----------------------

``make signoff-sat SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
93c28c5 with ``build`` linked to an empty folder. It rebuilt A0 and B0 from
the RTL (routed DEFs equal to release 1.3's), made A1 and B1 (routed DEFs
byte for byte those of the development build, md5 99e026c4... and
cd4cd19a...), and ran every stage up to both whole sign-off runs in about 42
minutes; the sign-off runs took 41 more. Every check of A1 and B1 passed, and
both verdicts failed only on the six rows of ``signoff/pending`` that release
1.4 had left, under which nothing failed any more::

    PASS  frozen       11 of 11 items passed, 376 s
    PASS  mutants      2 of 2 items passed, 787 s
    PASS  lvs          13 of 13 items passed, 1253 s
    FAIL  goals        9 of 11 items passed, 0 s
            fail pending/cells_added: nothing fails under the pending row zap_engine_a1:goals:cells_added: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row zap_engine_a1:record: remove the row
    SIGNOFF FAIL zap_engine_a1 (not signed off): 28 passed; failed: goals, record; not applicable: lock, rebuilt, levels, faults
    SIGNOFF FAIL zap_engine_b1 (not signed off): 28 passed; failed: goals, record; not applicable: lock, rebuilt, levels, faults

The run wrote both revisions' figures to ``runs/signoff.csv``, and ``make``
stopped before the checks that follow the sign-off runs. Those were then run
in the same clone on its sign-off results, and all pass: the views' model
slack (within 64 ps), SPEF and SDC, the correlation with the flow (setup
residuals -0.088 to 0 ns on A1, -0.117 to +0.004 ns on B1), the fill's effect,
the worst paths and the clock insertion. The lock check had nothing to compare
in that clone's folder (N/A). The pending rows were then removed, the recorded
figures committed (e684733), and both whole runs repeated in the development
build on the same DEFs and netlists, with the record compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - A1, 8.70 ns
     - B1, 8.33 ns
   * - Setup slack, slow corner (func, shift)
     - +0.379, +0.373
     - +0.214, +0.383
   * - Hold slack, fast corner
     - +0.068
     - +0.068
   * - With the fill as grounded metal, setup and hold
     - +0.245, +0.075
     - +0.069, +0.074
   * - Workload power, static IR drop
     - 38.7 mW, 0.184%
     - 40.4 mW, 0.192%
   * - Port skew, clock slew at typical, clk skew at slow
     - 0.269 ns, 128 ps, 0.762 ns
     - 0.269 ns, 128 ps, 0.762 ns
   * - Coverage, mutants (all, control)
     - 99.3%, 99.1%; 93.3%, 90.0%
     - the same
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 111
     - 0, 0, 0, 0; 111
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

The worst setup path of both revisions now ends at actuator 1's event
register, from COR1's read data through the saturating add and the clamp
tap: +0.379 ns on A1 and +0.214 ns on B1, against +0.224 ns in B0's trial
before routing. The worst hold path is A0's, at INV0's address pin
(+0.068 ns). The four mutants that survive are A0's (6, 8, 98 and 106); the
fifth of release 1.4 is gone with the new draw.

``make density-sat`` on the development build's filled GDSs (the same fill
rules and DEFs) fails, as ``make density`` does on A0 and B0, only on the
windows that straddle the notch and on TopMetal2, and
``flow/density_table.py`` finds no window under its minimum inside the L, the
lowest Metal4 at 28.5% (A1) and 28.9% (B1).

Both whole runs in the development build, at e684733::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 432 s
    PASS  drc          3 of 3 items passed, 2718 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zap_engine_a1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2666 s
    SIGNOFF PASS zap_engine_b1: 31 passed; not applicable: rebuilt, levels, faults

Not run at this release: ``make signoff`` (A0 and B0) from a clean checkout,
and the project's checks after A0's and B0's sign-off runs (views,
correlation, fill effect), whose inputs are release 1.3's.
