ZAP learning engine specification
=================================

The ZAP engine learns the repeatable runout (RRO) of both actuators of a
dual-actuator drive and serves the learned correction to the servo
controller. Each actuator's position error signal (PES) is summed per wedge
over a window of N revolutions (N = 1 to 16, 512 wedges a revolution). At the
end of a window the 512 sums are transformed to the frequency domain, each bin
is multiplied by the stored inverse loop sensitivity, the learning gain and
the Q-filter weight, the result is transformed back and added with saturation
to the stored correction of each wedge. The new corrections are compressed to
8 bits a wedge and streamed to the disk formatter.

The block is one flat level, ``zap_engine``, in IHP SG13G2 with 16
single-port SRAM macros of the kit. Revision A0 runs the main clock ``clk`` at
115 MHz (8.70 ns). Revision B0 runs it at 120 MHz (8.33 ns) and is made from
the routed A0 database by timing ECO. The RTL is the same for both, so every
pipeline is designed for 8.33 ns.

Ports, registers and the outcome of colliding requests are given in the
interface specification (ZAP engine interface specification). This document
gives the function, the arithmetic, the schedule, clocking, resets and the
floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - Wedge interface, one per actuator
     - ``zap_wedge``
     - PES queue, per-wedge sum over the window, revolution and window
       detection, setting sets, load stream and ACC clear
     - ACC0, ACC1
   * - Sequencer
     - ``zap_sequencer``
     - job order, load, forward transform, split, learning update, inverse
       split, inverse transform and store stream, one actuator at a time;
       sensitivity tables and their register port
     - INV0, INV1
   * - Butterfly lane, ``LANES`` copies
     - ``zap_lane``
     - radix-2 butterfly with four 32 x 16 multipliers, also used for the
       split, the inverse split and the per-bin update
     -
   * - Twiddle table
     - ``zap_twiddle``
     - W512^k, 16 bits, one quarter wave, one read port per lane
     -
   * - Buffer banks
     - ``zap_banks``
     - eight 64 x 64 banks as two ping-pong buffers of 256 complex words,
       bank mapping and the lane crossbar
     - BUF0 to BUF7
   * - Correction store and lookup
     - ``zap_correction``
     - clear after reset, lookup pipeline, read-modify-write with
       saturation, register port, read pass for the compressor
     - COR0, COR1
   * - Compressor
     - ``zap_compress``
     - shift selection, 8-bit packing, frame buffer, 32-bit stream
     - CMP0, CMP1
   * - Registers
     - ``zap_regs``
     - control, settings, status, interrupt sources, table access routing
     -
   * - AHB slave and bridge
     - ``zap_ahb``, ``zap_bridge``
     - AHB-Lite protocol on ``hclk``, four-phase request and acknowledge
       handshake into the ``clk`` domain
     -
   * - Wrappers
     - ``zap_sram_512x32``, ``zap_sram_64x64``, ``zap_sram_256x48``,
       ``zap_sram_256x16``, ``zap_clock_gate``, ``zap_sync``,
       ``zap_reset_sync``
     - the kit's macros, the gating cell and the synchronizers
     -

``LANES`` is the sizing parameter of ``zap_engine`` (1 or 2). The design is
built with ``LANES = 2``, and every cycle count of this document and of the
interface specification is that of two lanes. With ``LANES = 1`` every update
takes 2,997 cycles, the frame header of a window alone is taken at edge 5,582,
and both actuators land about 9,380 cycles after the window end, over the
throughput targets (runs record 042). An INVa access then waits up to about
570 cycles during the learning update, and after a window that ends at the
index wrap a PES at the real wedge rate can wait up to about 300 cycles,
still within its wedge.

Size
~~~~

The statement of work estimates about 33,000 cells. One lane comes nearest
that figure (32,209 cells after synthesis) but lands in about 9,380 cycles
against 7,486, so we build two lanes. The planned size is therefore the
measured two-lane figure, 48,867 cells after synthesis (5,973 flops), about
1.5 times the estimate, because each lane carries four 32 x 16 multipliers
with registered products and about 840 flops that the estimate did not count
(runs record 001).

The cell ceiling of the sign-off limits is 66,000 cells, twice the estimate,
because synthesis settings alone move the count by half. Sign-off bars a
synthesized netlist above 1.5 times the ceiling (99,000 cells), and the
synthesized design stays under the ceiling itself.

Memories
--------

