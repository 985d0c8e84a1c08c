ZAP engine integration notes
============================

``zap_engine`` is one flat block in IHP SG13G2 with 16 SRAM macros of the kit.
It comes in two revisions of one layout: A0 runs ``clk`` at 8.70 ns, and B0,
made from the routed A0 database by one timing ECO round, at 8.33 ns. Both
have the same outline, pins, grid and clock tree. These notes give the servo
SoC team what it needs to place, connect, clock, time, power, fill and test
the block. The function and ports are in the ZAP learning engine specification
and the ZAP engine interface specification.

A figure marked with a runs record comes from that run and may change with the
next whole run of the flow.

Outline and neighbours
----------------------

The outline is an L. The die is its bounding box, 2,426.88 by 1,617.84 um, and
the notch at the north-east corner is 970.56 by 729.54 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Corners of the L
     - (0, 0), (2426.88, 0), (2426.88, 888.30), (1456.32, 888.30),
       (1456.32, 1617.84), (0, 1617.84)
   * - Notch
     - x 1,456.32 to 2,426.88, y 888.30 to 1,617.84
   * - Core
     - 3.84 (x) and 3.78 (y) inside the die

The notch has no rows and is blocked on every routing layer of the block from
that layer's minimum spacing inside its two inner edges, so no wire or via of
the block lies in it. We leave the notch to the servo demodulator. The LEF
abstract gives the L as an OVERLAP polygon, and its obstructions cover the L
alone on Metal1 to TopMetal1, so the notch and all of TopMetal2 are free for
the SoC.

The rows along the notch's west edge end one site (0.48 um) inside the L, so
the NWell and pSD of their last cells, which reach 0.24 um past a cell, stay
inside it too. No shape of any drawn layer of the block's GDS lies in the
notch (``flow/check_notch.py``, with no tolerance), so the block asks for no
halo. The demodulator's own cells must keep the kit's spacings to the L's
edges as they would to any neighbour's boundary. The GDS boundary layer
(189/4) holds the die, the bounding box, and the LEF's OVERLAP polygon gives
the L itself.

The pins are grouped by the neighbour they serve:

- the PES pins on the notch's east-facing inner edge, toward the demodulator;
- the correction lookup pins on the notch's north-facing inner edge, toward
  the servo controller;
- the AHB slave, ``hclk``, ``hresetn`` and ``irq`` on the west edge, in its
  lowest 0.17 of the height;
- the formatter stream on the south edge;
- ``clk``, ``rst_n``, the test controls and the scan pins on the south edge,
  near its centre.

Pins
----

The signal pins lie on Metal2 (0.20 by 1.00 um) and Metal3 (1.00 by 0.20 um),
on the die's edges or on the notch's inner edges. The floorplan script writes
every pin's edge, layer and centre to ``flow/pin_order.txt``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Span of centres (um)
   * - PES
     - ``pes0_*``, ``pes1_*``
     - 54
     - notch's east-facing inner edge, x = 1,456.32
     - Metal3
     - y 1,323.00 to 1,421.28
   * - Correction lookup
     - ``cor_req_*``, ``cor_rsp_*``
     - 45
     - notch's north-facing inner edge, y = 888.30, at the gap between COR0
       and COR1
     - Metal2
     - x 1,914.24 to 1,985.28
   * - AHB-Lite slave
     - AHB-Lite ports, ``hclk``, ``hresetn``, ``irq``
     - 91
     - west edge
     - Metal3
     - y 11.76 to 263.34
   * - Formatter stream
     - ``fmt_*``
     - 36
     - south edge, between CMP0 and CMP1
     - Metal2
     - x 1,827.36 to 1,933.92
   * - Clock, reset, test and scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``test_mode``
     - 20
     - south edge, centre
     - Metal2
     - x 1,165.92 to 1,260.96
   * - Supplies
     - ``VDD``, ``VSS``
     - 32 straps each
     - over the L
     - TopMetal1
     - see Power

The block routes its signals on Metal2 to Metal5. Metal1 carries the cells and
the rails.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - A0
     - B0
     - Scan shift
   * - ``clk``
     - 8.70 ns
     - 8.33 ns
     - 40 ns
   * - ``hclk``
     - 10.0 ns
     - 10.0 ns
     - 40 ns

