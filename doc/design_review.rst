Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. Each finding below came with a
failing case, and the plan and the specification now carry its fix. A second
reading of the plan gave six more cases, listed after the first eleven. The
last column names the bench run (``+test=NAME``) or the layout run that
covers each one.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Bin 256 had no sensitivity entry. A pure Nyquist runout with
       S^-1 of about 470 at bin 0 and gQ = 0.5 grew about 234 times per update
       until the clamp.
     - serious
     - INV entry 0 holds {S of bin 0, S of bin 256, Q of bin 0}; Q256 is a
       per-actuator register; word 0 {X0, X256} is updated in pair mode.
     - ``+test=nyquist``: constant, alternating and both, Q0 != Q256
   * - 2
     - With N0 = 1 and N1 = 2 frames arrive in timing order with no actuator
       or shift; ``rst_n`` after 60 beats leaves a frame without an end; a
       long formatter stall overruns CMPa.
     - serious
     - Header beat {actuator, shift, window} with ``fmt_first``, 128 data
       beats, ``fmt_last``; a frame that finds CMPa unsent is dropped whole,
       counted and raised on ``irq``.
     - ``+test=frames``: one actuator, unequal windows, ``rst_n`` mid-frame,
       ``fmt_ready`` low for 1.5 revolutions
   * - 3
     - Writing N = 1 and gain g mid-window of a 16-revolution window gave 16
       times the gain.
     - moderate
     - N, gain, limit and Q256 have an active set loaded at the window start
       and an update set copied at the window end.
     - ``+test=windows``: N and gain changed mid-window
   * - 4
     - With the bit mask tied high, retuning only Q rewrote every S^-1.
     - moderate
     - Register writes to INV write one field under the bit mask; narrow
       accesses get ERROR.
     - ``+test=tables``
   * - 5
     - The clear after ``rst_n`` zeroed a COR word written by firmware at
       cycle 10.
     - moderate
     - Register access to COR and INV waits until the clear ends; STATUS.CLEAR
       shows it.
     - ``+test=tables``: writes to COR0[511] and COR1[0] in the first cycle
       after ``rst_n``
   * - 6
     - After ``hresetn`` alone a stale acknowledge ended a new CTRL write
       with OKAY without performing it.
     - serious
     - Four-phase handshake; the ``clk`` side drops an access not started and
       completes a started one without ``ack``; the ``hclk`` side waits for
       ``ack`` low after reset. Minimum reset lengths derived in the
       specification.
     - ``+test=reset_hclk``: ``hresetn`` at its minimum in each handshake
       phase, CTRL write in the first cycle after release
   * - 7
     - Lookups every cycle alternating actuators halved the store's share of
       CORa and the landing grew to about 7,830 cycles.
     - serious
     - At most one lookup per actuator in any 8 cycles; register access waits
       a bounded time.
     - ``+test=workload``: lookups at the contract rate, ``land_cycles``,
       and an assertion on faster requests
   * - 8
     - A wedge that never gives a PES loaded a stale or power-up sum into
       every update; a missing wedge 511 stretched the window.
     - serious
     - Each ACC word carries a PES count; a count other than N loads as zero
       and is counted; a revolution ends where the index does not increase.
     - ``+test=missing``: wedge 77, then 511, dropped every revolution
   * - 9
     - B0's frozen table forbade the restructuring and moves that the ECO
       allows.
     - moderate
     - B0 holds logic by equivalence, keeps ports, pins, pin order, outline
       and clock tree frozen, and holds macros and grid by its own check.
     - B0 round 1 (runs record 018) moved 97 cells and resized 47, and passed
       the frozen and equivalence checks; ``make eco-probe`` restructures a
       NAND2 of B0 as AND2 and inverter and moves one cell, and both checks
       pass (runs records 020 and 023)
   * - 10
     - The centre region (0.368 mm2) was too small for the lanes (about
       0.60 mm2 at 65%).
     - serious
     - The lane region adds a column along the bank stack and a strip under
       the COR band; regions are sized from the synthesis at 65% or less.
     - Global placement: the region enlarged to 1.01 mm2 reads 56.1% (runs
       record 003); the floorplan check holds it at 65% in CI
   * - 11
     - The top bank channel's 280 nets had to turn through a 209 um strip
       already carrying 300 register nets.
     - serious
     - AHB, bridge and registers moved to the south-west corner; the lane
       column runs along the stack so every channel opens into it.
     - The floorplan check holds every bank channel open into the lane
       region. Global route (runs record 011) shows no physical overflow; its
       worst area moved to the INV channel and was cured by turning INV0

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 18

   * - #
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Shadows loaded at a window start changed N and gain before the
       finished window's update ran, so that window's sums loaded as zero or
       were learned with the new gain.
     - The active set is copied into an update set at the window end and
       held until that actuator's store has landed.
     - ``+test=windows``: settings written between the window end and the
       update
   * - S2
     - A wedge missing for a whole window kept its count from an earlier
       window and loaded a stale sum; power-up contents matched N by chance.
     - The load writes each ACC word back as zero, and ACC is cleared after
       ``rst_n``. The load takes 1,024 cycles and the landing about 6,600.
     - ``+test=missing``
   * - S3
     - The window end was seen only at the next wedge 0, one wedge late,
       which broke the four-wedge bound and the PES hold.
     - The window ends when wedge 511 of revolution N - 1 is added, with the
       wrap as fallback; each wedge interface has a two-entry PES queue;
       landing is measured from the last PES.
     - ``+test=workload``: ``land_cycles`` from the last PES taken
   * - S4
     - A register write to CORa[w] granted between the store's read and
       write of w was overwritten by the store.
     - A register access waits until the store's read-modify-writes in
       flight are written; either order is allowed.
     - ``+test=collide``
   * - S5
     - ``hresetn`` alone cleared the bridge's address and data while the
       ``clk`` side could still sample them.
     - The holding registers have no reset and change only when a transfer
       starts or an access completes.
     - ``+test=reset_hclk``
   * - S6
     - The lookup port could not refuse a request during reset, so a request
       in the first cycle after ``rst_n`` got no response.
     - New output ``cor_req_ready``, low while the ``clk`` domain is in
       reset.
     - ``+test=reset_clk``

