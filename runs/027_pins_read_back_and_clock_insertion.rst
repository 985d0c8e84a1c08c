027 Pins read back and clock insertion per corner
=================================================

Two read-backs for the hand-off, both on the results of record 025 (A0 and B0 from
the routed DEFs of record 021, run C). No layout changed.

Pins of the LEF against the GDS
-------------------------------

``flow/check_views.py pins`` holds every port rectangle of the LEF to a pin shape of
the same layer in the GDS's top cell that carries the pin's name as a label, and every
labelled pin shape of the GDS to a LEF port. The pin and label datatypes come from the
flow platform's layer map (Metal2 pins on 10/2 with labels on 10/25, Metal3 on 30/2
and 30/25, TopMetal1 on 126/2 and 126/25). ``make views`` and ``make views-b0`` now
run it after the ports check. On the views of record 025::

    check_views: 248 LEF pins with 310 port rectangles, 310 GDS pin shapes with 248 labels, 0 differences
    PASS check_views pins: 0 faults

B0's views gave the same line. The GDS labels one TopMetal1 strap of each supply, and
the LEF lists all 32 straps of each as ports. The check takes an unlabelled strap of a
supply as named when it joins the labelled one through TopVia1 and Metal5, which all
62 of them do.

It was seen to fail on altered copies under ``build/pins_bad``:

.. list-table::
   :header-rows: 1

   * - Copy
     - Faults
   * - LEF with ``irq`` moved 2.52 um up the west edge
     - 2: no Metal3 pin shape at the moved rectangle, and the GDS pin ``irq`` is
       no LEF port
   * - GDS without the label of ``fmt_last``
     - 1: the Metal2 pin shape of ``fmt_last`` has no label
   * - GDS with ``fmt_last`` and ``VSS`` relabelled
     - 35: two labels that are no LEF pin, the pin shapes of ``fmt_last`` and
       of the labelled VSS strap under a wrong name, and the 31 other VSS
       straps no longer joined to a VSS label

Clock insertion
---------------

``make clock-insertion`` reads a whole sign-off run's database, its libraries for a
corner as its timing step listed them, and its SPEF for that corner, then the SDC in
``func`` mode. Each register's arrival is the midpoint of the early and late arrival
of its rising edge, as the SDC's port budgets count it. Record 024 gave late
arrivals, which is why its figures are higher. On the A0 run of record 025 at
8.70 ns (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Least
     - Mean
     - Largest
     - Skew
   * - slow
     - clk
     - 5,882 flops, 16 SRAMs
     - 2.123
     - 2.347
     - 2.760
     - 0.637
   * - slow
     - hclk
     - 91 flops
     - 0.445
     - 0.448
     - 0.452
     - 0.006
   * - typical
     - clk
     - 5,882 flops, 16 SRAMs
     - 1.403
     - 1.559
     - 1.835
     - 0.432
   * - typical
     - hclk
     - 91 flops
     - 0.280
     - 0.284
     - 0.287
     - 0.007
   * - fast
     - clk
     - 5,882 flops, 16 SRAMs
     - 0.981
     - 1.097
     - 1.291
     - 0.310
   * - fast
     - hclk
     - 91 flops
     - 0.189
     - 0.194
     - 0.196
     - 0.008

The SRAMs' clock pins alone arrive at 2.147 to 2.406 ns (mean 2.254) at the slow
corner, 1.420 to 1.616 (1.499) at the typical and 0.996 to 1.163 (1.060) at the fast
one. The B0 run at 8.33 ns gave the same figures within 1 ps. The slow corner's clk
mean and skew are those of the targets table. With the SPEF missing for a corner the
target stopped with an error and wrote no table.

Hand-off SDC
------------

Nothing reads ``zap_engine.sdc`` of the views back. It is written by the views session,
which sets no mode, so it holds the flow's constraints: ``test_mode`` and ``scan_en``
are left free with their paths bounded at 8.0 ns, every input has ``set_drive 0``
beside its ``sg13g2_buf_4`` driving cell, and the port delays are referenced to the
clock pin of one flop inside the block (480 lines with ``-reference_pin``). The
integration notes list it as unchecked.

What this leaves out: ``make views`` was not run again with the new line, which was run
alone on the views of record 025, and the SoC's tools have not read the views.