``clk`` and ``hclk`` are asynchronous and keep no phase. Every crossing inside
the block enters a two-flop synchronizer or reads a holding register of the
bridge that is stable while the request or acknowledge is in flight. The
block's SDC bounds those paths by one period of the destination clock, at most
8.0 ns, without a hold check. Every data port is timed on one of the two
clocks, so no path through the ports runs from one clock to the other, and the
SoC should time the two as asynchronous clock groups.

The insertion delay is the arrival of each clock at the block's register clock
pins (flops and SRAMs), measured from the clock pin. A register's arrival is
taken midway between its early and late arrival, which is how the port budgets
count it. The table gives the A0 figures of ``make clock-insertion`` on the
whole sign-off run of runs record 039, in ns. The B0 run gave the same figures
within 1 ps, since B0 keeps A0's clock tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` least to largest
     - ``clk`` skew
     - ``clk`` at the SRAMs
     - ``hclk`` mean
     - ``hclk`` least to largest
     - ``hclk`` skew
   * - slow (1.08 V, 125 C)
     - 2.199
     - 1.919 to 2.681
     - 0.762
     - 1.901 to 2.241
     - 0.456
     - 0.452 to 0.460
     - 0.009
   * - typical (1.20 V, 25 C)
     - 1.419
     - 1.214 to 1.701
     - 0.487
     - 1.202 to 1.451
     - 0.288
     - 0.284 to 0.290
     - 0.006
   * - fast (1.32 V, -40 C)
     - 0.970
     - 0.818 to 1.150
     - 0.332
     - 0.814 to 0.999
     - 0.195
     - 0.191 to 0.197
     - 0.007

``clk`` reaches 5,882 flops and 16 SRAMs, ``hclk`` 91 flops. The SoC's clock
tree must balance the block's mean insertion delay against the SoC registers
that talk to the block, or the port budgets lose that time. The Liberty models
carry the insertion delay as clock tree path arcs on ``clk`` and ``hclk``,
which a timer applies only with propagated clocks.

Resets
------

Each reset is asserted asynchronously. ``rst_n`` is released through a
two-stage reset synchronizer of the ``clk`` domain. In A1 and B1 the ``hclk``
domain takes ``hresetn`` without a synchronizer, so the SoC must release
``hresetn`` on a rising edge of ``hclk``, as AHB-Lite requires, within the
input budget of Port timing. In A0 and B0 ``hresetn`` is released through a
synchronizer of its own. The minimum lengths follow from the waits of the
bridge (ZAP learning engine specification, section Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Low for at least
     - After release
   * - ``rst_n``
     - ``clk``
     - 6 ``clk`` and 6 ``hclk`` cycles (60 ns at the stated clocks)
     - the domain leaves reset on the second rising ``clk`` edge;
       ``cor_req_ready`` rises on the third
   * - ``hresetn``
     - ``hclk``
     - 4 ``clk`` and 4 ``hclk`` cycles (40 ns)
     - A1 and B1: the domain leaves reset at the release, and the first AHB
       transfer may start on the next rising ``hclk`` edge. A0 and B0: the
       domain leaves reset on the second rising ``hclk`` edge, and the first
       transfer may start on the third. In every revision a transfer may
       end with ERROR until the third ``hclk`` edge after the ``clk`` domain
       leaves reset. After both resets released together, A1 and B1 serve
       the fifth edge at the latest and can serve earlier ones, and A0 and
       B0 serve the third

Either reset may be asserted alone. The outcomes that the SoC sees are these:

- After ``rst_n`` the ``clk`` domain clears ACC, COR and INV, which takes 512
  cycles. STATUS.CLEAR is set meanwhile, a lookup returns zero and a register
  access to COR or INV waits until the clear ends. ``pesN_ready`` rises when
  it ends.
- ``pesN_ready`` and ``cor_req_ready`` are low while the ``clk`` domain is in
  reset, and every AHB transfer in that time ends with ERROR. A transfer that
  ``rst_n`` cuts ends with ERROR, or with OKAY when the ``clk`` side had
  already done the access (a read then returns the value read before the
  reset). Its write may or may not have been done.
- A frame cut by ``rst_n`` is never completed, so the formatter must discard a
  frame that has no ``fmt_last`` when the next ``fmt_first`` arrives.
- ``hreadyout`` is high in reset, as AHB-Lite requires. In A1 and B1 a transfer
  seen while ``hresetn`` is low starts nothing. In A0 and B0 an address phase
  on the first or second ``hclk`` edge after the release ends OKAY without
  effect, so the SoC's first transfer to A0 or B0 must wait for the third
  edge.
- ``irq`` is low while the ``hclk`` domain is in reset and follows IRQ_STATUS
  and IRQ_ENABLE again after it.
- After ``hresetn`` the bridge starts no transfer until it has seen its old
  acknowledge low.

While ``test_mode`` is 1 the reset synchronizers are bypassed, so the scan
controller must hold ``rst_n`` and ``hresetn`` high during shift.

Port timing
-----------

The block is timed with every input driven by ``sg13g2_buf_4`` and every output
loaded with 15 fF. The budgets below are the SoC's share of each path, counted
from the mean clock arrival at the block's registers (the mean in the table of
Clocks). An input budget is the latest time after that edge at which the SoC's
data may reach the pin. An output budget is the time that the SoC keeps from
the pin to its capturing register. The minimum is 0 ns on every port. The same
budgets hold for every revision, except the release of ``hresetn``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input (ns)
     - Output (ns)
   * - PES
     - ``clk``
     - 3.2
     - 3.2
   * - Correction lookup
     - ``clk``
     - 3.1
     - 3.3
   * - Formatter stream
     - ``clk``
     - 4.0
     - 4.2
   * - AHB-Lite and ``irq``
     - ``hclk``
     - 4.5
     - 4.5
   * - Scan ports outside shift, ``test_mode`` and ``scan_en``
     - own clock (``clk`` for the test controls)
     - 30% of the period
     - 30% of the period
   * - ``rst_n``, and ``hresetn`` in A0 and B0
     - none
     - asynchronous, bounded at 8.0 to the synchronizers
     -
   * - ``hresetn`` in A1 and B1
     - ``hclk``
     - asserted asynchronously; release 4.5, with recovery and removal timed
     -
   * - Every port in scan shift
     - own clock
     - 10.0
     - 10.0

