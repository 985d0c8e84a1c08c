040 Saturation interrupt on the spares: patch, trial and routes of A1 and B1
===========================================================================

Development runs of the metal-only change that gives revisions A1 and B1 (ZAP
learning engine specification, section Saturation interrupt), in a build of
commit adcc948 made from a clean clone before any change.

Base databases
--------------

``make eco`` in a clean clone of adcc948 rebuilt A0 and B0 from the RTL. Both
routed DEFs are byte for byte those of release 1.3 (runs record 039)::

    55744eada4fb52b223fa44e9de29c260  build/flow/defs/6_final.def   (A0)
    6931e00036ed43f9760c1f35615ffc05  build/flow/b0/6_final.def     (B0)

Patched copy
------------

``make sat-bench`` ran the copy's thirteen runs in both simulators (26 passed,
``sat`` 1.4 s and 2.1 s). ``make sat-function`` gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 330 s

The first try failed ``tables`` and ``sat``: sign-off runs the bench from the
project's root, where ``tests/cases`` holds A0's cases, so the copy's bench
now takes its case folder from a define that the copy's design description
sets. The mutant draw of the patched RTL has five survivors, the four of
release 1.3 and one more: actuator 1's lane ``valid_in`` stuck at 1 in the
lane's clock-gate enable (1), which keeps the lane's clock running and changes
no output.

Each new check was seen to fail: the ``sat`` run on five broken copies of the
RTL and on release 1.3's RTL (SAT never set), the model's self-test on two
broken models, the patch script on a gated clock leaf and on a full reset net
(``make sat-refusals``)::

    eco_sat: refused, clock leaf clknet_leaf_25__000780_ lies below a clock gate
    eco_sat: refused, net17794 already drives 8 pins, so spare_75_sdfrbpq_1_0/RESET_B can't join it

and the route check on a route that left shorts (below). A write of 1 to SAT
in the cycle of a set cannot be told at the ports from one a cycle later, so
a broken RTL in which the clear wins passes ``sat``; the patched RTL asserts
that a set wins instead.

Taps
----

The first patch looked for a clamp net by name and structure. The netlist has
none: the saturating add selects with a positive-overflow net and a negative
one, each with its buffer tree, and the status clear, enable write and read
decodes are nets that synthesis merged with other terms. ``flow/eco_taps.py``
now finds every tap by its function on random patterns, and the patched
netlist was proved equal to the patched RTL by the project's equivalence check
at the first try (EQUIVALENT, 58 s).

Trial on B0
-----------

With the base database's own placement estimates the first trial read
+0.859 ns at the ``entry_sum`` ends, far from sign-off's +0.259 ns, so the
trial now extracts the base as the flow's reports do. On that the first choice
of taps, the negative overflow's root net with a stub of 175 um to the event
cluster, took the ``entry_sum`` ends to -0.052 ns. Each overflow is now tapped
on the branch of either polarity with the most slack, through a buffer or an
inverter from the cluster nearest that branch (``make sat-trial``)::

    Trial of the patch, setup at the slow corner, clk 8.33 ns
      event registers            0.224 ns  spare_77_sdfrbpq_1_0/D
      entry_sum ends, base       0.391 ns  u_correction.entry_sum\[2\]\[9\]$_DFFE_PP_/D
      entry_sum ends (128)       0.391 ns  u_correction.entry_sum\[2\]\[9\]$_DFFE_PP_/D
      eco_sat_clamp_positive     0.224 ns  spare_80_buf_2_0/X
      eco_sat_clamp_negative     0.426 ns  spare_75_inv_1_0/Y
      every end, base            0.216 ns
      every end                  0.216 ns

The plan's fallback was not needed.

Routes
------

The router's own change flow (place and route the changed cells and nets)
routed the patch in 20 s with no violation, but moved 417 nets, 124 of them
on Metal5 or Via4, and laid touched nets anew. The change's nets are therefore
routed in a scratch design in which every other net is a fixed special net.
What that took:

- Nets whose wiring reaches Via4 or above are neither cut nor joined. With
  the router held to Metal4 such a net is laid anew; with a per-net layer
  range instead, the router still put new Metal5 on an ``acc_wdata`` tap. The
  one tap of this kind, the status clear, is rebuilt from its two parts by a
  spare NAND2.
- The base router had run Metal2 wires over the spares' free pins, so the nets
  over a used spare are routed again, and a spare whose pin stays shut in by
  held wiring (``spare_23_mux2_1_0``) is passed over.
- A route that leaves violations on the change's nets releases the fixed
  nets round them for the next try. ``flow/eco_route.py check`` stops the
  flow on any that are left: it failed on a route that left seven shorts.
- The splice of such a route was caught by the final report's extraction
  (nets touching another net's metal, and no parasitics kept), which is why the check
  was added.
- Nets released round violations in the channel between BUF4's east end and
  INV0 came back up to 1.7 mm longer (``_034201_`` from 208 um to 1,976 um, by
  INV0's far end), and A1's setup read -4.777 ns and B1's -2.668 ns on
  ``acc_rdata`` ends. The router's length bound did not hold them. Every wire
  north of the register file passes that channel, and the SAT1 cluster sat in
  it. Clusters in a channel between macros, and clusters across a macro from
  their logic, are now taken only where nothing else serves, which leaves the
  two event nets as the only new wires through the channel.

The last fix sends each event round INV0's east end and through the gap
between INV0 and INV1, by two spare BUF4 from the clusters nearest those
points, so that no new wire enters the channel. Both revisions then routed
clean at the first try, with no neighbour released:

.. list-table::
   :header-rows: 1

   * - Run
     - Route
     - A1 setup / hold (flow)
     - B1 setup / hold (flow)
   * - names and structure
     - not routed: no clamp net found
     -
     -
   * - neighbours and released nets laid anew
     - B1 clean at try 4, A1 left shorts
     - -4.777 / +0.067 ns (shorts)
     - -2.668 / +0.067 ns
   * - neighbours moved in place, radius growing
     - 100 and more violations after five tries
     -
     -
   * - events round INV0
     - clean at try 1 on both
     - +0.341 / +0.067 ns
     - +0.201 / +0.067 ns

The flow's own figures of A0 and B0 on the same builds are +0.373 / +0.067 ns
and +0.216 / +0.067 ns.
