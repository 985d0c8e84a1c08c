015 First whole sign-off run of A0
==================================

``signoff run signoff/zap_engine.toml`` on the routed database of record 014
(8.70 ns, both modes, slow, typical and fast corners), 10 cores. The flow wrote
the final DEF and GDS again from the same inputs while the run was going,
which the flow's own reports showed to give the same slacks; the run is
therefore a first look, not a record of one fixed database::

    PASS  bench        15 of 15 items passed, 13 s
    FAIL  structure    5 of 6 items passed, 29 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
    FAIL  placement    2 of 3 items passed, 29 s
            fail legal: check_placement: region placement (26): _046749_, _046750_ and 24 more
    PASS  antenna      1 of 1 items passed, 55 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  crossings    9 of 9 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 78 s
    FAIL  electrical   7 of 19 items passed, 96 s
            fail slew/func/slow_1p08V_125C: 55 pins over; worst u_sequencer.u_inv0.u_macro/A_DIN[24] 1.271 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 52 pins over; worst u_wedge0.active_nm1[2]$_DFFE_PP0P_/Q 463.7 fF (at most 300)
    FAIL  slack        32 of 39 items passed, 98 s
            fail setup/func/slow_1p08V_125C: -0.12111 ns (at least 0), u_correction.u_cor0.rdata[11]$_DFFE_PP_/Q to u_compress.byte_low[6]$_DFFE_PP_/D
            fail hold/func/fast_1p32V_m40C: -0.12247 ns (at least 0), u_sequencer.inv_addr_q[3]$_DFF_P_/Q to u_sequencer.u_inv0.u_macro/A_ADDR[3]
    FAIL  clocks       13 of 16 items passed, 179 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.73488 ns (at most 0.5)
            fail slew/func/typ_1p20V_25C: 183.09 ps (at most 150)
    PASS  gatesim      22 of 22 items passed, 242 s
    PASS  power        4 of 4 items passed, 377 s
    PASS  mutants      2 of 2 items passed, 405 s
    PASS  routing      6 of 6 items passed, 439 s
    PASS  ir           2 of 2 items passed, 477 s
    PASS  rtl          7 of 7 items passed, 530 s
    PASS  lvs          13 of 13 items passed, 684 s
    FAIL  drc          3 of 4 items passed, 1571 s
            fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1213.60, 165.15) in zap_engine
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL zap_engine (not signed off): 23 passed; failed: structure, placement, drc, slack, clocks, electrical, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, 8.70 ns, slow
     - -0.121 ns
   * - hold slack, slow (worst corner for hold here)
     - -0.256 ns
   * - power of the workload
     - 39.0 mW (macros 8.8 mW)
   * - static IR drop
     - 0.19% (2.2 mV), against 2.5%
   * - clock latency, skew, port skew
     - 2.36 ns, 1.23 ns, 0.73 ns
   * - utilization
     - 46.9%
   * - router violations
     - 0

The ``structure`` failure was answered after the run: ``htrans[0]`` only
tells SEQ from NONSEQ, which the slave serves alike, and it is listed under
``[[allow]]`` with that reason. That answer has not been through a whole run
yet. Each other failure stands in signoff/pending with its figure. The rtl
check rests 370 of 21,489 compare points (lane products and outputs) on
20,000 random cycles, as the sign-off command does for restructured
multipliers. The DRC ran without the density rules.