``test_mode`` and ``scan_en`` must be static 0 in functional mode.

Power
-----

The supplies are VDD and VSS at 1.2 V nominal (1.08 V at the slow corner and
1.32 V at the fast one). The block's supply pins are its TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - 0.44
     - 3.78 (row)
     - rails
   * - Metal5
     - 2.0
     - 75.6
     - core straps
   * - Metal5 over SRAMs
     - 1.8
     - 20.0
     - straps over every SRAM's Metal4 supply pins
   * - TopMetal1
     - 2.2
     - 75.6 per rail, VDD and VSS 37.8 apart
     - straps and supply pins, upright, 32 per rail

The TopMetal1 straps run the height of the L, and under the notch up to its
lower edge at y = 888.30 um. The SoC grid reaches them from TopMetal2, which is
free over the whole block, through TopVia2. It should land on every strap of
both rails, because the IR figures below hold every strap at the supply.

Sign-off's static IR analysis takes the TopMetal1 straps as the sources, so its
figure is the block's own drop below TopMetal1. The block is allowed 2.5% of
static drop on each rail at the power of the workload, and it uses the share
below. The SoC's drop from its bumps down to the TopMetal1 straps comes on top
and must be budgeted at the SoC level.

.. list-table::
   :header-rows: 1

   * - Revision
     - Workload power
     - VDD drop
     - VSS drop
     - Run
   * - A0, 8.70 ns
     - 38.6 mW
     - 0.184% (2.21 mV)
     - 0.100% (1.20 mV)
     - whole sign-off run, runs record 039
   * - B0, 8.33 ns
     - 40.3 mW
     - 0.192% (2.31 mV)
     - 0.104% (1.25 mV)
     - B0 whole sign-off run, runs record 039

Fill and density
----------------

Release 1.3's fill, described here, is the signed-off one (runs record 039).
It is made in the same way as release 1.2's, on the layouts with the spares.
After each revision's last routing
change (A0 after its routed repair, B0 after its ECO round) ``make`` adds the
fill to the final GDS (``flow/fill.py``). It runs the kit's own fill script
from the installed PDK over the L, then places rectangles of its own in what is
left, up to a density target (``flow/fill_target.py``; specification, section
Fill and density). The fill covers Activ, GatPoly, Metal1 to Metal5 and
TopMetal1, on the kit's filler datatype 22, flat in the block's top cell.
Nothing is placed in the notch or on TopMetal2. The fill keeps the kit's
spacing to the block's own shapes, and the same spacing to the L's edges
(0.42 um on Metal1 to Metal5, 3.0 um on TopMetal1, 1.1 um on Activ and
GatPoly). Activ and GatPoly fill stay off every cell's outline and 1.1 um off
every SRAM, and Metal1 to Metal4 fill 0.42 um off every SRAM, whose own layout
covers those layers. Metal fill keeps 1.5 um from the clock nets and from the
nets of paths within 1.5 ns of the period, and comes closer to the latter only
where a window or a layer's figure is short. The GDS draws the L on prBoundary
(189/0), which the kit's density rules take as the block's area.