Review of the saturation interrupt
----------------------------------

The late change of revisions A1 and B1 (specification, section Saturation
interrupt) was reviewed in the same way, by two reviewers who had the
requirements, the plan and the design of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The clamp is seen in ``read_2`` and the word is written one or two
       cycles later, behind a lookup of the same actuator, so an event taken
       with the write strobe tested wedge w's word against inc[w+1].
     - serious
     - The event is ``read_2``, ``read_act_2`` and the clamp, registered by
       the store. SATa reads as 1 two cycles after the sum stage, no later
       than DONEa of the same store.
     - ``+test=sat`` of the patched copy: both rails for each actuator, full
       scale without a clamp, lookups during the store
   * - 13
     - A spare flop on a gated clock leaf never sets while the lanes are
       idle, and the scan flush, which opens every gate, hides it.
     - serious
     - Only leaves of the ungated ``clk`` tree; the patch script refuses a
       gated leaf.
     - The script seen to refuse a gated leaf; ``+test=sat`` on the routed
       netlists of A1 and B1 in sign-off's gate-level runs, where the store
       runs with the lanes idle
   * - 14
     - The tap sits on B0's critical saturating add, which a metal-only change
       can't repair.
     - serious
     - Each clamp select is tapped on its branch with the most slack, behind a
       spare buffer or inverter, and a trial is timed on B0 before routing.
     - The trial on B0 at 8.33 ns (runs record 040); B1's sign-off
   * - 15
     - A bench of its own for SAT breaks the limit of twelve runs.
     - serious
     - The eleven runs stay and one run, ``+test=sat``, holds every case.
     - Sign-off's design and bench checks of the patched copy
   * - 16
     - A define in the RTL of A0 and B0 would change the files they rebuild
       from.
     - serious
     - The change is a patch in ``eco/`` that make applies to a copy with its
       own design description.
     - A0 and B0 rebuilt with routed DEFs equal to release 1.3's (runs
       record 040)
   * - 17
     - An event flop in the netlist patch but not in the RTL fails the
       register-by-register equivalence.
     - serious
     - The patched RTL has exactly the patch's six registers.
     - Sign-off's equiv and rtl checks of A1 and B1; ``make equiv-final``
       against the patched RTL
   * - 18
     - Taps, reset and scan enable join nets that already drive eight pins.
     - serious
     - Drivers with room are chosen by query; the script refuses a full
       driver.
     - The script seen to refuse a full driver; sign-off's fan-out, slew and
       load checks of A1 and B1
   * - 19
     - A new clock sink's wire can break the 150 ps clock slew, and new hold
       paths have no repair but spare buffers.
     - moderate
     - The nearest ungated leaf with room; hold of the new flops at the fast
       corner is timed before sign-off.
     - Sign-off's clock and hold items of A1 and B1
   * - 20
     - Rerouting a whole touched net changes Metal5, which the plan holds.
     - moderate
     - New wiring is routed in a scratch design where every other net is
       fixed, on Metal2 to Metal4, and spliced in. Nets with wiring on Via4
       or above are neither cut nor joined.
     - Sign-off's frozen check of A1 and B1 with Via4, Metal5, TopVia1 and
       TopMetal1 held

