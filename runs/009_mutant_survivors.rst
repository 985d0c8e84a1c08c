009 Mutant survivors and the tests added for them
=================================================

Two draws of sign-off's mutants (``--seed`` 1 and 2) after the bench of
record 008. Each survivor was read against the RTL to find a behaviour at
the ports; where one exists a test was added and seen to fail on a hand-made
copy of the mutant, under ``build/``.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Outcome
   * - 1, 6
     - INV enable register never reset
     - no port effect: an extra read of INV address 0 while ``rst_n`` is low,
       whose data nothing reads before the clear
   * - 1, 8
     - compressor grant ignores actuator 1's read hits
     - not reachable at the contract's lookup rate: the read pass ends about
       2,000 cycles before that actuator's next store
   * - 1, 98
     - bit 11 of actuator 1's window counter stuck at 0
     - needs 2,048 windows (about 7.5 M cycles, 36 s in Verilator); over the
       bench's time budget
   * - 1, 106
     - sequencer write counter not cleared on leaving its wait state
     - equivalent: the counter is already 0 there; the proof timed out
   * - 1, 108
     - load exit one cycle early
     - moves the landing by about one cycle, which no limit fixes; the
       landing figure did not change
   * - 2, 93
     - bridge write flag reloaded during an access
     - killed by ``+test=reset_hclk``: an INV read cut by ``hresetn`` is
       followed by a write, and the table must be unchanged
   * - 2, 100
     - compressor shift loaded while a frame waits
     - killed by ``+test=frames``: a frame held behind a stalled one keeps its
       own shift in its header
   * - 2, 10
     - INV1 read register loads every cycle
     - no port effect: the macro holds its output between reads
   * - 2, 95
     - frame order on a tie stuck
     - not reachable: two read passes never end in one cycle

.. list-table::
   :header-rows: 1

   * - Draw
     - All mutants
     - Control mutants
     - Bench time
   * - seed 1
     - 28 of 30 (2 survivors)
     - 17 of 20 (3 survivors)
     - 2.5 s
   * - seed 2
     - 29 of 30
     - 19 of 20 (1 set aside by sign-off)
     - 2.7 s

Coverage over all runs is 99.3% of lines and 99.1% of branches. The
four-state reset bench passes in three reset orders and failed on three copies
with one control output's reset removed (``fmt_valid``, the lookup select,
``hresp``); a missing ``hresp`` reset showed only in one order, because the
simulator's X handling resolved the AHB state through its ``case`` default.

Known weaknesses of the bench: two INV collisions are timed by a fixed delay
with about 80 cycles of margin, so a schedule change could make them pass
without colliding; no run reaches the high bits of WINDOWS or the saturation
of DROPPED and UPD_CYCLES; frame drops are not in the model, so the expected
DROPPED counts are typed into the cases.

Record 026 adds a run that takes WINDOWS through its high bits from a preload, and an exact check that catches mutant 108.
