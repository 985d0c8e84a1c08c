ZAP engine interface specification
==================================

The ZAP engine has two PES inputs, a correction lookup port toward the servo
controller, a 32-bit stream toward the disk formatter and an AHB-Lite slave
for control. All ports except the AHB slave and ``irq`` are on ``clk``. Every
port is driven from or captured in a flop next to its pin. This document gives
what is seen at the ports and registers, and the outcome wherever requests
can meet on one address or resource. The function and arithmetic are in the
ZAP learning engine specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - reset of the ``hclk`` domain, active low, asynchronous assertion; in
       A1 and B1 it must be released on a rising edge of ``hclk``, as
       AHB-Lite requires
   * - ``pes0_valid``, ``pes1_valid``
     - in
     - 1
     - clk
     - a PES is offered
   * - ``pes0_wedge``, ``pes1_wedge``
     - in
     - 9
     - clk
     - wedge index 0 to 511
   * - ``pes0_data``, ``pes1_data``
     - in
     - 16
     - clk
     - PES, two's complement
   * - ``pes0_ready``, ``pes1_ready``
     - out
     - 1
     - clk
     - the PES is taken in a cycle with valid and ready high
   * - ``cor_req_valid``
     - in
     - 1
     - clk
     - lookup request
   * - ``cor_req_act``
     - in
     - 1
     - clk
     - actuator of the request
   * - ``cor_req_wedge``
     - in
     - 9
     - clk
     - wedge of the request
   * - ``cor_req_ready``
     - out
     - 1
     - clk
     - low only while the ``clk`` domain is in reset; a request is taken in a
       cycle with valid and ready high
   * - ``cor_rsp_valid``
     - out
     - 1
     - clk
     - high exactly 3 cycles after a taken request
   * - ``cor_rsp_data``
     - out
     - 32
     - clk
     - the correction; 0 when ``cor_rsp_valid`` is low
   * - ``fmt_valid``
     - out
     - 1
     - clk
     - a beat is offered; it stays with its data until taken
   * - ``fmt_data``
     - out
     - 32
     - clk
     - header or data beat
   * - ``fmt_first``
     - out
     - 1
     - clk
     - the beat is a frame header
   * - ``fmt_last``
     - out
     - 1
     - clk
     - the beat is the last of a frame
   * - ``fmt_ready``
     - in
     - 1
     - clk
     - the beat is taken in a cycle with valid and ready high
   * - ``hsel``, ``haddr[13:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - level interrupt, high while IRQ_STATUS AND IRQ_ENABLE is not zero,
       low while the ``hclk`` domain is in reset
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan shift; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable and test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     -
     - chains 0 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs

Port timing is counted from the mean clock arrival at the registers, with a
minimum of 0 ns. The same budgets hold for every revision, except the release
of ``hresetn``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input (ns)
     - Output (ns)
   * - PES
     - 3.2
     - 3.2
   * - Correction lookup
     - 3.1
     - 3.3
   * - Formatter
     - 4.0
     - 4.2
   * - AHB-Lite and ``irq``
     - 4.5
     - 4.5
   * - ``rst_n``, and ``hresetn`` in A0 and B0
     - asynchronous, bounded at 8.0
     -
   * - ``hresetn`` in A1 and B1
     - asynchronous assertion, release 4.5 on ``hclk``
     -
   * - All ports in shift mode
     - 10.0
     - 10.0

Every port is driven by ``sg13g2_buf_4`` and loaded with 15 fF.

AHB-Lite slave
--------------

In A1 and B1 the ``hclk`` domain is reset by ``hresetn`` as it comes, and a
transfer may start on the first rising edge of ``hclk`` after ``hresetn``
rises. After ``hresetn`` alone such a transfer waits until the bridge's old
acknowledge is seen low and ends OKAY with its effect, after seven to nine wait
states. When ``rst_n`` is released with ``hresetn``, the ``clk`` domain's
reset decides, as below: a transfer may end with ERROR, without effect, until
the third ``hclk`` edge after the ``clk`` domain leaves reset. Within the
release budget of ``hresetn`` that is the fifth edge at the latest, and earlier
edges can be served. A transfer seen while ``hresetn`` is low starts nothing, and ``hreadyout`` is high in reset, as
AHB-Lite requires.

In A0 and B0 the ``hclk`` domain leaves reset through a reset synchronizer, on
the second rising edge of ``hclk`` after ``hresetn`` rises. An address phase
sampled on the first or second edge is not seen: it ends OKAY without effect,
and a read returns zero. Firmware must start no transfer to A0 or B0 before
the third edge.

The ``clk`` domain leaves reset on the second rising edge of ``clk`` after
``rst_n`` rises, and ``cor_req_ready``, a register of that domain, rises on the
third. With ``test_mode`` at 1 the synchronizer is bypassed, so the domain
leaves reset as ``rst_n`` rises and ``cor_req_ready`` rises on the first edge.

A transfer is selected when ``hsel``, ``hready`` and ``htrans[1]`` are high.
IDLE and BUSY transfers get a zero-wait OKAY. A selected transfer gets an
ERROR response (two cycles, ``hresp`` high, ``hreadyout`` low and then high)
when ``hsize`` is not 3'b010, when ``haddr[1:0]`` is not zero, or when the
slave sees the ``clk`` domain in reset at the start of the transfer or while
it waits. The slave sees that reset through a two-stage synchronizer of
``hclk`` (CLKRST), so a transfer sampled on the first or second ``hclk`` edge
after the ``clk`` domain leaves reset may still end with ERROR, and one
sampled on the third or later is served. A transfer refused in this way has
no effect. Every other transfer crosses the bridge and ends with OKAY after a wait of
about 10 cycles, more when the resource is busy (see Collisions). Reserved
addresses read as zero and ignore writes.

Registers
---------

Addresses are byte offsets in the 16 KiB window. Per-actuator registers of
actuator a lie at 0x040 + 0x20 a. Fields not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] EN0, [1] EN1: actuator enabled
   * - 0x004
     - STATUS
     - RO
     -
     - [0] CLEAR: clear after ``rst_n`` in progress; [1] JOB0, [2] JOB1: a
       window of the actuator is waiting or being learned and has not landed;
       [3] SEQ: the sequencer is busy
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE0, [1] DONE1: a store landed; [2] DROP0, [3] DROP1: a frame was
       dropped; [4] MISS0, [5] MISS1: a load found a wedge whose count differs
       from N; [6] SAT0, [7] SAT1: the store clamped a correction word (A1 and
       B1 only, see Revisions)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x040 + 0x20 a
     - CFG
     - RW
     - 0
     - [3:0] NM1: the window is NM1 + 1 revolutions
   * - 0x044 + 0x20 a
     - GAIN
     - RW
     - 0
     - [15:0] learning gain g, Q0.16, including 1/N
   * - 0x048 + 0x20 a
     - LIMIT
     - RW
     - 0
     - [27:0] clamp limit L
   * - 0x04C + 0x20 a
     - Q256
     - RW
     - 0
     - [15:0] Q weight of bin 256, Q0.16
   * - 0x050 + 0x20 a
     - WINDOWS
     - RO
     - 0
     - [15:0] windows ended since reset, wraps
   * - 0x054 + 0x20 a
     - MISSED
     - RO
     - 0
     - [9:0] wedges loaded as zero by the last load
   * - 0x058 + 0x20 a
     - DROPPED
     - RO
     - 0
     - [15:0] frames dropped since reset, saturates
   * - 0x05C + 0x20 a
     - UPD_CYCLES
     - RO
     - 0
     - [15:0] cycles of the last update, saturates
   * - 0x1000 + 4 w
     - COR0[w]
     - RW
     -
     - correction of actuator 0, wedge w
   * - 0x1800 + 4 w
     - COR1[w]
     - RW
     -
     - correction of actuator 1, wedge w
   * - 0x2000 + 8 k
     - INV0[k].S
     - RW
     -
     - [31:16] S_re, [15:0] S_im of bin k (k = 0: S of bin 0, S of bin 256)
   * - 0x2004 + 8 k
     - INV0[k].Q
     - RW
     -
     - [15:0] Q of bin k
   * - 0x2800 + 8 k, 0x2804 + 8 k
     - INV1[k].S, INV1[k].Q
     - RW
     -
     - as INV0

