026 Mutant survivors 108 and 98
===============================

Two survivors of draw 1 (record 009) were given tests: mutant 108, the load
step leaving one cycle early, and mutant 98, bit 11 of actuator 1's window
counter stuck at 0. Each test was seen to fail on a hand-made copy of its
mutant under ``build/``, run with ``RTL_DIR`` pointing at the copy, and to pass
on the RTL in both simulators.

Mutant 108
----------

The early exit moves the whole update, the store and the frame one cycle
earlier. No limit is that tight, so we measured the schedule of a window that
meets no other work and wrote it as a rule: the specification's section
Schedule of a window alone gives every step from the last PES to the frame
header, and the interface specification's section Update timing gives what the
ports show. The frame header is taken at the 4,170th ``clk`` edge after the
last PES, and every update takes 1,585 cycles (UPD_CYCLES).

``+test=windows`` now ends one window of each actuator alone, with its last
PES at the real wedge rate, no lookups and the formatter always ready, and
checks the header cycle by equality. Every UPD_CYCLES read in the bench must
now equal 1,585, where it only had a lower bound before. On the copy with
``wedge_count[9] && word_valid`` the windows run failed in both simulators::

    landing: actuator 0 header taken 4169 cycles after the last PES of its window
    BENCH FAIL [749622.6 ns] actuator 0: header taken 4169 cycles after the last PES, the schedule gives 4170
    landing: actuator 1 header taken 4169 cycles after the last PES of its window

Mutant 98
---------

The counter needs 2,048 windows to set bit 11, which is far over the bench's
time budget. The new run ``+test=windows_wrap`` uses a preload top,
``zap_preload_tb``, which wraps the bench and sets both counters from the
falling ``clk`` edge after edge 700 (after the ACC clear, before the first
PES): WINDOWS0 to FFFE and WINDOWS1 to 07FE. Three windows of each actuator
follow, and WINDOWS is read after each landing. The frame headers carry the
counts too, so both are checked through FFFF, 0000, 0001 and 07FF, 0800,
0801. The run takes 0.1 s in Verilator and 0.3 s in the simulator.

On the copy that holds bit 11 of actuator 1's counter at 0, the run failed in
both simulators::

    BENCH FAIL [161428.2 ns] read 0070: 00000000, expected 00000800 under mask ffffffff
    BENCH FAIL [236778.2 ns] read 0070: 00000001, expected 00000801 under mask ffffffff
    BENCH FAIL [241342.5 ns] unexpected frame header 80000001 (actuator 1 window 1)

Run with the plain bench top, it fails at once on the missing preload.

The run is in ``tb/run.sh`` but not in sign-off's run list, so mutant 98 stays
a sign-off survivor. Sign-off's bench must not reach inside the design, and
its gate and mutant benches are built on flattened netlists, in which the
counter has no name the preload could use.

Sign-off figures
----------------

``signoff run signoff/zap_engine.toml --only lock,design,bench,coverage,mutants -j 4
--out build/signoff_function``, before at commit bdc8d61 and after at d3e82dc::

    PASS  bench        15 of 15 items passed, 14 s
    PASS  mutants      2 of 2 items passed, 186 s
        note: survivor 98 (control): rtl/zap_wedge.sv:249: u_wedge1.windows[11] stuck at 0 (Yosys's $aldff, pin Q, bit 11 of 16)
        note: survivor 106 (control): rtl/zap_sequencer.sv:298: the case match for 'if (!store_reading && !clearing) begin' stuck at 0, in the logic of u_sequencer.write_count
    figures: bench_update_cycles=1585 bench_land_cycles=6554 bench_lookup_cycles=3

.. list-table::
   :header-rows: 1

   * - Commit
     - All mutants
     - Control mutants
     - Survivors of draw 1
     - Bench time (Verilator)
   * - bdc8d61, before
     - 28 of 30
     - 17 of 20
     - 6, 8, 98, 106, 108
     - 2.50 s
   * - d3e82dc, after
     - 28 of 30
     - 18 of 20
     - 6, 8, 98, 106
     - 2.55 s

Mutant 108 is now caught by ``+test=windows``. Mutant 106 is still undecided,
because its equivalence proof timed out again. Coverage is unchanged at 99.3% of
lines and 99.1% of branches.

The lock check failed after the change, because the locked limits file differs
from the one on this branch, which the branch does not touch. Gate-level
simulation was not run. The exact schedule holds only for a window alone, so
the landing under lookups and a busy formatter is still held only by the 7,486
cycle limit. The preload top names the counter register, so renaming it in the
RTL would stop that run from building, which fails the run rather than passing it.