Every macro sits behind a wrapper that ties the BIST pins inactive, ties
``A_DLY`` to 1 and registers ``A_DOUT`` in flops placed at the macro's pins, so
read data is available two cycles after the address is presented. No logic
stands between ``A_DOUT`` and that register, because the access time at the
slow corner is 5.0 ns (256x16) to 6.4 ns (512x32). The bit mask is all ones,
except for register writes to INV, which write one field and mask the rest.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Word
   * - ACC0, ACC1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - {7'b0, count[4:0], sum[19:0]} of one wedge of one actuator
   * - COR0, COR1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - correction of one wedge, 32-bit two's complement
   * - BUF0 to BUF7
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - {re[31:0], im[31:0]}; BUF0 to BUF3 form buffer 0, BUF4 to BUF7 buffer 1
   * - INV0, INV1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - {S_re[15:0], S_im[15:0], Q[15:0]} of bin k; entry 0 holds
       {S of bin 0, S of bin 256, Q of bin 0}
   * - CMP0, CMP1
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - {byte of wedge 2m+1, byte of wedge 2m} at address m

The macros cover 920,751 um2.

Numbers
-------

All values are two's complement unless stated. The following operators
define every rounding. ``>>`` is an arithmetic shift, so it rounds towards
minus infinity.

.. list-table::
   :header-rows: 1

   * - Operator
     - Definition
   * - rnd(x, n)
     - (x + 2^(n-1)) >> n, computed without overflow
   * - sat32(x)
     - x limited to [-2^31, 2^31 - 1]
   * - half(x)
     - (x + 1) >> 1, taken to 32 bits
   * - wrap32(x)
     - the low 32 bits of x
   * - clamp(x, L)
     - x limited to [-L, L]
   * - conj(v), j*v, -j*v
     - (re, -im), (-im, re), (im, -re)

Formats:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Value
   * - PES
     - 16, signed
     - integer
   * - ACC sum
     - 20, signed
     - sum of up to 16 PES, never overflows
   * - Transform data
     - 32 + 32, signed
     - (re, im)
   * - Twiddle W
     - 16 + 16, signed
     - Q1.14, value / 16384
   * - S (inverse sensitivity)
     - 16 + 16, signed
     - Q9.6, value / 64
   * - Q weight, learning gain g
     - 16, unsigned
     - Q0.16, value / 65536
   * - gq = (g * Q) >> 18
     - 14, unsigned
     - Q0.14, value / 16384
   * - Clamp limit L
     - 28, unsigned
     - integer, 0 to 2^28 - 1
   * - Correction
     - 32, signed
     - integer, saturating

The complex multiply of a lane is

  cmul(b, W, n) = ( sat32(rnd(b.re*W.re - b.im*W.im, n)),
  sat32(rnd(b.re*W.im + b.im*W.re, n)) )

with exact products and sums. In pair mode the cross terms are left out:

  pmul(b, W, n) = ( sat32(rnd(b.re*W.re, n)), sat32(rnd(b.im*W.im, n)) )

Twiddle table
~~~~~~~~~~~~~

C[k] = floor(16384 * cos(2*pi*k/512) + 0.5) for k = 0 to 128, so C[0] = 16384
and C[128] = 0. For 0 <= k < 256 the cosine and sine are

- k <= 128: cos(k) = C[k], sin(k) = C[128 - k]
- k > 128: cos(k) = -C[256 - k], sin(k) = C[k - 128]

The forward twiddle is Wf(k) = (cos(k), -sin(k)) and the inverse twiddle is
Wi(k) = (cos(k), sin(k)). ``zap_twiddle`` holds C[0..128] in a table that
``rtl/gen_twiddle.py`` writes.

Update
------

An update belongs to one actuator a. Its settings (N, g, L, Q256) are the
update set of the window that ended (see Windows). Buffer words are indexed
0 to 255. br8(n) is n with its 8 bits in reverse order. Each pass reads one
buffer and writes the other, so the order of operations within a pass does
not change the result.

Load
  For w = 0 to 511 the wedge interface reads ACCa[w] and clears it. The value
  x[w] is sum * 1024 if count = N, else 0, and the wedge is counted as missed.
  Word n = (x[2n], x[2n+1]) is written to address br8(n).

Forward transform
  Eight stages s = 0 to 7 of 128 radix-2 decimation-in-time butterflies. A
  butterfly of stage s has the index pair i0, i1 = i0 + 2^s, where bit s of i0
  is 0, and the twiddle Wf(k) with k = (i0 mod 2^s) * 2^(8-s). With a = word
  i0, b = word i1, t = cmul(b, W, 14):

    word i0 <- (half(a.re + t.re), half(a.im + t.im))
    word i1 <- (half(a.re - t.re), half(a.im - t.im))

  The output is the 256-point transform Z[k] / 256 of z[n] = x[2n] + j x[2n+1]
  in natural order.

Split
  For k = 0 to 128, with A = word k, B = word (256 - k) mod 256 and W = Wf(k):

    a1 = wrap32(A + conj(B)), b1 = wrap32(-j*(A - conj(B))),
    t = cmul(b1, W, 14), o0 = half(a1 + t), o1 = conj(half(a1 - t))

  For 1 <= k <= 127, o0 is written to word k and o1 to word 256 - k. For
  k = 128, o0 is written to word 128. For k = 0, (o0.re, o1.re) is written to
  word 0, which then holds the two real bins X0 and X256. Word k holds X[k] / 256
  of the 512-point transform of x for k = 1 to 255.

Learning update
  For each word k, with E = word k, the INVa entry k, gq = (g * Q[k]) >> 18:

    k >= 1: P = cmul(E, (S_re, S_im), 6), Y = cmul(P, (gq, 0), 14)
    k = 0:  P = pmul(E, (S0, S256), 6), Y = pmul(P, (gq0, gq256), 14)

  where S0 and S256 are the S_re and S_im fields of entry 0, gq0 uses Q of
  entry 0 and gq256 = (g * Q256) >> 18. Each component of Y is then
  clamp(Y, L), and the result is written to word k. With two lanes, lane 0
  forms P and lane 1 forms Y in one pass; with one lane they are two passes
  and P is stored between them.

Inverse split
  For k = 0 to 128, with a = word k, b = word (256 - k) mod 256 and
  W = Wi(k), except that for k = 0 a = (word0.re, 0), b = (word0.im, 0) and
  W = (16384, 0):

    a1 = wrap32(a + conj(b)), b1 = wrap32(a - conj(b)),
    t = cmul(b1, W, 14), o0 = half(a1 + j*t), o1 = conj(half(a1 - j*t))

  o0 is written to word br8(k). For 1 <= k <= 127, o1 is written to word
  br8(256 - k).

Inverse transform
  The forward transform's stages with Wi in place of Wf. The output word n
  holds (y[2n], y[2n+1]) in natural order.

Store
  For w = 0 to 511, with inc[w] = y[w]: CORa[w] <- sat32(CORa[w] + inc[w]).

The chain has a gain of four: with S g Q equal to one in every bin, inc[w]
is 4 sum[w] within rounding (the nearest reachable setting is S = 2.0 with
gq = 0.5). In general inc is four times the 512-point inverse transform of
X S g Q. The ranges keep every wrap32 and half exact: loaded values are within
2^29, a butterfly grows the complex magnitude by at most the twiddle's
rounding (the magnitude of W is at most 1 + 4.2e-5), which the margin below 2^31 absorbs, and
L < 2^28 bounds the inverse split.

The reference model (model/zap_model.py) is bit-exact to these definitions.

Bank mapping and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

Word i of a buffer lies in bank b(i) = {i[0] ^ i[6], ^i[7:0]} at row i[7:2].
Each cycle the two lanes read four words from one buffer and write four words
to the other, and these mappings put the four in four different banks:

- Transform stage s: lane 0 takes i0 and lane 1 takes i0 ^ 2^m, with m = 1 for
  s = 0 or 6 and m = 0 otherwise. Cycle c gives the six remaining bits of i0.
- Split and inverse split: a cycle takes k and k ^ 2^(t+1), where 2^t is the
  lowest set bit of k (1 <= k <= 127, k != 64). Two more cycles take k = 0
  with k = 128, and k = 64 alone. The inverse split's writes to br8 addresses
  also fall into four banks.
- Learning update: one word a cycle.

.. list-table:: Update schedule with two lanes
   :header-rows: 1

   * - Step
     - Work
     - Cycles
     - Holds
   * - Load
     - 512 reads and 512 clears of ACCa, 256 buffer writes
     - 1,024
     - ACCa, one buffer
   * - Forward transform
     - 8 stages of 64 cycles plus the pipeline drain
     - about 600
     - lanes, all banks
   * - Split
     - 65 cycles plus drain
     - about 75
     - lanes, all banks
   * - Learning update
     - 256 words, one INVa read a cycle
     - about 270
     - lanes, INVa, all banks
   * - Inverse split, inverse transform
     - as above
     - about 675
     - lanes, all banks
   * - Store
     - 512 read-modify-writes of CORa
     - 1,024 to 1,170
     - CORa, one buffer

- An update runs from the first read of the forward transform to the last
  write of the inverse transform: 1,585 cycles against 2,048. Nothing stalls
  its passes, so every update takes exactly this long. The sequencer measures
  each update and shows it in UPD_CYCLES.
- The load of the second actuator goes into the free buffer while the
  first actuator's store drains the other. Both actuators land about
  1,024 + 1,620 + 1,170 + 1,620 + 1,170 = 6,600 cycles after the last PES of
  the window, against four wedges at 7,200 rpm (7,486 cycles at 115 MHz).
- The second actuator's load starts about 2,650 cycles after the window
  end, so its first PES of the new window (one wedge, 1,871 cycles, later)
  waits about 780 cycles. Where the window end is only seen at the index wrap
  (see Windows), the PES queue of two holds the wedge 0 and wedge 1 PES.
- PES of the next window share ACCa with the load. PES at the highest rate
  stretch the load to about 2,050 cycles, and the frame header then comes
  about 1,020 edges later than in the schedule of a window alone. At the real
  wedge rate at most one PES meets a load.

Schedule of a window alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

A window whose update meets no other work follows an exact schedule. We count
rising edges of ``clk`` from the edge at which the window's last PES is taken
(edge 0). The schedule holds when all of the following are true.

- The last PES of the window comes a wedge or more after the one before, so
  it finds the queue empty and no PES in progress. The next PES of actuator a
  comes no sooner.
- The sequencer takes the job at once. STATUS.SEQ is 0 and no job of the
  other actuator comes first.
- No frame is being packed or sent, and ``fmt_ready`` stays high.
- Until the frame header is taken, there is no lookup of actuator a and no
  register access to CORa.

.. list-table:: Schedule of a window alone
   :header-rows: 1

   * - Edge
     - Event
   * - 2
     - window end: WINDOWS is incremented and the job is raised
   * - 3
     - the sequencer takes the job and the load starts
   * - 1,033
     - the load has ended and the forward transform starts. The load took
       1,030 cycles, 1,024 of them on ACCa.
   * - 2,619
     - the inverse transform writes its last word (UPD_CYCLES reads 1,585)
       and the store starts
   * - 2,630
     - the store writes CORa[0]
   * - 3,651
     - the store writes CORa[511]: the window has landed
   * - 4,170
     - the frame header is taken on the formatter port

Windows and the wedge interface
-------------------------------

Each wedge interface has a two-entry PES queue at its port. ``pesN_ready`` is
high while the queue has room, the ``clk`` domain is out of reset and the ACC
clear has ended. The head of the queue is processed as follows.

- While the actuator is disabled (CTRL.EN), PES are taken and dropped. A
  write that clears EN abandons the window in progress at once: its partial
  sums are cleared from ACCa and no update is raised. The clear is a pass
  over ACCa of about 512 cycles, longer while PES come in. Meanwhile a PES of
  a new window waits in the queue until the pass has cleared its wedge, and a
  window end waits until the pass has ended, so a window that ends soon after
  a re-enable is ended, counted in WINDOWS and shown in STATUS.JOBa up to
  about 530 cycles late. Nothing is delayed at the real wedge rate.
- The first PES after enabling starts a window at revolution 0, whatever its
  wedge. The active set (N, g, L, Q256) is loaded from the registers.
- A revolution ends where the wedge index does not increase (w <= previous
  wedge). If that ends revolution N - 1, the window ends there and this PES
  belongs to revolution 0 of the next window (the fallback end).
- The PES is added to ACCa[w]: sum + PES, count + 1.
- After wedge 511 of revolution N - 1 is added, the window ends at once
  (the normal end), and the next PES does not count as a wrap.

At a window end the active set is copied to the update set, the active set is
reloaded from the registers, WINDOWS is incremented and a job is raised for
the sequencer. The update set is held until that job's store has landed. A
window end that finds the previous job of its actuator still holding the
update set waits, and the queue holds its PES (this cannot happen at the real
wedge rate).

A PES of the new window for wedge w waits in the queue until the load of the
previous window has read and cleared ACCa[w]. A wedge whose count differs from
N in the load is loaded as zero and counted in MISSED, so a missing or
defective wedge never feeds a stale or power-up sum into an update.

Correction lookup
-----------------

The lookup port takes a request in any cycle in which ``cor_req_valid`` and
``cor_req_ready`` are high, with no backpressure otherwise. The response comes
exactly three cycles later with ``cor_rsp_valid``. The servo controller sends
at most one request for each actuator in any 8 cycles; this bounds the store
and is asserted by the testbench. The lookup has priority on CORa over the
store, the compressor's read pass and register access, and it returns the word
of the wedge before or after that wedge's store write, never a mixture. Until
the clear after ``rst_n`` has ended a lookup returns zero.

Compressor and frames
---------------------

When the store of actuator a has landed, the compressor finds the shift
s = the smallest value in 0 to 24 for which every new correction c of the
actuator gives -128 <= (c >> s) <= 127, reads CORa once more and stores the
byte (c >> s)[7:0] of each wedge in CMPa. The shift is taken from the values
that the store wrote, so a register write to CORa between the landing and the
read pass can give a byte that has wrapped. It then sends one frame:

- a header beat, with ``fmt_first``: {a, 2'b00, s[4:0], 8'h00,
  window[15:0]}, where window is the WINDOWS count just after that window
  ended (1 for the first window after reset);
- 128 data beats, beat j = {byte 4j+3, byte 4j+2, byte 4j+1, byte 4j}, the last
  with ``fmt_last``.

Frames are sent whole, in the order their compression ended (actuator 0 first
on a tie). The beat rate is free for the formatter. With ``fmt_ready`` high
the design takes 321 cycles from a frame's header to its last beat, and its
beats are not back to back. If CMPa still holds a frame that has not been sent
completely when the next store of actuator a lands, the new frame is dropped
whole: nothing is written to CMPa, DROPPED is incremented and IRQ bit DROPa is
set.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Holds
   * - ``clk``
     - 8.70 ns (A0), 8.33 ns (B0)
     - 40 ns
     - all but the AHB slave and its half of the bridge
   * - ``hclk``
     - 10.0 ns, asynchronous to ``clk``
     - 40 ns
     - AHB slave, the bridge's request side, ``irq``

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain, each
asserted asynchronously. ``rst_n`` is released through a two-stage reset
synchronizer, which ``test_mode`` bypasses. In A1 and B1 the ``hclk`` domain
takes ``hresetn`` as it comes, because AHB-Lite releases it on an edge of
``hclk`` and a master may start a transfer on the next edge, and ``hsel`` is
gated by ``hresetn``, so that a transfer seen during the reset starts nothing
and loads no holding register (section hresetn release). In A0 and B0
``hresetn`` is released through a synchronizer of its own as well, and a
transfer on the first two ``hclk`` edges after it rises is lost (interface
specification, section AHB-Lite slave).

The bridge is a four-phase handshake. The ``hclk`` side loads the address,
direction and write data into holding registers, then raises ``req``. The
``clk`` side synchronizes ``req`` in two stages, performs the access, loads the
read data into a holding register and raises ``ack``. The ``hclk`` side
synchronizes ``ack``, ends the AHB transfer and drops ``req``; the ``clk``
side then drops ``ack``. The holding registers have no reset and change only
when a transfer starts (address, data) or an access completes (read data), so
they are stable whenever the other side can sample them.

Reset of one domain alone:

- ``rst_n`` alone: the ``clk`` domain returns to its reset state, clears ACC,
  COR and INV (512 cycles) and loses any lookup, update, store or frame in
  progress.
  A frame cut by the reset is never completed, so the formatter must discard a
  frame that has no ``fmt_last`` when the next ``fmt_first`` arrives. The
  ``hclk`` side sees the reset through a synchronizer (CLKRST) and ends a
  waiting transfer with an ERROR response, or with OKAY when the ``clk`` side
  had already done the access, and any new one with ERROR. ``pesN_ready`` and
  ``cor_req_ready`` are low during the reset.
- ``hresetn`` alone: the ``hclk`` side drops ``req``. The ``clk`` side drops an
  access that it has not started when its synchronized ``req`` falls, and
  completes one that it has started without raising ``ack``. A COR or INV
  access that still waits for the clear after ``rst_n`` has not started, and
  one that waits for the store or the learning update has. After
  ``hresetn`` the ``hclk`` side starts no transfer until it has seen ``ack``
  low, so a stale acknowledge never completes a later transfer.

Minimum reset lengths follow from these waits. ``rst_n`` must stay low for
6 ``hclk`` cycles and 6 ``clk`` cycles (60 ns at the stated clocks): the
``hclk`` side needs 3 cycles to see CLKRST and one more to drop ``req``, and
the ``clk`` side's request synchronizer is held in reset meanwhile.
``hresetn`` must stay low for 4 ``clk`` and 4 ``hclk`` cycles (40 ns), so that
the ``clk`` side's two-stage synchronizer sees ``req`` low before it can rise
again.

Modes are ``func`` and ``shift``. In ``shift`` ``test_mode`` and ``scan_en``
are 1, both clocks run at 25 MHz and every flop is on a scan chain. Chains 0
to 6 hold ``clk`` flops and chain 7 holds ``hclk`` flops, so no chain crosses
clocks, and no chain ends on a synchronizer's first stage. Clock gates
(``sg13g2_slgcp_1`` behind ``zap_clock_gate``) cover the lanes, the bank
ports and the update pipeline, and ``scan_en`` is their test enable.

Floorplan
---------

The outline is an L. Its bounding box is W by H with W = 1.5 H, and the notch
at the north-east corner is 0.40 W by 0.45 H, so the L has 0.82 of the box's
area. The utilization at the floorplan is (scan-inserted standard cells +
macros) / (L-shaped core area) = 53%. The floorplan script derives the outline
from the synthesized area at every run:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells from synthesis
     - 697,998 um2 (48,867 cells, 5,973 flops)
   * - Scan flops in place of flops
     - 86,699 um2
   * - Macros
     - 920,747 um2
   * - L core at 53%
     - 3,217,818 um2
   * - Bounding box, L / 0.82
     - 3,924,169 um2
   * - H = sqrt(box / 1.5), W = 1.5 H
     - 1,617.84 um, 2,426.88 um (on the row and site grids)
   * - Notch, 0.40 W by 0.45 H
     - 970.56 by 729.54 um
   * - L core area, core 3.84 um (x) and 3.78 um (y) inside the die
     - 3,193,983 um2, utilization 53.4%

The die is the bounding box of the L. The notch is blocked for cells over its
full area and for every routing layer from that layer's minimum spacing inside
its two inner edges, and has no rows; the row right under it is cut too. A pin
on an inner edge then keeps its spacing to the blockage, and no wire fits
between them, so no wire of the block lies in the notch. We keep the bounding box
as the die because an L-shaped die was not tried through sign-off. The PES and
lookup pins sit on the notch's inner edges, inside the bounding box.

Macros stay unrotated (R0 or MX), because their supply pins run upright on
Metal4 and are crossed by Metal5 straps. Their pins lie along one long edge,
so they are placed in facing pairs around a channel of logic. The first row
above an MX macro must be of N orientation. A flipped row puts its NWell 2 um
from the macro's edge and leaves PWell narrower than the kit's 1.8 um (rule
NW.b1), so INV1 is set one row lower where needed and its channel grows by a
row.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
     - Pins
   * - West, from 0.17 H to 0.83 H
     - BUF0 to BUF7 as four facing pairs stacked, each pair's bank ports in its
       channel
     -
   * - Lane region: centre, a column along the bank stack, a strip east under
       the correction band
     - lanes, twiddle tables, sequencer; every bank channel opens into it
     -
   * - Below the centre, centred at 0.50 W, about 40 um above the south edge
     - INV0 (MX) with its pins toward the lane region, INV1 below it with a
       channel of its own (at least 45.36 um); the plan's facing pair could
       not carry its 581 nets out of a 30 um channel
     -
   * - Arm, east end, next to the notch
     - ACC0 (R0) and ACC1 (MX), the wedge interfaces between them
     - PES on the notch's east-facing inner edge
   * - South-west corner, below 0.17 H
     - AHB slave, bridge, registers
     - AHB, ``hclk``, ``hresetn`` and ``irq`` on the west edge
   * - Band under the notch
     - COR0 and COR1 with 20 um keep-outs and a gap between them, lookup
       logic below the gap, store logic below the macros
     - correction port on the notch's north-facing inner edge, at the gap
   * - South edge, CMP pair centred at 0.775 W
     - CMP0 and CMP1 (MX), compressor and stream logic
     - formatter between CMP0 and CMP1
   * - South edge, centre
     -
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, scan pins

The lane region of the plan (0.75 mm2) would hold its 0.55 mm2 of cells at
74%. It was enlarged to 1.01 mm2 (56% at global placement): the strip runs to
the east edge and down to the compressor's keep-out, the column up to the top
of the bank stack. The strip starts 20 um east of the INV pair, so that it
does not overlap INV0's pin band. Each SRAM wrapper's read registers are held in a band three
rows deep along its macro's pin edge, so no logic or wire stretches the
access path.

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, with
TopMetal1 straps as the block's supply pins; TopMetal2 stays free.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - 0.44
     - row (3.78)
     - rails
   * - Metal5
     - 2.0
     - 75.6, between two rails
     - core straps
   * - Metal5 over SRAMs
     - 1.8
     - 20.0
     - crosses every SRAM's Metal4 supply pins
   * - TopMetal1
     - 2.2
     - 75.6
     - straps and block supply pins

The drop is set by the Metal1 rails between two TopMetal1 straps, because the
straps are the pins. A rail segment of 75.6 um at 0.135 ohm a square and
0.44 um has 23 ohm; at the workload's 39 mW spread over 3.2 mm2 a segment
carries about 3 uA, fed from both ends, so the rails add well under 1 mV and
the vias most of the rest. The whole run measured 0.19% (2.2 mV) of static
drop against the 2.5% limit, and the run after the notch fix 0.13% (1.6 mV,
runs record 021), which leaves the SoC's own share of the budget to its grid
above TopMetal1.

The pin order is written by the floorplan script (``flow/pin_order.txt``).

Spare cells
-----------

The block keeps spare cells in its base layers, so that a functional fix after
the masks are made changes only the metal and via layers. A spare is wired in
by cutting its inputs off their tie and joining them, and its output, to the
logic that it changes. The spares must serve a change of a few register bits
and a few dozen gates anywhere in the logic.

We sized the set from the late changes that this block is likely to take:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells it needs
   * - A register bit with its decode and read-back (a new control bit in
       ``zap_regs``)
     - a scan flop with reset, a MUX2 to hold it between writes, a NAND2 and
       a NOR2 for the word and strobe decode, an AOI22 into the read data,
       an inverter
   * - An extra term in an interrupt or enable condition
     - an AOI21 or an OAI21, a NAND2 or a NOR2, an inverter
   * - A changed select or inversion on a datapath bit
     - an XOR2 (inversion under a control bit), a MUX2 (select)
   * - A net driven further than the logic beside it
     - a buffer or an inverter of drive 4

Every cell type is taken from the netlist's own cells, and the flop is the
registers' own scan flop. A cluster holds one of each of the twelve types
below, which is one register bit with its decode and read-back, or one extra
term and one changed select, plus the buffers to reach the logic. A change of
several bits or a few dozen gates takes the clusters round it: every logic
cell has one whole cluster within 200 um (Manhattan), and at the placement
stage nine in ten logic cells have four or more cluster centres within 350 um
(half of them five or more).

.. list-table:: One cluster
   :header-rows: 1

   * - Master
     - Count
     - Output after reset, inputs tied low
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 0 (reset held asserted)
   * - ``sg13g2_mux2_1``
     - 1
     - 0
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 1
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - 1
   * - ``sg13g2_xor2_1``
     - 1
     - 0
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 1 each
     - 1
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - 0
   * - ``sg13g2_tielo``
     - one for at most eight inputs (4)
     - 0
   * - ``sg13g2_tiehi``
     - 1
     - 1, a constant for the change

The count follows from the reach. A staggered grid of pitch p (rows p apart,
clusters 2p apart in a row, every other row shifted by p) leaves no point more
than p from a grid point. A cluster spans three rows and about 20 um, and
legalizing moves its cells a few microns, so the cluster centres are held to
175 um. A grid point that falls on a macro, a keep-out or the end of a row
moves to the nearest free footprint within half a pitch. Where a logic cell,
or a point on a row, is still further than 175 um from every centre, in the
closed ends of the macro channels and along the die's edges, a cluster is
added at the free footprint nearest the far points round it. The rows count
as well as today's cells because the tree and the repairs add cells after the
spares are placed. Pitches from 160 to 175 um gave 83 to 85 clusters, and
larger ones more, since they leave more to add. At
160 um the tree builder later joined registers on both sides of BUF4 in one
branch, whose wire ran round the macro and left 0.65 ns of port skew, so we
use 170 um (runs record 038). The placement stage gives 85 clusters, 58 on
the grid and 27 added: 1,020 spare cells, 2.1% of the 48,867 synthesized
cells, and 425 ties. The farthest logic cell then lies 189 um from a whole
cluster.

The spares are not the design's cells. The synthesized count of section Size
stays 48,867, and the spares and their ties are counted beside it. The B0 ECO
share of section B0 timing ECO leaves them out of A0's standard cells.

Placement
~~~~~~~~~

The spare stage runs in the placement step after the scan chains are stitched
and the design is legalized, so that it finds the logic where it will stay
(``flow/spares.tcl``). It finds every free footprint by query of the rows, the
macros, the blockages, the regions and the pins. No spare stands in the notch,
in a macro's halo, in the correction tables' keep-outs, in a macro's pin band
(the read registers' region) or within 30 um of a signal pin, whose entry the
port registers and wires need. A cluster in the lane region joins the lane
region's group, since the legalizer keeps other cells out of a region, and no
cluster straddles the region's edge. Spares do stand in the bank, INV and
wedge channels, because the read registers at the closed end of a bank channel
are 780 um from its mouth and no other place lies within reach of them. A
cluster there stands in the channel's interior, which global placement keeps
clear for the channel's wires but the cells' Metal1 does not obstruct.

The gates and ties, and their tie nets, are kept from the repairs
(dont_touch). The spare flops are left free, because the tree builder stops on
a dont-touch flop. Their clock pins hang on a tie, so neither the tree builder
nor the repairs see them. Once legalized, the spares are locked in place, so
that the tree and the repairs work round them and none drifts out of its
cluster or into a pin's entry. The B0 round stops on a spare that is not
locked, and ``flow/check_frozen.py`` fails the round if it adds, removes,
resizes or moves one.

The floorplan check holds the placed design, and ``make spare-check`` both
routed revisions, to the count of each type in every cluster, the keep-outs
above, a tie on every spare input and an open output, and the 200 um reach
from every logic cell to the farthest member of the nearest whole cluster.

Using a spare
~~~~~~~~~~~~~

- A gate is used by cutting its inputs off the cluster's tie-low net and
  routing them, and its output, to the changed logic. A constant 1 comes from
  the cluster's tie-high, a 0 from its tie-low nets, up to eight loads on
  each.
- A spare flop's clock pin joins a leaf net of the ``clk`` or ``hclk`` tree
  that has fewer than eight loads (263 of the 817 leaf nets of ``clk`` after
  the tree of runs record 039), the nearest one that keeps the flop's skew to
  its neighbours within the port and hold margins. ``RESET_B`` joins the
  reset net of the same domain, after the reset synchronizer, at its nearest
  buffer. Both changes must be timed and signed off again like any change.
- A spare flop stays off the scan chains unless the change joins it to one.
  Joined, it goes between two chain neighbours of its own clock domain in
  reach: ``SCD`` from the previous flop's ``Q``, the next flop's ``SCD`` from
  its ``Q``, and ``SCE`` to the nearest scan enable buffer. Its chain then
  grows by one flop (from 840 or 841 flops on ``clk``, 91 on ``hclk``), so the
  shift takes one clock more. Left off, every other flop stays scanned and the
  new bit alone is not observable in shift mode.

Fill and density
----------------

The block owns Activ, GatPoly and Metal1 to TopMetal1 over the L, and its LEF
obstructs them, so it must meet the kit's density rules there by itself. Those
rules ask for 35% of each layer over the chip (25% for TopMetal1, 15% for
GatPoly) and 25% in every 800 um window of Activ and Metal1 to Metal5. The
SRAMs' own layouts carry about 36 to 47% of Metal1 to Metal4 over their boxes,
and fill cannot enter them, so the logic between them must make up the rest.

The fill stage runs the kit's fill script first and then places rectangles of
its own in what is left (``flow/fill_target.py``). They follow the kit's filler
rules: 1 to 5 um on a side, 0.42 um from other fill and from drawn metal
(1.1 um from contacts and gate poly, and 1 um from n-well, for Activ), and 1 um
from TRANS. They are cut from the free area on a 5.42 um grid and again on a
grid shifted by half a pitch, each cell giving its largest rectangle first.
The parts of the free area in one grid cell are cut together, since parts
that a narrow neck joined can lie closer than the fill space.
The fill aims at a density, not at the most metal:

- Each 50 um tile of the L is filled up to 40% on Metal1 to Metal5 and 37% on
  Activ, and not beyond. A tile is small against a window (256 tiles), so a
  window averages many tiles wherever the SoC's own window grid falls.
- Every window's part inside the L must stay 2 points over the kit's 25%.
  The margin covers the up to 1.5 points by which the lowest window at any
  50 um step fell below the lowest on the kit's grid in our trials (runs
  record 034), since the SoC's own window grid can fall anywhere over the
  block, and the 0.1 point between our own area count and the kit's. The fill
  aims higher, at 30% in every window of the kit's grid, to leave room for
  both.
- Each layer should reach 36% over the L, 1 point over the kit's global
  minimum, for the same counting difference and the estimate of the SRAMs'
  share where our tiles cut a macro.

40% stays well under the kit's maximums (60% over the chip, 75% in a window).

Fill next to a wire adds capacitance, so the fill keeps a wider space from the
nets that timing cannot spare. The flow times each routed database in both
modes at the slow corner on its own extraction (``flow/fill_nets.tcl``), which
correlates with sign-off within 2% of the period, and lists every clock net
and every net whose worst setup slack is under 1.5 ns. Grounded fill without
such a list moved single endpoints by up to 0.68 ns (runs record 034), so
nets with more slack than 1.5 ns can carry it. Fill keeps 1.5 um from a listed
net on its own layer, against the rules' 0.42 um, and off its footprint grown
by 1.0 um on the layers above and below. The kit's own pass keeps the same
space. Fill closes in only where it must:

- in the windows still under 30%, to 0.8 um from a listed data net, and 0.4 um
  off its footprint above and below;
- while a layer is still under 36% over the L, to the rules' least space from a
  listed data net, filling the emptiest tiles first.

Fill never closes in on a clock net. TopMetal1 takes only the kit's fill, which
already exceeds its minimum, and TopMetal2 and the notch stay empty.

Timing closure
--------------

Sign-off extracts the routed wires with the kit's extraction rules, takes
every via at the technology LEF's resistance (22 ohms a cut on Cont, 20 on
Via1 to Via4, 4 and 2.2 on the top vias) and scales the extracted
capacitance by 1.12 at the slow corner and 0.88 at the fast one. The flow
extracts the same way wherever it times routed wires: in the routed repair,
the B0 round, the final reports and the hand-off views
(``flow/extraction.tcl``). The platform's own RC settings give the vias 2 ohms
a cut, and with them the flow read long nets and the clock tree up to 0.78 ns
faster than sign-off (runs record 028).