Review of the hresetn release
-----------------------------

A transfer on the first two ``hclk`` edges after ``hresetn`` rose was answered
OKAY and lost in A0 and B0, because the AHB slave and the bridge left reset
through a synchronizer two edges later (specification, section hresetn
release). The mend of A1 and B1 was reviewed in the same way, by a reviewer
who had the requirements, the plan, the documents and the patches.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A transfer sampled on the first or second ``hclk`` edge after
       ``hresetn`` rose ended with a zero-wait OKAY and no effect: a write
       was lost and a read returned zero.
     - serious
     - The slave and the bridge's ``hclk`` side take ``hresetn`` directly,
       whose release AHB-Lite puts on an ``hclk`` edge, and the release is
       timed as an AHB-Lite input; ``hsel`` is gated by the reset.
     - ``+test=reset_hclk`` of the patched copy: a write and a read on the
       first and on the second edge, each read back; sign-off's slack and
       sdc items of A1 and B1
   * - 22
     - With both resets released together, the slave's view of the ``clk``
       domain's reset (CLKRST) comes out of ``hresetn`` showing the domain
       running and then sees it in reset, so transfers up to edge 4 can end
       with ERROR and the fifth is served at the latest, where A0 served the
       third and the documents promised service on the first.
     - serious
     - ERROR is a refusal without effect, which the requirements allow. The
       documents give the rule (ERROR may come until the third edge after
       the ``clk`` domain leaves reset) and the changed first edge for the
       SoC's firmware.
     - ``+test=reset_both``: both resets together, a write on edge 1, 2, 3
       or 4 at several ``clk`` phases, judged by that rule
   * - 23
     - The bench accepted ERROR for the transfers after ``hresetn`` alone,
       so a slave that refused them passed.
     - moderate
     - The bench requires OKAY with the effect after ``hresetn`` alone, and
       puts the first transfer after each ``hresetn`` cut on the first edge.
     - ``+test=reset_hclk``, seen to fail with CLKRST's reset value
       inverted
   * - 24
     - No test drove a selected transfer while ``hresetn`` was low, so the
       ``hsel`` gate was covered by equivalence alone.
     - minor
     - The bench drives selected reads and writes while ``hresetn`` is low
       and checks that nothing changes.
     - ``+test=reset_hclk``, seen to fail without the gate

The reviewer also found sound: service after ``hresetn`` alone in each of 16
cycles of a write handshake, the 40 ns minimum of ``hresetn``, the ``rst_n``
rule, ``irq`` across ``hresetn``, test mode, the netlist patch's logic against
the patched RTL, fan-out and the timing of the release.
