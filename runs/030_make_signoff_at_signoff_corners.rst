030 make signoff with the flow at sign-off's corners
====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 361977d, with
``build`` linked to an empty folder, rebuilt A0 and B0 from the RTL with the
flow of records 028 and 029 and ran every check. It took 62 minutes and ended with
exit 0. Both whole sign-off runs passed, and their figures were recorded in
``runs/signoff.csv``::

    SIGNOFF PASS zap_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS zap_engine_b0: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own scripts in the same run: the model's self-test (18 passed), the
four-state reset check (3 orders passed), every bench run in both simulators (24
passed), the floorplan check (0 failed), the scan flush (8 chains passed), the notch
check, the ports and pins checks of both revisions' views (0 faults each), B0's
frozen check (16 macros, grid and die unchanged), the views checks against sign-off
(slack, SPEF and SDC, 0 faults), the correlation of the flow with sign-off (0
endpoints beyond 2% of the period) and the B0 probe (frozen and equivalence
passed). The routed DEFs are the ones of record 028 byte for byte (md5 of the DEF: A0 2367211c...,
B0 25831838...).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, 8.70 ns
     - B0, 8.33 ns
   * - Setup slack, slow corner
     - +0.357 ns
     - +0.247 ns
   * - Hold slack, all corners (fast)
     - +0.093 ns
     - +0.093 ns
   * - Standard cells placed, cell area
     - 61,868, 913,565 um2
     - 61,871, 913,634 um2
   * - Power of the workload, static IR drop (worst rail)
     - 38.69 mW, 0.162%
     - 40.41 mW, 0.169%
   * - clk skew, mean insertion at slow; port skew; clock slew at typical
     - 0.828 ns, 2.281 ns; 0.301 ns; 124 ps
     - 0.827 ns, 2.281 ns; 0.301 ns; 124 ps
   * - Mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

Against record 025, setup at 8.70 ns fell from +0.492 to +0.357 ns and hold rose
from +0.062 to +0.093 ns. The flow now repairs at sign-off's corners, aims at 2% of
the period and no longer over-repairs by the old extraction gap. The clk skew rose
from 0.637 to 0.828 ns with the new placement and the swapped leaf buffers, and
the mean insertion fell from 2.347 to 2.281 ns.

Worst paths
-----------