The constraints compute each port budget from the clock tree's mean arrival
when they are read, so every session reads them after its parasitics.

We hold the flow's timing to sign-off's within 2% of the period, on the 100
worst setup endpoints at the slow corner and the 100 worst hold endpoints at
the fast one (``flow/correlation.py``, run by ``make signoff``). Within that
bound a flow slack of 2% of the period or more means a sign-off slack of 0
or more, so the repairs aim at that figure:

- the routed repair aims at 2% of the period for setup on the slow corner's
  capacitance and for hold on the fast corner's (0.174 ns at 8.70 ns), and
  setup is checked on the slow corner again after the hold repair;
- the B0 round aims at 2% of its own period for setup (0.167 ns). Hold does
  not move with the period, so the round aims at A0's worst hold slack, less
  5 ps, and repairs only what its own changes make worse.

The router's extraction reads about 2% more capacitance than sign-off's on
most nets, so the flow reads deep setup paths up to about 0.1 ns worse than
sign-off does.

The fill is added to the GDS alone, after the last routing change, and
sign-off's extraction reads the DEF, so the signed-off slack leaves the fill
out. We time each revision again with its fill in the database as grounded
metal, which couples more than floating fill does, and move sign-off's slack at
every endpoint that both timers report, in each mode, by the change that the
fill makes there (``flow/fill_effect.py``, run by ``make signoff``). Release
1.2's fill takes 0.091 ns of A0's setup margin (+0.357 to +0.266 ns) and
0.123 ns of B0's (+0.247 to +0.124 ns), and up to 0.228 ns at a single
endpoint of the 100 worst. Hold improves (+0.093 to +0.108 ns), since the
clock nets keep their space (runs records 034 and 037). Release 1.1's kit fill
alone took 0.039 and 0.082 ns. The margin of 2% of the period that the repairs
aim at is meant for the flow's correlation with sign-off, not for fill, and
B0's setup margin with fill (0.124 ns) is under that bound (0.167 ns). The
fill's effect is the difference of two timings by the same flow, so the flow's
own offset from sign-off largely cancels in it, and grounded fill overstates
the effect of floating fill.

