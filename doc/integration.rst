ZAP engine integration notes
============================

These notes are for the team that places ``zap_engine`` in the servo SoC. The
block's function and ports are in the ZAP learning engine specification and
the ZAP engine interface specification.

Outline and neighbours
----------------------

The block's die is the bounding box of its L-shaped outline, 2,426.88 by
1,617.84 um. The north-east notch, 970.56 by 729.54 um, has no rows and is
blocked on every routing layer of the block, so the servo demodulator can be
placed in it at the SoC level. The LEF abstract gives the L as an OVERLAP
polygon, and its obstructions cover the L alone on Metal1 to TopMetal1, so the
notch and all of TopMetal2 are left to the SoC. No wire or via of the block
lies in the notch, which ``flow/check_notch.py`` checks on the GDS and the LEF
of every ``make views`` run.

The rows along the notch's west edge end on that edge, and the NWell and pSD
of their last cells reach up to 0.24 um past it into the notch. The
demodulator's own cells must keep the kit's NWell spacing from those shapes,
so a halo of at least 2 um is advised on that edge.

- PES pins lie on the notch's east-facing inner edge, toward the demodulator.
- The correction lookup pins lie on the notch's north-facing inner edge, at
  the gap between COR0 and COR1, toward the servo controller.
- AHB, ``hclk``, ``hresetn`` and ``irq`` lie on the west edge below 0.17 H.
- The formatter stream lies on the south edge between CMP0 and CMP1.
- ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan pins lie on the
  south edge near its centre.

The pin order, with layer and position, is written by the floorplan script to
``flow/pin_order.txt``. Signal pins use Metal2 to Metal4 and the block routes
on Metal1 to Metal5. TopMetal2 is free for the SoC.

Fill
----

The block carries no metal or Activ fill. Without it, the GDS is under the kit's
minimum densities on Activ and on Metal1 to TopMetal1 (Metal2 reads 13% over the
die against 35%, runs record 022), so the SoC's chip-level fill must cover the
block too.

Power
-----

The supplies are VDD and VSS at 1.2 V nominal (1.08 V at the slow corner).
The block's supply pins are its TopMetal1 straps, which the SoC grid joins
from TopMetal2. The block's own grid is Metal5 and TopMetal1, with Metal5
straps over every SRAM's Metal4 supply pins. The block is allowed 2.5% of
static drop on each rail at the power of the update. This is the block's share
only: the SoC's drop from its bumps to the TopMetal1 pins comes on top and
must be budgeted at the SoC level.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 8.70 ns for A0, 8.33 ns for B0; 40 ns in scan shift
   * - ``hclk``
     - 10.0 ns, asynchronous to ``clk``; 40 ns in scan shift
   * - ``rst_n``
     - low for at least 6 ``clk`` and 6 ``hclk`` cycles
   * - ``hresetn``
     - low for at least 4 ``clk`` and 4 ``hclk`` cycles; the first AHB
       transfer may start on the third ``hclk`` edge after release
   * - ``test_mode``, ``scan_en``
     - static 0 in functional mode; 1 in scan shift

Port budgets are counted from the mean clock arrival at the block's
registers, and the block's clock insertion delay (2.35 ns mean for ``clk``
at the slow corner after routing) must be balanced by the SoC's clock tree, or the budgets lose
that time. The timing views carry the insertion delay in their arcs.

Hand-off views
--------------

``make views`` writes, from the final routed A0 database, the GDS, a LEF
abstract, a Liberty timing model for each corner (each written in a session
with that corner alone), the netlist, SPEF for each corner and the SDC, under
``build/views``. ``make views-b0`` writes the same for the B0 database, with
the main clock at 8.33 ns, under ``build/views_b0``. The two revisions share
the outline, pins, pin order, grid and clock tree.

The Liberty models give the clock insertion delay as clock tree path arcs on
``clk`` and ``hclk``, which a timer applies only with propagated clocks. Both
targets also check the views against each other: the ports of the LEF and of
each Liberty model must equal the netlist's, and at each corner the setup and
hold slack of every data port through the Liberty model, in a wrapper, must
come within 10 ps of the block's own timing on the views' SPEF under the same
port constraints (``flow/check_views.py``). Every port rectangle of the LEF
must also be a pin shape of the same layer in the GDS, labelled with the pin's
name, and every labelled pin shape of the GDS must be a LEF port. The views
have not been read by the SoC's own tools.

Scan
----

There are 8 chains: 0 to 6 on ``clk`` (about 840 flops each), 7 on ``hclk``
(91 flops). Chain order is by location and is reported in
``build/flow/reports/scan_chains.txt``. No chain crosses clocks or ends on a
synchronizer's first stage. The reset synchronizers are bypassed while
``test_mode`` is 1, so the scan controller must hold ``rst_n`` and
``hresetn`` high during shift.
