038 Spare cells in the base layers
==================================

Release 1.3 adds spare cells to both revisions (specification, section Spare
cells). The spare stage (``flow/spares.tcl``) runs in the placement step after
the scan chains are stitched. We tried it first on the placed database of
release 1.2 (runs record 037), where each trial takes about ten seconds, then
through the whole flow three times in ``build/`` and once more to global route
in a clone of its own. The figures below are the flow's own; sign-off's come
from the release run (runs record 039).

Stage trials on the placed database
-----------------------------------

- In the first trial no cluster stood in the lane region: the legalizer keeps
  cells out of a region whose group they are not in, and moved each cluster
  there up to 480 um to the region's edge. A cluster now lies wholly inside or
  wholly outside a region and joins the group of the one it lies in.
- Sixteen cells a cluster (two flops, two NAND2, NOR2 and inverters) with the
  cluster centres held to 175 um gave 79 to 100 clusters, 1,264 to 1,664 spare
  cells, over the statement's 1,000. One cell of each of the twelve types
  gives 972 to 1,020.
- Spares put in before the stitched design was legalized saw cells that global
  placement had left over macros, and added clusters for them; 15 such cells
  could not be reached at all. The stage now runs between two legalizations.
- Variables that the stage's procedures share must be global, since the flow
  sources a hook inside a procedure.

The grid pitch was tried from 160 to 195 um. Every pitch needs clusters added
in the closed ends of the bank channels, where the read registers lie up to
780 um from the channel's mouth, so the count stays between 83 and 106.

Whole runs
----------

.. list-table:: The flow's own timing, setup at the slow corner, hold at the fast one (ns)
   :header-rows: 1

   * - Run
     - Spares
     - A0 routed, setup 8.70 / hold
     - A0 routed at 8.33
     - B0 after its round, setup / hold
     - clk skew, routed
   * - Release 1.2 (record 037)
     - none
     - +0.298 / +0.096
     - -0.072
     - +0.198 / +0.096
     - 0.87
   * - 1: pitch 170 um, logic cells only, spares free
     - 81 clusters, 972
     - +0.376 / +0.138
     - +0.006
     - +0.249 / -0.004
     - 0.61
   * - 2: pitch 160 um, rows as well, spares locked
     - 84 clusters, 1,008
     - +0.215 / +0.037
     - -0.155
     - +0.201 / +0.037
     - 1.29
   * - 3: pitch 170 um, rows as well, spares locked (to global route)
     - 85 clusters, 1,020
     - +0.595 at global route
     - +0.225 at global route
     -
     - 0.81 at global route

Run 1 showed three faults:

- Later legalizing (the tree, the repairs) had moved 35 spares into the 30 um
  entries of signal pins, such as ``spare_00_nand2_1_0``, 9 um east into the
  entry of ``clk``. The stage now locks the spares once they are legalized,
  and the B0 round fails if the A0 database holds a spare that is not locked.
- A hold buffer (``hold23978``) added by the repairs stood 199.2 um from a
  whole cluster, 0.8 um inside the limit, in a gap where no logic cell had
  been at placement. The reach is now also held over points every 30 um along
  every eighth row, so cells added later find a cluster too.
- B0's round left one end at -0.004 ns of hold on the fast corner's wires. Its
  slew and load rounds judge hold on the slow corner's wires only, and a slew
  buffer had sped a short path. The round now repairs hold again after them.

Run 2 closed both revisions in the flow, but ``clk`` came out with 1.29 ns of
skew. A partial sign-off (``--only`` slack, clocks, electrical, equiv and the
layout checks that need no GDS) failed on two clock items:

::

    fail port_skew/func/slow_1p08V_125C/clk: 0.65195 ns (at most 0.5), u_banks.u_buf4.rdata[49]$_DFFE_PP_/CLK at 3.113, mean 2.461; 2 of 244 port registers over
    fail slew/func/typ_1p20V_25C: 158.64 ps (at most 150), u_sequencer.inv_rdata[13]$_DFFE_PP_/CLK; 4 of 5973 pins over

The tree builder had put registers in the BUF4 and BUF0 channel and below
BUF4 under one level-8 buffer (``clkbuf_8_4_0_clk``), with its parent below
BUF4. BUF4 blocks Metal1 to Metal4, so each of those wires ran 600 um round
the macro's east end: 0.86 ns on the parent's net, with 0.43 pF on a fan-out
of three. The builder plans its wires straight, so whether a branch straddles
a bank depends on small moves of the registers. The clock-tree method stays as
released, so we did not change the builder's settings. Two runs to global
route that differ from run 2 in one setting each both gave 0.81 ns of skew:
spares left free (the lock is needed, see above) and the pitch at 170 um,
with the lock and the rows. The release takes the second. The tree's
sensitivity to small moves stays a weakness of the method.

Checks
------

The floorplan check of run 3's placed design:

::

    PASS  85 spare clusters of 12 cells each, 1020 spare cells and 425 ties
    PASS  no spare cell in the notch, a macro's halo or within 30 um of a signal pin
    PASS  every spare input on a tie cell and every spare output open
    PASS  every logic cell within 200 um of a whole spare cluster (59668 cells, farthest 189.2 um, _074859_; 0 beyond)

It was seen to fail on bad inputs: with cluster 40 taken out of run 2's
placed DEF, 135 cells lay beyond 200 um (farthest 287.0 um); with one XOR2 of
cluster 10 taken out of run 1's, that cluster was listed as short.

The project's equivalence check proved the netlist after global placement,
spares included, equal to the RTL (run 1), and the scan flush passed on all
eight chains, with the 81 spare flops off the chains. On run 2's A0 sign-off's
placement, structure, antenna, equiv, electrical, slack, constrained, gatesim,
rtl and routing checks passed, and on its B0 the structure, frozen, equiv,
electrical and slack checks; only clocks failed, as above (B0's goals need the
bench figures, which a partial run leaves out). No sign-off entry names the
spares.