RTL freeze
----------

We froze the RTL once the routed A0 database met setup, hold, slew, load,
clock and placement limits in sign-off (runs record 017). The frozen RTL is
the content of ``rtl/`` as last changed in commit 6e8f880. From here on an RTL
change needs a reason from a report, a review or a failing test, and CI
measures coverage at every landing. B0 is made from this netlist by timing ECO
on the routed A0 database. After the freeze the notch's routing blockage was
moved to keep every wire out of the notch (runs record 021), which rebuilt A0
from the same RTL, outline and pins. So did the rows that now end inside the
L along the notch, the extraction at sign-off's corners and the clock buffer
list (runs record 028).

The outline and pins are frozen with it. ``FLOORPLAN_HEIGHT`` in the flow
settings holds H at the value that the first synthesis gave.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - Die, the bounding box of the L
     - 2,426.88 by 1,617.84 um, 3,926,303.5 um2
   * - Notch at the north-east corner
     - 970.56 by 729.54 um
   * - Corners of the L, in um
     - (0, 0), (2426.88, 0), (2426.88, 888.30), (1456.32, 888.30),
       (1456.32, 1617.84), (0, 1617.84)
   * - Core
     - 3.84 um (x) and 3.78 um (y) inside the die, 3,193,983 um2 in the L
   * - Pins
     - 246, in ``flow/pin_order.txt`` (edge, port, layer and centre): 91 on
       the west edge, 54 on the notch's east-facing edge, 45 on its
       north-facing edge, 36 for the formatter and 20 at the south centre