The wedge interface loads CFG, GAIN, LIMIT and Q256 into its active set at the
first PES after enabling and at every window end, and copies the active set to
the update set at the window end, so an update always uses the set of its own
window. A write is used from the first window that starts at or after the next
window end. A write to an INV field changes only that field. After
``rst_n`` the ``clk`` domain clears ACC, COR and INV, so every table reads as
zero until it is written.

Saturation interrupt
--------------------

In revisions A1 and B1 the store reports each clamp. The store adds inc[w]
to the word of CORa[w] that it has read, in a cycle of its own called the sum
stage. When the 33-bit sum does not fit in 32 bits, so that its two top bits
differ, the word is written as 0x7FFFFFFF or 0x80000000 and SATa is set. A sum
that is exactly 0x7FFFFFFF or 0x80000000 is no clamp and sets nothing.

.. list-table::
   :header-rows: 1

   * - Cycle, from the sum stage of wedge w
     - Event
   * - 0
     - sum stage: the clamp is taken with its actuator
   * - 2
     - IRQ_STATUS SATa reads as 1, and stays 1 until written with 1
   * - 3
     - ``irq_level`` follows, if IRQ_ENABLE SATa is set; ``irq`` rises two to
       three ``hclk`` edges later
   * - 1 or 2, later behind a lookup of actuator a
     - CORa[w] is written with the clamped word

