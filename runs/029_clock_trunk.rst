029 Clock trunk
===============

The third attempt at the clock spread of record 024, after the sink-cluster and
gate-copy trials of records 016 and 024: the trunk that record 024 left untried.
``flow/cts_trunk.tcl`` (commit f5ecc1d, taken out again in commit 9875b65) split
the sinks of the ungated ``clk`` net, that is the ungated registers, the SRAMs and
the clock gates, into eight groups by location (k-means from seeds spread by
distance, the first next to the clk pin at the south centre), and put an
``sg13g2_buf_16`` at each group's centroid to drive it. Each group's tree was
built on its own after the gated branches, as those are, and the flow's own call
then joined the clk pin to the eight group buffers and the gates, so the gated
branches hang from the trunk.

::

    cts_trunk: group 0, 529 sinks, buffer at (903.0, 337.0) um
    cts_trunk: group 1, 338 sinks, buffer at (294.0, 902.0) um
    cts_trunk: group 2, 479 sinks, buffer at (1143.0, 1163.0) um
    cts_trunk: group 5, 784 sinks, buffer at (748.0, 1435.0) um

Both runs were routed and repaired with the flow of record 028 and timed by
sign-off (``--only slack,clocks``, slow corner unless stated).

.. list-table::
   :header-rows: 1

   * - Tree
     - clk skew (ns)
     - Mean insertion (ns)
     - Setup (ns)
     - Hold, fast corner (ns)
     - Clock slew at typical (ps)
   * - one tree over all sinks (record 028, final flow)
     - 0.828
     - 2.281
     - +0.357
     - +0.093
     - 124
   * - trunk of eight group buffers
     - 0.696
     - 2.220
     - +0.289
     - -0.137 (-0.183 at the slow corner)
     - 119

The trunk cut the skew by 0.13 ns and the insertion by 0.06 ns, but the address
and mask pins of INV0 lost hold: the macro's clock arrived 0.1 to 0.2 ns after its
address registers', and the routed repair's hold rounds were undone for lack of
routes round the macro's pins::

    fail hold/func/fast_1p32V_m40C: -0.13714 ns (at least 0), u_sequencer.inv_addr_q[0]$_DFF_P_/Q to u_sequencer.u_inv0.u_macro/A_ADDR[0]; 1 of 12961 endpoints miss, by 0.1371 ns in all

It also cost 0.07 ns of setup. The trunk run was made with the clock buffer list
that record 028 dropped (``sg13g2_buf_1`` left out of the builder's list), and the
comparison with a run of the same list in the flow's own extraction, which holds
to sign-off within 2% of the period, says the same: skew 0.727 against 0.812 ns,
mean insertion 2.327 against 2.566 ns, hold -0.130 against +0.017 ns.

Outcome
-------

The tree stays one tree over all sinks. Three attempts have now failed to reduce
the spread without a cost: smaller sink clusters and gate copies (record 024) and
the trunk (this record). The skew is listed in the README as open, with its
figure from the whole run of record 030 and this cause. It is reported only, and
port skew and hold pass with it.

Not tried: copies of the lane gates under the trunk (the gates hung from it as they
are), and a trunk whose group buffers are balanced by hand against INV's pins.