``make worst-paths`` on each run (timed again on sign-off's database, SPEF and
libraries, and equal to its slacks to the picosecond). The SRAM access column is
0.000 in every row: each macro's read data is registered at its pins, so no worst
path starts at a macro. Wire is interconnect delay alone, and a long net's load
shows in the delay of the cell that drives it. Times in ns; skew is the capture
clock's arrival less the launch clock's::

    A0 setup 1   +0.357  sram 0.000  cells 7.568  wire 0.270  skew  -0.022  u_sequencer.act$_DFFE_PP0P_ -> u_sequencer.gq[13]$_DFF_P_/D
    A0 setup 2   +0.393  sram 0.000  cells 7.343  wire 0.241  skew  -0.197  u_correction.u_cor0.rdata[2]$_DFFE_PP_ -> u_correction.entry_sum[3][30]$_DFFE_PP_/D
    A0 setup 3   +0.403  sram 0.000  cells 7.332  wire 0.241  skew  -0.201  u_correction.u_cor0.rdata[2]$_DFFE_PP_ -> u_correction.entry_sum[0][30]$_DFFE_PP_/D
    A0 setup 4   +0.412  sram 0.000  cells 7.329  wire 0.241  skew  -0.196  u_correction.u_cor0.rdata[2]$_DFFE_PP_ -> u_correction.entry_sum[1][30]$_DFFE_PP_/D
    A0 setup 5   +0.412  sram 0.000  cells 7.325  wire 0.241  skew  -0.201  u_correction.u_cor0.rdata[2]$_DFFE_PP_ -> u_correction.entry_sum[2][30]$_DFFE_PP_/D
    A0 hold 1   +0.093  sram 0.000  cells 0.402  wire 0.003  skew  +0.071  u_compress.pair_data[7]$_DFFE_PP_ -> u_compress.u_cmp0.u_macro/A_DIN[7]
    A0 hold 2   +0.164  sram 0.000  cells 0.533  wire 0.007  skew  -0.027  u_sequencer.inv_mask_q[26]$_DFF_P_ -> u_sequencer.u_inv0.u_macro/A_BM[26]
    A0 hold 3   +0.165  sram 0.000  cells 0.505  wire 0.011  skew  +0.074  u_compress.pair_data[18]$_DFFE_PP_ -> u_compress.u_cmp1.u_macro/A_DIN[2]
    A0 hold 4   +0.169  sram 0.000  cells 0.255  wire 0.016  skew  +0.205  u_sequencer.u_store.st_data[0]$_DFFE_PP_ -> u_sequencer.g_lane[1].u_lane.a_in[11]$_DFF_P_/SCD
    A0 hold 5   +0.169  sram 0.000  cells 0.289  wire 0.001  skew  +0.191  u_sequencer.u_store.queue[31]$_DFFE_PP_ -> u_sequencer.g_lane[1].u_lane.a_in[31]$_DFF_P_/SCD
    B0 setup 1   +0.247  sram 0.000  cells 7.155  wire 0.303  skew  -0.099  u_correction.u_cor1.rdata[4]$_DFFE_PP_ -> u_correction.entry_sum[3][30]$_DFFE_PP_/D
    B0 setup 2   +0.256  sram 0.000  cells 7.144  wire 0.304  skew  -0.103  u_correction.u_cor1.rdata[4]$_DFFE_PP_ -> u_correction.entry_sum[0][30]$_DFFE_PP_/D
    B0 setup 3   +0.265  sram 0.000  cells 7.142  wire 0.303  skew  -0.098  u_correction.u_cor1.rdata[4]$_DFFE_PP_ -> u_correction.entry_sum[1][30]$_DFFE_PP_/D
    B0 setup 4   +0.266  sram 0.000  cells 7.137  wire 0.303  skew  -0.103  u_correction.u_cor1.rdata[4]$_DFFE_PP_ -> u_correction.entry_sum[2][30]$_DFFE_PP_/D
    B0 setup 5   +0.277  sram 0.000  cells 7.119  wire 0.307  skew  -0.105  u_correction.u_cor1.rdata[4]$_DFFE_PP_ -> u_correction.entry_sum[1][31]$_DFFE_PP_/D
    B0 hold 1   +0.093  sram 0.000  cells 0.402  wire 0.003  skew  +0.071  u_compress.pair_data[7]$_DFFE_PP_ -> u_compress.u_cmp0.u_macro/A_DIN[7]
    B0 hold 2   +0.165  sram 0.000  cells 0.505  wire 0.011  skew  +0.074  u_compress.pair_data[18]$_DFFE_PP_ -> u_compress.u_cmp1.u_macro/A_DIN[2]
    B0 hold 3   +0.165  sram 0.000  cells 0.534  wire 0.007  skew  -0.028  u_sequencer.inv_mask_q[26]$_DFF_P_ -> u_sequencer.u_inv0.u_macro/A_BM[26]
    B0 hold 4   +0.168  sram 0.000  cells 0.255  wire 0.016  skew  +0.205  u_sequencer.u_store.st_data[0]$_DFFE_PP_ -> u_sequencer.g_lane[1].u_lane.a_in[11]$_DFF_P_/SCD
    B0 hold 5   +0.169  sram 0.000  cells 0.289  wire 0.001  skew  +0.191  u_sequencer.u_store.queue[31]$_DFFE_PP_ -> u_sequencer.g_lane[1].u_lane.a_in[31]$_DFF_P_/SCD

The worst A0 setup path runs from the sequencer's actuator register through the
gain multiply to ``gq``, and the next ones from COR0's and COR1's read registers
through the store's saturating add. The worst hold paths end at SRAM data and mask
pins, whose hold time at the fast corner is 0.3 to 0.4 ns.

B0 round 1
----------

The B0 round met setup in two repair rounds (its log lines are in the tool notes,
section Log excerpts)::

    eco_b0: setup slack -0.072 ns, setup margin 0.167 ns, hold margin 0.091 ns
    check_frozen: 61868 standard cells in A0, 3 added, 0 removed, 25 resized, 26 moved
    check_frozen: added and resized 28, 0.05% of A0's cells