The B0 round starts from A0's routed database before fill, so B0 has its own
fill, made from its own final GDS and its own timing.

The SRAMs' own layouts cover Metal1 to Metal4 at 39.5, 36.2, 39.8 and 47.0%
over their boxes, which are 28.7% of the L. The logic between them had only
18.8 to 23.2% of those layers with the kit's fill alone, which is why release
1.1 fell short, and it is where our own fill goes.

.. list-table:: Density of the filled GDSs, release 1.3 (``flow/density_table.py``, runs record 039; A0, with B0 where it differs)
   :header-rows: 1

   * - Layer
     - Over the L
     - Lowest 800 um window inside the L
     - Kit's minimum
   * - Activ
     - 35.3%
     - 33.9%
     - 35%, 25% in a window
   * - GatPoly
     - 24.0%
     - 20.7%
     - 15%
   * - Metal1
     - 39.5% (B0 39.3%)
     - 38.1% (B0 37.4%)
     - 35%, 25% in a window
   * - Metal2
     - 35.5% (B0 35.4%)
     - 31.0% (B0 30.8%)
     - 35%, 25% in a window
   * - Metal3
     - 36.0%
     - 30.5% (B0 30.6%)
     - 35%, 25% in a window
   * - Metal4
     - 36.1% (B0 36.0%)
     - 28.5% (B0 28.9%)
     - 35%, 25% in a window
   * - Metal5
     - 36.0%
     - 31.0% (B0 30.4%)
     - 35%, 25% in a window
   * - TopMetal1
     - 32.4%
     - 26.6%
     - 25%, no window rule

Every layer that the block owns meets the kit's global minimum over the L, and
every window's part inside the L meets the window minimum, the lowest by 3.5
points (Metal4; B0 3.9 points). At any 50 um step of the window grid, where
the SoC's own grid may fall, the lowest window is 27.4% (Metal4; B0 27.5%).
B0's fill keeps its space from more nets than A0's, since more of its paths lie
near its shorter period. No layer comes near a
maximum. The kit's rules also flag the windows that straddle the notch,
because they count the notch's empty area, so a run of the kit's density rules
on the block alone lists them although their part inside the L passes.

The SoC must not add anything inside the L on Activ to TopMetal1: the LEF
obstructs Metal1 to TopMetal1 over the whole L, and the block's fill already
stands there. The SoC must add:

- TopMetal2 fill over the L. TopMetal2 is the SoC's layer, and the kit asks
  for 25% of it over the whole chip.
- Fill of its own in the notch, with the demodulator, so that the 800 by
  800 um windows that straddle the notch's edges meet the window rules.

The kit's density rules are written for a whole chip, so they are not part of
the block's sign-off configurations. Their TopMetal2 minimum alone fails every
block that leaves TopMetal2 to the SoC.

Sign-off's extraction reads the routed DEF, which holds no fill, so the
signed-off timing leaves the fill out. We bounded the fill's effect by timing
each revision with its fill as grounded metal (``make fill-timing``), which
overstates the effect of floating fill, and moved sign-off's slack at every
endpoint that both timers report by what the fill changed there
(``make fill-effect``).

.. list-table:: Worst sign-off slack in ns, without fill and moved by the grounded fill (runs record 039)
   :header-rows: 1

   * - Revision, mode
     - Setup
     - Setup with fill
     - Hold
     - Hold with fill
   * - A0 func, 8.70 ns
     - +0.386
     - +0.273
     - +0.068
     - +0.075
   * - A0 shift, 40 ns
     - +0.374
     - +0.331
     - +0.068
     - +0.075
   * - B0 func, 8.33 ns
     - +0.259
     - +0.157
     - +0.068
     - +0.074
   * - B0 shift, 40 ns
     - +0.384
     - +0.340
     - +0.068
     - +0.074

No endpoint falls below zero. At single endpoints among the 100 worst the fill
takes up to 0.189 ns (A0) and 0.199 ns (B0) of setup, and up to 0.64 ns at
endpoints with more slack than the 1.5 ns that the fill's list of nets spares.

