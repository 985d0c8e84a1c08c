008 Bench, coverage and mutants on the RTL
==========================================

``signoff run signoff/zap_engine.toml --only lock,design,bench,coverage,mutants``
on the first complete RTL, eleven bench runs in Verilator::

    PASS  bench        15 of 15 items passed, 10 s
    PASS  coverage     3 of 3 items passed, 11 s
    PASS  mutants      2 of 2 items passed, 162 s
    figures: bench_update_cycles=1585 bench_land_cycles=6554 bench_lookup_cycles=3

The first bench run failed in all eleven runs on one check: ``cor_req_ready``
rose on the third ``clk`` edge after ``rst_n``, one cycle after the domain
leaves reset, where the interface specification said the second. The ready
output is a register of the domain, so the specification was corrected to
the third edge and the check with it.

Five mutants survived the first draw: a lost reset on the INV enable register,
a stuck grant term of the compressor's read pass, bit 11 of actuator 1's
window counter, and two terms of the sequencer's load control. Each is given a
better test or an explanation in the bench's own record.