B0 timing ECO
-------------

B0 is made from the routed A0 database at 8.33 ns, with the frozen RTL,
netlist, floorplan, pins, grid and clock tree. The A0 flow's own make rules
rebuild the A0 database, and ``make eco`` runs one round on it:

- the constraints are read with the main clock at 8.33 ns, the port budgets
  unchanged;
- the clock tree's nets and cells are kept from every repair and locked in
  place;
- fillers are taken out, setup and hold are repaired on extracted wires and
  the changed nets routed again, then slew and load, and fillers go back.
  The aims are those of section Timing closure;
- the final report and the GDS merge of the stock flow run on the result.

A round may size, buffer, restructure or move cells. All rounds together may
add or resize at most 4% of A0's standard cells (fill, spare cells and their
ties aside). The sign-off goal takes B0's placed cells, less those the round
added, with those it removed, and less the 1,445 spare cells and ties. The B0 sign-off configuration holds that share as a goal, the
period as a goal of 8.33 ns, and ports, pins, pin order, outline and clock tree
as frozen against the A0 DEF. Logic is held by equivalence to the frozen
netlist rather than by the frozen logic kind, because restructuring is allowed.
SRAM placement, the grid and the die are held by ``flow/check_frozen.py``,
which ``make eco`` runs on every round.