DONEa of the same store is set at least three cycles after the sum stage of
wedge 511, so firmware that sees DONEa also sees SATa of every clamp of that
store. A write of 1 to SATa in the cycle in which a clamp sets it leaves SATa
at 1, as for the other bits. A store that clamps no word leaves SATa as it
was. Firmware that finds SATa set should reduce GAIN or LIMIT of actuator a,
or check its INV table, since a clamped table no longer learns.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk`` period
     - Made by
     - IRQ_STATUS and IRQ_ENABLE [7:6]
     - Transfer on the first two ``hclk`` edges after ``hresetn``
   * - A0
     - 8.70 ns
     - the released netlist
     - read as 0, writes ignored
     - OKAY without effect
   * - B0
     - 8.33 ns
     - timing ECO on the routed A0 database
     - read as 0, writes ignored
     - OKAY without effect
   * - A1
     - 8.70 ns
     - metal-only functional ECO on the routed A0 database
     - SAT0 and SAT1 as above
     - served
   * - B1
     - 8.33 ns
     - the same metal-only ECO on the routed B0 database
     - SAT0 and SAT1 as above
     - served

Apart from these columns and the release of ``hresetn`` (see Ports), every
register, port and timing figure of this document is the same in all four
revisions.

Update timing
-------------

With two lanes, as built, every update takes 1,585 cycles, which UPD_CYCLES
shows. A window whose update meets no other work lands on an exact schedule
(ZAP learning engine specification, section Schedule of a window alone). Its
frame header is then taken on the formatter port at the 4,170th rising edge of
``clk`` after the edge at which the window's last PES was taken.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Lookup, store, compressor read pass and register access on CORa
     - The lookup is served in its cycle. A register access waits until the
       store's read-modify-writes in flight have been written, then takes the
       next free cycle; the store issues no new read while it waits. The
       compressor reads only in cycles that nothing else uses.
   * - Register write of value V to CORa[w] and the store of w
     - Either order: CORa[w] ends as sat32(V + inc[w]) or as V.
   * - Register read of CORa[w] and the store of w
     - Either the old or the new word.
   * - Lookup of wedge w and the store of w
     - Either the old or the new word, never a mixture.
   * - Lookup during the clear after ``rst_n``
     - Returns zero.
   * - Register access to COR or INV during the clear after ``rst_n``
     - Waits until the clear ends, so no early write is lost.
   * - Register access to INVa during actuator a's learning update
     - Waits until the learning-update step ends (about 300 cycles with two
       lanes).
   * - PES of a new window for wedge w before the previous load cleared w
     - Waits in the queue; ``pesN_ready`` falls when the queue is full.
   * - Window end while the previous job of that actuator has not landed
     - Waits; the queue holds its PES.
   * - Window ends of both actuators in one cycle
     - Actuator 0 is learned first.
   * - A clamp of actuator a and a write of 1 to SATa in one cycle (A1, B1)
     - SATa stays set.
   * - New frame while CMPa holds a frame not yet sent completely
     - The new frame is dropped whole, DROPPED and IRQ DROPa are set.
   * - Frames of both actuators ready
     - Sent in the order their compression ended, actuator 0 first on a tie.
   * - Settings written during a window, or between a window end and the
       next PES
     - Used from the first window that starts at or after the next window
       end.
   * - Actuator disabled during a window
     - The window is abandoned without an update; a job already raised
       completes.
   * - AHB transfer while the slave sees the ``clk`` domain in reset
     - ERROR, without effect.
   * - ``rst_n`` during an AHB transfer
     - The transfer ends with ERROR, or with OKAY when the ``clk`` side had
       already done the access (a read then returns the value read before the
       reset). A write may or may not have been done.
   * - AHB transfer on the first or second ``hclk`` edge after ``hresetn``
       rises
     - Served in A1 and B1 after ``hresetn`` alone, refused with ERROR while
       the slave sees the ``clk`` domain in reset; OKAY without effect in A0
       and B0 (see AHB-Lite slave).
   * - ``hresetn`` during an AHB transfer
     - The bridge drops an access not yet started and completes a started
       one without an acknowledge. A COR or INV access that still waits for
       the clear after ``rst_n`` counts as not started, and one that waits
       for the store or the learning update as started. The next transfer
       waits until the old acknowledge is low.
   * - Lookup request while ``cor_req_ready`` is low
     - Not taken, no response.
   * - ``rst_n`` within three cycles after a taken lookup request
     - No response.
   * - ``rst_n`` during a frame
     - The frame stops without ``fmt_last``; the next beat after the reset is
       a header.