Sign-off read the A0 database at 8.33 ns (``--only slack`` with B0's configuration)
at -0.013 ns of setup, and B0 at +0.247 ns. The specification's B0 section holds
the round's slacks at each corner and mode. Its changed instances (change, name,
old and new master, location in um), from ``build/flow/b0/changed_instances.tsv``::

    added              rebuffer29460                                    -                      sg13g2_inv_4           849.60 378.00
    added              rebuffer29461                                    -                      sg13g2_inv_8           858.72 370.44
    added              rebuffer29462                                    -                      sg13g2_buf_1           856.80 370.44
    resized and moved  _066304_                                         sg13g2_nor2_2          sg13g2_nor2_1          1210.08 1353.24
    moved              _070325_                                         sg13g2_inv_1           sg13g2_inv_1           866.40 370.44
    resized            _072327_                                         sg13g2_inv_1           sg13g2_inv_2           1483.68 578.34
    moved              _072806_                                         sg13g2_inv_1           sg13g2_inv_1           863.52 370.44
    moved              _073967_                                         sg13g2_a22oi_1         sg13g2_a22oi_1         870.72 370.44
    moved              _073969_                                         sg13g2_a22oi_1         sg13g2_a22oi_1         890.40 370.44
    resized            _073974_                                         sg13g2_inv_4           sg13g2_inv_1           855.36 370.44
    moved              _073996_                                         sg13g2_inv_1           sg13g2_inv_1           864.96 370.44
    moved              _078039_                                         sg13g2_a22oi_1         sg13g2_a22oi_1         867.84 370.44
    moved              _078264_                                         sg13g2_a22oi_1         sg13g2_a22oi_1         1606.08 215.46
    moved              _078292_                                         sg13g2_o21ai_1         sg13g2_o21ai_1         1593.60 196.56
    resized            _078305_                                         sg13g2_inv_2           sg13g2_inv_1           1687.20 185.22
    resized            _078340_                                         sg13g2_nor2_2          sg13g2_nor2_1          1660.32 204.12
    resized            _078466_                                         sg13g2_inv_1           sg13g2_inv_2           1689.60 207.90
    resized            _078525_                                         sg13g2_inv_2           sg13g2_inv_4           1016.64 347.76
    moved              _078653_                                         sg13g2_o21ai_1         sg13g2_o21ai_1         1619.04 166.32
    resized and moved  _078657_                                         sg13g2_a21oi_1         sg13g2_a21oi_2         1615.20 166.32
    resized            _078738_                                         sg13g2_nor2_1          sg13g2_nor2_2          1624.80 200.34
    moved              _078740_                                         sg13g2_a221oi_1        sg13g2_a221oi_1        1627.68 200.34
    resized            _078792_                                         sg13g2_nor2b_1         sg13g2_nor2b_2         1581.12 173.88
    moved              _078793_                                         sg13g2_nand2b_1        sg13g2_nand2b_1        1584.48 173.88
    resized            _078817_                                         sg13g2_a21oi_2         sg13g2_a21oi_1         1645.92 151.20
    moved              _078845_                                         sg13g2_nand2_1         sg13g2_nand2_1         1604.16 215.46
    resized            _078977_                                         sg13g2_nand2_1         sg13g2_nand2_2         1586.40 166.32
    resized            _078978_                                         sg13g2_nor2b_1         sg13g2_nor2b_2         1583.04 162.54
    moved              _078981_                                         sg13g2_a21oi_1         sg13g2_a21oi_1         1586.40 162.54
    resized            fanout23653                                      sg13g2_buf_1           sg13g2_buf_2           1179.84 404.46
    resized            fanout25540                                      sg13g2_buf_2           sg13g2_buf_8           1604.64 207.90
    moved              hold24400                                        sg13g2_dlygate4sd3_1   sg13g2_dlygate4sd3_1   1494.24 359.10
    moved              max_cap25350                                     sg13g2_buf_2           sg13g2_buf_2           886.08 378.00
    resized            rebuffer14045                                    sg13g2_buf_2           sg13g2_buf_1           839.52 472.50
    resized            rebuffer14220                                    sg13g2_buf_4           sg13g2_buf_8           1472.64 483.84
    moved              rebuffer14223                                    sg13g2_buf_1           sg13g2_buf_1           1478.88 483.84
    moved              rebuffer14566                                    sg13g2_buf_1           sg13g2_buf_1           835.68 351.54
    resized and moved  rebuffer14821                                    sg13g2_inv_1           sg13g2_inv_2           1596.00 196.56
    resized            rebuffer15464                                    sg13g2_inv_1           sg13g2_inv_2           1215.36 1357.02
    resized and moved  rebuffer21543                                    sg13g2_inv_1           sg13g2_inv_2           1468.32 635.04
    resized            rebuffer21831                                    sg13g2_inv_2           sg13g2_inv_4           1601.28 215.46
    resized            rebuffer9167                                     sg13g2_inv_8           sg13g2_inv_1           654.72 245.70
    resized            u_correction.u_cor0.rdata\[2\]$_DFFE_PP_         sg13g2_sdfrbpq_1       sg13g2_sdfrbpq_2       1495.68 669.06
    resized            u_correction.write_ptr\[0\]$_DFFE_PP0P_          sg13g2_sdfrbpq_1       sg13g2_sdfrbpq_2       1192.80 1353.24
    resized and moved  u_correction.write_ptr\[1\]$_DFFE_PP0P_          sg13g2_sdfrbpq_1       sg13g2_sdfrbpq_2       1190.88 1360.80
    moved              u_sequencer.inv_din_q\[48\]$_DFF_P_              sg13g2_sdfrbpq_1       sg13g2_sdfrbpq_1       893.28 370.44
    moved              u_sequencer.inv_mask_q\[49\]$_DFF_P_             sg13g2_sdfrbpq_1       sg13g2_sdfrbpq_1       873.60 370.44
    moved              u_sequencer.inv_mask_q\[52\]$_DFF_P_             sg13g2_sdfrbpq_1       sg13g2_sdfrbpq_1       869.28 378.00
    moved              u_sequencer.upd_cycles\[31\]$_DFFE_PP0P_         sg13g2_sdfrbpq_1       sg13g2_sdfrbpq_1       852.48 378.00

Not checked: the views have not been read by the SoC's own tools, and density was
left out of sign-off's DRC as before (record 022).