Each round is recorded in the table below and in its runs record, which lists
every changed instance (``build/flow/b0/changed_instances.tsv``, written by the
frozen check). Slacks are sign-off's in ns, before the round on the A0
database at 8.33 ns and after it on B0.

.. list-table::
   :header-rows: 1

   * - Round
     - Changed instances
     - Setup, func, slow / typ / fast
     - Setup, shift, slow
     - Hold, func and shift, slow / typ / fast
     - Equivalence, frozen checks, sign-off
     - Share of the 4% budget
   * - 1 (runs record 030)
     - 3 added, 20 resized, 5 resized and moved, 21 moved: 28 added or
       resized, 0.05% of A0's cells
     - before -0.013 / +2.307 / +2.941, after +0.247 / +2.308 / +2.941
     - before +0.536, after +0.597
     - +0.339 / +0.186 / +0.093 before, +0.340 / +0.186 / +0.093 after
     - equal to the frozen netlist; ports, pins, pin order, outline and
       clock tree unchanged, macros, grid and die unchanged; SIGNOFF PASS
     - 1.1% of the budget (28 of 2,474 cells)
   * - 1, release 1.3 with spares (runs record 039)
     - 22 resized, 54 moved: 22 resized, 0.04% of A0's 61,520 standard cells
       (spares aside)
     - after +0.259 / +2.199 / +2.864 (flow before the round: +0.016 at
       8.33 ns on A0's database, slow corner)
     - after +0.384
     - +0.170 / +0.119 / +0.068 after
     - equal to the frozen netlist; frozen checks and the spares unchanged;
       SIGNOFF PASS
     - 0.9% of the budget (22 of 2,460 cells)


Saturation interrupt (A1 and B1)
--------------------------------

Revisions A1 and B1 add SAT0 and SAT1 to IRQ_STATUS and IRQ_ENABLE (interface
specification, section Saturation interrupt). A0 and B0 are in production, so
the change is made in the metal and via layers alone, on the spare cells of
release 1.3. A1 is made on A0's routed database at 8.70 ns and B1 on B0's at
8.33 ns, by one script and from one changed RTL.

RTL, bench and model
~~~~~~~~~~~~~~~~~~~~

The change to the RTL, the bench and the model is the patch
``eco/sat_interrupt.patch``. ``make sat-source`` applies it to a copy of
``rtl/``, ``tb/``, ``model/``, ``tests/`` and the design description in
``build/sat``, whose design description names the copy's files, so A0 and B0
rebuild from files that the patch never touches. The patched RTL holds exactly
the registers of the netlist patch:

.. list-table::
   :header-rows: 1

   * - Register
     - Next state
   * - ``u_correction.sat_event[a]``
     - ``read_2`` and ``read_act_2 == a`` and the clamp (the 33-bit sum's
       two top bits differ)
   * - ``u_regs.irq_status[6 + a]`` (SATa)
     - ``sat_event[a]`` or (SATa and not a write of 1 to it)
   * - ``u_regs.irq_enable[6 + a]``
     - bit 6 + a of a write to IRQ_ENABLE, else held

``irq_level`` becomes the OR over all eight bits of status and enable. The
copy's bench keeps the eleven runs and adds ``+test=sat``. A SAT set and a
write of 1 to it in one cycle cannot be told apart at the ports from a write a
cycle later, so the patched RTL asserts that a set wins.

Netlist patch
~~~~~~~~~~~~~

Synthesis and repair renamed and restructured the nets that the change taps.
``flow/eco_taps.py`` finds them by their logic function: every net of the
base netlist is evaluated on 4,096 random patterns of the register outputs,
bit-parallel from the cells' Liberty functions, and compared with the function
that each tap must carry, in both polarities. There is no single clamp net in
the netlist: the saturating add selects with two nets, a positive overflow and
a negative overflow, each with its own buffer tree. The patch script
(``flow/eco_sat.tcl``) then makes the change on the base database:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Taps and cuts
   * - Clamp, isolated
     - a BUF2 or an INV1 on each overflow branch
     - the branch with room for one more load and the most setup slack
   * - Event of actuator 0 and 1, by the store
     - OAI21 (not (``read_2`` and clamp)), NOR2 and MUX2 with
       ``read_act_2``, two flops
     - ``read_2``, ``read_act_2``
   * - Repeaters, store to register file
     - two BUF4 for each event net, from the clusters nearest the north-east
       corner of INV0 and the middle of the gap between INV0 and INV1
     - none; the event goes round INV0's east end, because the channel
       between BUF4's end and INV0, which every other way from the store to
       the register file takes, is full
   * - Status clear, low
     - NAND2
     - the write to the register block, the IRQ_STATUS address
   * - SAT0, SAT1
     - OAI21 (not (status and not clear)), MUX2 that keeps SATa from the
       flop's own output, which is high whenever SATa is kept, flop
     - write data bit 6 or 7, inverted
   * - IRQ_ENABLE bits 6 and 7
     - MUX2, flop
     - the IRQ_ENABLE write decode, write data bit 6 or 7
   * - Read data bits 6 and 7, ``irq_level``
     - AOI22 of the new term, INV1 of the old D input, NAND2
     - the flop's D net is cut, and the qualified IRQ_STATUS and IRQ_ENABLE
       read decodes are tapped

A function takes its cells from the nearest cluster that still holds all of
them. Distances count the detour round a macro, because the new wires stay
below Metal5 and the SRAMs block Metal1 to Metal4, and a cluster on the far
side of a macro is taken only when none on the near side has the cells. Each
new flop joins:

- the nearest leaf of the ungated ``clk`` tree with fewer than eight sinks,
  none below a ``zap_clock_gate``, whose enable would stop the flop while the
  lanes are idle (design review, finding 13);
- the nearest net of the ``clk`` domain's synchronized reset tree with fewer
  than eight loads;
- the nearest net of the scan-enable tree with fewer than eight loads;
- a ``clk`` chain, ahead of the nearest flop whose scan input another flop
  drives directly, so that scan still runs through every flop.

The script refuses a gated leaf and a net that already drives eight pins,
and a net with wiring on Via4 or above is never cut or joined, because the
router would lay such a net anew once the change's layers end at Metal4.
Where the status clear's only net has such wiring, the spares rebuild it from
its two parts. The script prints every pin that it cut and joined and writes
the change list (``changes.tsv``), which the hand-off views carry.

Before routing, ``make sat-trial`` times the patch on B0's routed database at
8.33 ns, with the flow's extraction of the base and estimates for every
changed net. The event registers and every ``entry_sum`` end must keep
positive slack, or the fallback of the plan (the sum's top bits registered by
spare flops) would follow.

The change as made
~~~~~~~~~~~~~~~~~~

The script chose the same spares and taps on A0's and B0's databases: 35 cells
of thirteen clusters, no tie cell among them, with the two of the ``hresetn``
release (section hresetn release). ``changes.tsv`` of each revision lists
every pin. In sum the change creates 35 nets, joins 136 pins, cuts 17 and takes
89 spare inputs off their ties. Five tie nets fall empty and stay on their tie
cells without a load, and no tie cell that had no output net gains one, so the
tie cells are counted as in the base revision.

.. list-table::
   :header-rows: 1

   * - Function
     - Clusters
     - Clock leaf, reset net, scan enable net; chain place
   * - Event 0 and its first repeater; isolation of the negative overflow
     - ``spare_75``
     - ``clknet_leaf_25_clk``, ``net14132``, ``scan_en_net_616``; ahead of
       ``u_correction.fifo_act[0]``
   * - Event 1 and its first repeater
     - ``spare_77``
     - ``clknet_leaf_5_clk``, ``net15898``, ``net22340``; ahead of
       ``u_correction.write_ptr[1]``
   * - Isolation of the positive overflow
     - ``spare_80``
     -
   * - Repeaters round INV0
     - ``spare_27``, ``spare_20`` (event 0), ``spare_29``, ``spare_16``
       (event 1)
     -
   * - SAT0 and the status clear
     - ``spare_22``
     - ``clknet_leaf_350_clk``, ``net14202``, ``net25060``; ahead of
       ``u_bridge.acc_wdata[25]``
   * - SAT1 and ``irq_level``
     - ``spare_15``
     - ``clknet_leaf_380_clk``, ``net23745``, ``net23419``; ahead of
       ``u_compress.dropped[2]``
   * - IRQ_ENABLE bit 6
     - ``spare_04``
     - ``clknet_leaf_386_clk``, ``net14083``, ``net17861``; ahead of
       ``u_wedge1.upd_window[5]``
   * - IRQ_ENABLE bit 7 and read data bit 6
     - ``spare_14``
     - ``clknet_leaf_225_clk``, ``net14098``, ``scan_en_net_228``; ahead of
       ``u_regs.cfg_q256[21]``
   * - Read data bit 7
     - ``spare_21``
     -

Each leaf is the nearest ungated ``clk`` leaf with fewer than eight sinks, so
the added wire stays short for slew and the new flop's arrival is that of the
register file or the store round it. Each reset and scan-enable net is the
nearest with room in its tree, and each tap the net of its function with room
and, past 1.5 ns of slack, the nearest. The two overflow taps are branches
with 0.7 and 0.8 ns of slack on A0 (0.55 and 0.61 ns on B0). Read data bits 6
and 7 and ``irq_level`` are the three D nets cut.

Routing and masks
~~~~~~~~~~~~~~~~~

The router moves neighbours to make way and lays a touched net anew, which
would change Metal5. The change's nets are therefore routed in a scratch
design (``flow/eco_route.py``): every other net becomes a special net, its
wires turned into fixed special wiring, and only the change's nets are left
to route, on Metal2 to Metal4. A new net, or one that lost a pin, is routed
whole, each within a length bound. A net that only gained a pin keeps its
wiring and gains a branch. Nets whose Metal1 or Metal2 wiring crossed a used
spare's pins, and nets next to a violation of an earlier try, are routed again
as well, never one with wiring on a held layer. A spare whose pin the router
cannot reach under held wiring is passed over and the patch made again. The
routed nets are then spliced into the patched DEF, whose other nets stay as
they were. The change thus costs seven masks, Metal1 to Metal4 and Via1 to
Via3. Metal1 to Metal4 get their fill anew, and every other layer keeps the
base revision's fill.

hresetn release (A1 and B1)
---------------------------

AHB-Lite asserts ``hresetn`` asynchronously and releases it on a rising edge of
``hclk``, after which a master may start a transfer at once. In A0 and B0 the
AHB slave and the bridge's ``hclk`` side leave reset two edges later, through
the synchronizer ``u_reset_hclk``, and answer a transfer sampled on either edge
with a zero-wait OKAY that is never decoded: a write is lost and a read returns
zero. A1 and B1 mend this in the same metal and via layers as the saturation
interrupt, from the same scripts.

The second patch, ``eco/hresetn_release.patch``, is applied to the copy after
the saturation interrupt's. It removes ``u_reset_hclk``, puts the reset pins
of ``u_ahb`` and of the bridge's ``hclk`` side on ``hresetn`` itself, and ANDs
``hsel`` with the reset in the slave's decode, so that a transfer seen during
``hresetn`` starts nothing and loads no holding register. The write data's
load is the slave's data state, which the reset holds off, and an assertion
holds both loads low in reset. The bench's ``reset_hclk`` run adds a write and
a read of GAIN0 on the first and on the second ``hclk`` edge after the
release, each read back, puts the first access after every ``hresetn`` cut on
the first edge, and drives selected transfers while ``hresetn`` is low. Its
``reset_both`` run releases both resets together and places a write on each
of the first four edges, at three phases of ``clk``. The slave sees the
``clk`` domain's reset through CLKRST, which now leaves ``hresetn`` showing the
domain running and then samples it. After both resets released together, a
transfer on the first, second or third edge is therefore decided by the
``clk`` domain's reset as CLKRST samples it on the first edge, and one on the
fourth by its value on the second. Within the release budget of ``hresetn``
and at any phase of ``clk`` the domain leaves reset between about 8.3 and
21.9 ns after the edge that releases ``hresetn``. A transfer may therefore end
with ERROR, without effect, until the third edge after the domain leaves
reset, which is the fifth at the latest, and earlier edges can be served. A0
and B0 serve the third (interface specification, section AHB-Lite slave).

The netlist patch (``flow/eco_reset.tcl``, run by the same patch script) finds
its nets by function as well:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Taps and cuts
   * - Reset of the ``hclk`` domain
     - none
     - the synchronizer's test bypass (a MUX2 that drives the ``hclk`` reset
       tree) takes ``hresetn`` on its functional input too, next to its test
       input, so the tree carries ``hresetn`` in every mode
   * - ``hsel`` out of reset
     - NAND2 and INV1 of one cluster
     - the net that carries ``hsel`` into the decode is cut, and a net of the
       ``hclk`` reset tree with room is tapped

The synchronizer's two flops stay in place and in scan chain 7, and drive
nothing else. On A0's and B0's databases the script takes ``spare_12`` at
47 um from the decode and the reset net ``net9673`` (4 um).

The release of ``hresetn`` is now timed. The revisions' constraints
(``constraints/zap_engine_revision_1.sdc``) read A0's and give ``hresetn`` the
AHB-Lite input budget of 4.5 ns on ``hclk`` in place of the reset ports'
bound, so that recovery and removal are checked at every register that it
resets. ``rst_n`` keeps its synchronizer and its bound.
