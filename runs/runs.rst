Runs
====

One row for each run that decided something. Slacks are setup at the slow
corner on the main clock; the stage says which parasitics.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS 8.70 ns
     - TNS 8.70 ns
     - WNS 8.33 ns
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 001 lane count, LANES = 1
     - synthesis
     -
     -
     - -1.53 (before repair)
     -
     -
     -
     - 1,416,727
   * - 002 first synthesis, LANES = 2
     - floorplan
     -
     -
     - -1.35 before repair, +0.003 layout estimate
     -
     -
     -
     - 1,618,480
   * - 003 lane region at the plan's size
     - floorplan estimate
     -
     -
     -
     -
     -
     -
     - 0.55 mm2 of lane cells in 0.75 mm2 (74%)
   * - 004 INV at 0.25 H, trial repair
     - global placement
     - -0.95
     -
     - -1.32
     -
     - 3.1% of the die
     -
     -
   * - 005 scan output unbuffered
     - global placement
     - -0.181
     -
     - -0.551
     -
     -
     -
     -
   * - 006 global placement
     - global placement
     - +0.240
     - 0
     - -0.130
     - not judged
     -
     -
     - 1,705,444 with scan flops
   * - 007 trial global route
     - global route estimate
     -
     -
     -
     -
     - 3.9% of the die, 15,624 gcell edges
     -
     -
   * - 008 bench, coverage, mutants
     - RTL
     -
     -
     -
     -
     -
     -
     -
   * - 009 mutant survivors, two draws
     - RTL
     -
     -
     -
     -
     -
     -
     -
   * - 010 clock tree trials
     - clock tree
     -
     -
     -
     -
     -
     -
     - skew 0.74 to 1.91 ns over seven trees
   * - 011 global route, INV0 turned, channels blocked
     - global route
     -
     -
     -
     -
     - 2.8% of the die over the adjusted capacity, none over the physical
     -
     -
   * - 012 buffers in channels (failed: -2.16 ns before the fix)
     - global route
     - -2.16
     -
     -
     -
     -
     -
     -
   * - 013 repair on routed wires (failed, taken out)
     - detailed route
     - +0.20 once (sign-off)
     -
     -
     - 434 hold cells added
     -
     - 416 markers, then shorts
     -
   * - 014 routed database
     - detailed route
     - +0.152 (nominal extraction)
     - 0
     - -0.218
     - -0.121 (fast)
     - none
     - 0 router violations
     - 1,828,210
   * - 015 whole sign-off run
     - sign-off
     - -0.121
     - -0.121
     -
     - -0.256 (slow)
     -
     - 1 (NW.b1)
     - cells 907,460
   * - 016 gated clock branches first (trial trees)
     - clock tree
     - -0.218 to -0.448 before repair
     -
     -
     -
     -
     -
     - skew 0.64 to 1.01 ns over nine trees
   * - 017 A: routed repair, hold margin 0.1 ns
     - sign-off timing
     - +0.303
     - 0
     -
     - -0.080 (fast, 104 ends)
     -
     -
     -
   * - 017 B: hold margin 0.25 ns
     - sign-off timing
     - +0.529
     - 0
     -
     - +0.081
     -
     -
     - 1 slew and 2 load pins over
   * - 017 C: one repair call for hold and limits (failed)
     - detailed route
     - +0.638 (nominal extraction)
     -
     -
     - -0.193 (nominal extraction)
     -
     -
     -
   * - 017 D: two repair calls
     - sign-off timing
     - +0.522
     - 0
     - +0.276 (nominal extraction)
     - +0.080
     - 1.7% of the die over what detailed routing can fill
     - 0 router violations
     - cells 918,120
   * - 017 second whole sign-off run (failed on a stale pending row only)
     - sign-off
     - +0.522
     - 0
     - +0.167 (sign-off, A0 database)
     - +0.080
     -
     - 0
     - cells 918,117
   * - 018 B0 ECO round 1, whole B0 sign-off run (power and IR apart)
     - sign-off at 8.33 ns
     -
     -
     - +0.210
     - +0.080
     -
     - 0
     - cells 924,616; 688 cells added or resized (1.09%)
   * - 019 make signoff from a clean checkout
     - sign-off of A0 and B0
     - +0.522
     - 0
     - +0.210 (B0)
     - +0.080
     -
     - 0
     - same DEFs as 017 and 018
   * - 020 B0 probe, restructured gate and moved cell
     - sign-off frozen and equivalence
     -
     -
     -
     -
     -
     -
     - 2 cells in place of 1, 1 moved
   * - 021 A: notch blockage on the edges, rows one site short (failed)
     - detailed route
     - +0.370 (nominal extraction)
     - 0
     - -0.000 (nominal extraction)
     - -0.008 (nominal extraction)
     -
     - 99 router violations
     -
   * - 021 B: notch blockage at minimum spacing, clean make signoff (failed)
     - sign-off of A0
     - +0.495
     - 0
     - +0.340 (nominal extraction)
     - +0.062
     -
     - 0; 2 load pins over
     - cells 906,705; B0 round 3,150 cells (5.13%)
   * - 021 C: load limits at 1.12, B0 aims (A0 and B0 sign-off)
     - sign-off of A0 and B0
     - +0.492
     - 0
     - +0.203 (B0); +0.122 (A0 database)
     - +0.062
     -
     - 0
     - cells 906,725; B0 round 3 cells resized
   * - 022 layer density without fill
     - kit's density rules on the A0 GDS
     -
     -
     -
     -
     -
     - 14 density rules under their minimum
     -
   * - 023 make signoff from a clean checkout after the notch fix
     - sign-off of A0 and B0
     - +0.492
     - 0
     - +0.203 (B0)
     - +0.062
     -
     - 0
     - same DEFs as 021 C
   * - 024 clock spread and gate copies (trials, tree unchanged)
     - clock tree on the placed database
     -
     -
     -
     -
     -
     -
     - clk arrivals 0.473 ns apart at placement, 0.485 at best with gate copies
   * - 025 make signoff with the views check
     - sign-off of A0 and B0
     - +0.492
     - 0
     - +0.203 (B0)
     - +0.062
     -
     - 0
     - same DEFs as 021 C
   * - 026 mutant survivors 108 and 98
     - RTL
     -
     -
     -
     -
     -
     -
     -
   * - 027 pins read back, clock insertion per corner
     - views and sign-off runs of 025
     -
     -
     -
     -
     -
     -
     - clk mean arrival 2.347, 1.559, 1.097 ns (slow, typical, fast)
   * - 028 run A: flow at sign-off's corners, first tree (failed clock slew)
     - routed, sign-off slack, electrical and clocks of A0
     - +0.250
     - 0
     -
     - +0.156
     -
     - 0
     - clock slew 177 ps at typical on 17 pins (limit 150), a leaf of sg13g2_buf_1
   * - 028 run B: tree built with the LEF's via resistance (failed hold, dropped)
     - routed, flow's own extraction at sign-off's corners
     - +0.382
     - 0
     -
     - -0.169
     -
     - 0
     - hold misses at INV0's mask and data pins, routed repair rounds undone
   * - 028 rows inside the L, flow timed at sign-off's corners, clock leaf sizes
     - routed, sign-off slack, electrical and clocks of A0 and B0
     - +0.357
     - 0
     - +0.247 (B0)
     - +0.093
     -
     - 0
     - flow within 2% of the period of sign-off on the 100 worst setup and hold ends
   * - 029 clock trunk (trial, not kept)
     - routed, sign-off slack and clocks of A0
     - +0.289
     - 0
     -
     - -0.183
     -
     - 0
     - clk skew 0.696 ns against 0.828 ns, mean insertion 2.220 against 2.281 ns
   * - 030 make signoff at sign-off's corners (release run)
     - sign-off of A0 and B0, every project script
     - +0.357
     - 0
     - +0.247 (B0)
     - +0.093
     -
     - 0
     - cell area 913,565 um2 (A0), 913,634 um2 (B0)
   * - 031 release run of 1.0
     - sign-off of A0 and B0 with the record check, every project script
     - +0.357
     - 0
     - +0.247 (B0)
     - +0.093
     -
     - 0
     - DEFs equal to record 030's
   * - 032 fill of A0 and B0, density, timing with fill
     - filled GDS, sign-off DRC and LVS of A0, density of both
     - +0.258 flow, grounded fill
     -
     - +0.121 flow, grounded fill (B0)
     - +0.098 flow, grounded fill
     -
     - 1,188 AFil.c, then 0
     - lowest density over the L Metal5 23.7%, Activ 34.7%
   * - 033 release run of 1.1
     - sign-off of A0 and B0 on the filled GDSs, every project script
     - +0.357 (+0.318 with grounded fill)
     - 0
     - +0.247 (+0.165 with grounded fill, B0)
     - +0.093
     -
     - 0
     - DEFs equal to record 030's
   * - 034 fill to a density target, timed (five attempts)
     - filled GDS of A0 and B0, timing with grounded fill, density by our count
     - +0.266 with grounded fill (sign-off moved)
     -
     - +0.125 with grounded fill (B0, sign-off moved)
     - +0.108 with grounded fill
     -
     - no marker in the kit's filler rules (attempt 3)
     - Metal1 to Metal5 35.5 to 39.6% over the L, lowest window 28.5%
   * - 035 release run of 1.2 (failed)
     - sign-off of A0 failed on DRC, B0's run stopped by memory; density of both
     - +0.357 (+0.266 with grounded fill)
     - 0
     - +0.247 (+0.125 with grounded fill, B0)
     - +0.093
     -
     - 2,964 filler width and space markers (A0)
     - DEFs equal to record 030's
   * - 036 fill space fix, release run at d5a66bd (failed on stale pending rows)
     - sign-off of A0 and B0 on the fixed fill; DRC clean, pending rows left to remove
     - +0.357 (+0.266 with grounded fill)
     - 0
     - +0.247 (+0.124 with grounded fill, B0)
     - +0.093
     -
     - 0 (A0 and B0)
     - DEFs equal to record 030's
   * - 037 release run of 1.2
     - SIGNOFF PASS for A0 and B0 on the filled GDSs, every project script
     - +0.357 (+0.266 with grounded fill)
     - 0
     - +0.247 (+0.124 with grounded fill, B0)
     - +0.093
     -
     - 0
     - DEFs equal to record 030's
   * - 038 spare cells, run 1 (pitch 170 um, logic cells only, spares free)
     - routed A0 and B0 (flow's timing); 35 spares drifted into pin entries, B0 hold -0.004
     - +0.376 (flow)
     - 0
     - +0.006 (A0), +0.249 (B0 after its round)
     - -0.004 (B0, flow)
     -
     - 0 (router)
     - 972 spares and 405 ties added
   * - 038 spare cells, run 2 (pitch 160 um, spares locked)
     - routed A0 and B0 (flow's timing), partial sign-off: clocks failed
     - +0.215 (flow)
     - 0
     - -0.155 (A0), +0.201 (B0 after its round)
     - +0.037 (flow)
     -
     - 0 (router)
     - 1,008 spares and 420 ties added
   * - 038 spare cells, run 3 (pitch 170 um, rows held too, spares locked)
     - global route; clk skew 0.81 ns, chosen for the release
     - +0.595 (global route)
     - 0
     - +0.225 (global route)
     - +0.028 (global route)
     -
     -
     - 1,020 spares and 425 ties added
   * - 039 first release run at 77fe711 (stopped after the flow)
     - routed A0 and B0; two hold ends at INV0's bit-mask pins
     - +0.386 (flow)
     - 0
     - +0.238 (B0, flow)
     - -0.033 (flow)
     -
     - 0 (router)
     - same spares as run 3
   * - 039 release run of 1.3, with spares
     - SIGNOFF PASS for A0 and B0 on the filled GDSs, every project script
     - +0.374 (+0.273 with grounded fill)
     - 0
     - +0.259 (+0.157 with grounded fill, B0)
     - +0.068
     -
     - 0
     - 923,439 (A0 cells, spares included)
   * - 040 saturation interrupt, A1 and B1 on the spares (development)
     - routed A1 and B1, metal only; clean route after the events go round
       INV0
     - +0.341 (A1, flow)
     - 0
     - +0.201 (B1, flow)
     - +0.067 (flow)
     -
     - 0 (router, change's nets)
     - 31 spares used, no cell added
   * - 041 first sign-off of A1 and B1 (stopped)
     - electrical failed: event flops' Q pins at 384 and 347 fF, first
       repeater's input slew 2.6 ns; frozen, equiv and slack passed; stopped
       before DRC
     - pass (A1 and B1)
     - 0
     -
     - +0.068
     -
     - 0
     - 31 spares used
   * - 041 release run of 1.4: A0 and B0 from a clean checkout, A1 and B1 in
       the development build
     - A0 SIGNOFF PASS; B0 killed by memory; A1 and B1 29 checks pass, goals
       (tie cells counted) and record fail
     - +0.374 (A0), +0.364 (A1)
     - 0
     - +0.220 (B1)
     - +0.068
     -
     - 0
     - 923,439 (A0 and A1), no cell added or moved
   * - 042 bench with one lane (scratch copy of the RTL)
     - RTL simulation: update 2,997 cycles, landing 9,378, header at edge
       5,582
     -
     -
     -
     -
     -
     -
     -
   * - 043 A1 and B1 with the hresetn release, clean checkout of 93c28c5
     - every check of A1 and B1 passes; verdicts fail only on six stale
       pending rows; post-run checks pass
     - +0.373 (A1)
     - 0
     - +0.214 (B1)
     - +0.068
     -
     - 0
     - 923,439 (A1), 0 cells added, removed, resized or moved
   * - 043 A0 and B0 in the development build, configurations of 5a8e2cd
     - SIGNOFF PASS for both, record compared
     - +0.374 (A0)
     - 0
     - +0.259 (B0)
     - +0.068
     -
     - 0
     - 923,439 (A0)
   * - 043 A1 and B1 in the development build at e684733
     - SIGNOFF PASS for both, record compared
     - +0.373 (A1)
     - 0
     - +0.214 (B1)
     - +0.068
     -
     - 0
     - 923,439 (A1)
   * - 044 release run of 1.5, clean checkout of f2512b5, all four revisions
     - SIGNOFF PASS for A0, B0, A1 and B1, lock and record compared; every
       project script passes
     - +0.374 (A0), +0.373 (A1)
     - 0
     - +0.259 (B0), +0.214 (B1)
     - +0.068
     -
     - 0
     - 923,439 (A0 and A1), 0 cells added, removed, resized or moved by A1
       and B1
