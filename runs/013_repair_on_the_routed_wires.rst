013 Repair on the routed wires
==============================

Global route foretold some nets far shorter than they were routed, and the first routed
database failed sign-off's electrical check on 47 slews (worst 4.55 ns) and 40 loads
(worst 458 fF). ``flow/route_eco.tcl`` (POST_DETAIL_ROUTE_TCL) extracts the routed wires,
repairs slew and load with a fifth of each limit in hand, setup with 0.4 ns in hand
(the extraction is nominal and sign-off's slow corner takes the maximum RC) and hold
with 0.1 ns, repairs slew and load again for the hold cells, moves buffers out of the
channels, and routes the changed nets incrementally, with antenna repair after. The
flow clears HOLD_SLACK_MARGIN before detailed routing, so the hook repeats its value.

Other faults found by sign-off's timing checks on the first routed database:

- yosys could not read the final netlist: the scan output buffers and scan enable
  buffers had nets of the same names as their instances. The nets are now
  ``scan_out_net_N`` and ``scan_en_net_N``.
- scan_in[5] and scan_in[7] met their first flops with no port buffer, since the RTL
  leaves the scan inputs unread and the flow buffered no port for them. Each scan input
  without a buffer now gets one at its pin.

The routed repair was then dropped again: with 434 hold cells its incremental detailed
route ended with 416 markers, and the antenna repair after it left shorts that stopped
extraction. ``flow/route_eco.tcl`` now only reports slack on the routed wires.