The hand-off SPEF and Liberty models are written from the routed database and
leave the fill out, as sign-off's timing does. With the fill as grounded metal
the slow corner's total net capacitance was 6.4% higher in release 1.2 (3.4%
on the clock nets, runs record 037), and the slack figures above give its effect at the block's endpoints.
The views therefore read setup up to 0.20 ns better, at one of the 100 worst
endpoints, than the filled block can be, by a bound that overstates floating
fill.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. ``scan_en`` is also the test enable of the clock gates. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``. No chain crosses clocks or ends on a
synchronizer's first stage. The chains are ordered by location, as reported in
``build/flow/reports/scan_chains.txt`` (lengths below from the run of runs
record 039). The spare flops are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0, 1, 2, 4, 5
     - ``clk``
     - 840 each
   * - 3, 6
     - ``clk``
     - 841 each
   * - 7
     - ``hclk``
     - 91

Spare cells
-----------

From release 1.3 both revisions hold spare cells in their base layers, so that
a later functional fix can be made in the metal and via layers alone: 85
clusters of twelve cells (a scan flop with reset, MUX2, NAND2, NOR2, AOI21,
OAI21, AOI22, XOR2, inverters and buffers in two drives), 1,020 cells, with
425 tie cells. Every logic cell lies within 200 um of a whole cluster. The
clusters are marked in the layout picture of the README, and the ZAP learning
engine specification, section Spare cells, gives the set and how a change
uses it.

Every spare input is tied low through the kit's tie cells, and every output is
open. A spare flop's reset is held asserted and its clock pin tied, so every
spare output has a known level at all times, and no spare toggles or loads a
clock. The spares draw only leakage.

The SoC's flow must keep them. The instances are named ``spare_<cluster>_*``,
and the gates, ties and tie nets carry dont_touch in the block's database. A
flow that flattens the block, or reads its netlist view, must not remove them
as unloaded logic, buffer or resize them, or move them out of their clusters.
They count in the block's placed cells but not in its synthesized cells.
``make views`` and ``make views-b0`` write a spare map of each revision
(``zap_engine_spares.tsv``: instance, master, location in um, orientation,
cluster, and whether a change has used it), which the metal-only change reads.

Revisions A1 and B1
-------------------

A1 and B1 add the saturation interrupt, SAT0 and SAT1 in IRQ_STATUS and
IRQ_ENABLE (interface specification, sections Saturation interrupt and
Revisions), and serve an AHB transfer on the first two ``hclk`` edges after
``hresetn``, which A0 and B0 lose. Both are made on the spares of A0 and B0 in
the metal and via layers alone. For the SoC they change:

- the masks Metal1 to Metal4 and Via1 to Via3, seven in all. Every base layer
  (wells, implants, Activ, GatPoly, Cont and their fill) and Via4, Metal5,
  TopVia1 and TopMetal1 with their fill are those of A0 for A1 and of B0 for
  B1;
- the release of ``hresetn``, which must come on a rising edge of ``hclk``
  within the AHB-Lite input budget (see Resets and Port timing);
- after both resets released together, the first transfer served: in A0 and
  B0 on the third ``hclk`` edge, in A1 and B1 on the third edge after the
  ``clk`` domain leaves reset, which is the fifth at the latest and can be
  the first, with ERROR before it, so firmware that starts at once retries a
  transfer that ends with ERROR;
- none of the ports, pins, the outline, the grid or the other timing budgets
  at the ports;
- the netlist view and the SPEF, Liberty models and SDC of each revision,
  which ``make views-a1`` and ``make views-b1`` write under
  ``build/views_a1`` and ``build/views_b1``, with the spare map marking the
  used spares and the change list (``zap_engine_changes.tsv``: the spares
  used and every pin cut and joined).

Firmware enables SAT0 and SAT1 in IRQ_ENABLE where it wants the interrupt. A
set SATa means that a store clamped at least one correction word of actuator
a, so the learning gain (GAIN), the clamp limit (LIMIT) or the INV table of
that actuator is wrong for the drive. Firmware reduces the gain or the limit,
writes 1 to SATa to clear it, and may read COR to find the clamped words
(0x7FFFFFFF or 0x80000000). A status read that shows DONEa also shows SATa of
every clamp of that store. On A0 and B0 the two bits read as zero, so the
same firmware can read them on every revision.

Hand-off views
--------------

``make views`` writes the views of the final routed A0 database under
``build/views`` at 8.70 ns, and ``make views-b0`` those of B0 under
``build/views_b0`` at 8.33 ns. Each Liberty model and SPEF is written in a
session with its corner alone. The parasitics are extracted as sign-off
extracts them (vias at the technology LEF's resistance), and each corner's
SPEF carries sign-off's capacitance scale in its ``*C_UNIT`` line (1.12 at
slow, 1.0 at typical, 0.88 at fast). The timing models are written in
``func`` mode with ideal input drivers. ``make views`` and ``make views-b0``
check the footprint, ports and pins, and ``make signoff`` checks the rest
against the whole sign-off run of each revision (``make views-check`` and
``make views-check-b0``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back by
   * - GDS, with fill
     - ``zap_engine.gds``
     - footprint check, pins check; it is the filled GDS that sign-off's DRC
       and LVS read, byte for byte
   * - LEF abstract
     - ``zap_engine.lef``
     - footprint check (obstructions, OVERLAP polygon, no pin in the notch),
       ports check, pins check
   * - Liberty, one per corner
     - ``zap_engine_<cell library>.lib``
     - ports check, slack check
   * - SPEF, one per corner
     - ``zap_engine_<cell library>.spef``
     - SPEF check
   * - Netlist
     - ``zap_engine.v``
     - ports check, SDC check (timed with each mode's SDC)
   * - SDC, one per mode
     - ``zap_engine_func.sdc``, ``zap_engine_shift.sdc``
     - SDC check
   * - Spare map
     - ``zap_engine_spares.tsv``
     - written from the routed database; ``make spare-check`` checks the
       spares of the routed DEF

The checks are these:

- Footprint check (``flow/check_notch.py``): no shape of any drawn layer of the
  GDS, and no obstruction or pin of the LEF, in the notch; the LEF's
  obstructions and OVERLAP polygon give the L, and TopMetal2 is left free.
- Ports check (``flow/check_views.py ports``): the ports of the LEF and of each
  Liberty model equal the netlist's in name, direction and width.
- Pins check (``flow/check_views.py pins``): every port rectangle of the LEF is
  a pin shape of the same layer in the GDS, labelled with the pin's name, and
  every labelled pin shape of the GDS is a LEF port. The GDS labels one strap
  of each supply, and the other straps count as named when the grid joins them
  to it.
- Slack check (``flow/check_views.py slack``): at each corner the setup and
  hold slack of every data port through the Liberty model, in a wrapper, comes
  within 2% of the period of the same ports timed flat on sign-off's own
  parasitics of that corner, under the same port constraints.
- SPEF check (``flow/check_views.py spef``): each corner's SPEF holds every net
  of sign-off's SPEF of that corner, and its total capacitance and resistance
  lie within 3% of sign-off's.
- SDC check (``flow/check_views.py sdc``): the netlist view with each mode's
  SDC, timed at the slow corner on sign-off's SPEF, has two clocks at the
  mode's periods and gives sign-off's worst setup slack of that mode within
  10 ps.

The netlist view is the routed netlist of the revision. Sign-off's equiv
check proves it equal to the synthesized netlist. Sign-off's rtl check, which
compares it with the RTL, passes with a note: 372 of its 21,489 compare points (products and outputs of the lanes) rest on 20,000 random cycles and not on a proof. The project's own
equivalence check proves the netlist after global placement (``make equiv``,
run by ``make check``) and the routed netlists of A0 and B0 (``make
equiv-final``, run by ``make signoff``) equal to the RTL in full, with
``scan_en`` at 0 (runs record 033).

The SDC views are written by the timer from the block's constraints, so their
port delays are referenced to the clock pin of one register inside the block.
They serve to time the block on its own. At the SoC level the port budgets of
section Port timing apply.

Open items
----------

- The SoC's own tools have not read the views. Only the project's footprint,
  ports, pins, slack, SPEF and SDC checks have.
- ``clk`` has 0.762 ns of skew at the slow corner, and the SoC sees arrivals
  from 1.919 to 2.681 ns (runs record 039). The tree builder plans its wires
  straight across the macros, so a branch can straddle a bank and run round
  it; with the spares on another grid this left 0.65 ns of port skew (runs
  record 038). Port skew (0.269 ns against 0.5 ns) and hold pass.
- The fill's own aims of 36% over the L and 30% in every window are not all
  reached, though every layer meets the kit's minimums with the
  specification's margin (section Fill and density).
- Sign-off's timing and the hand-off SPEF and models leave the fill out. Its
  effect is bounded in section Fill and density.
- The workload power behind the IR figures leaves out glitches.
