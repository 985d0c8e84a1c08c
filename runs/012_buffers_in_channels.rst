012 Buffers in channels
=======================

The soft blockages keep global placement out of the channels, but repairs and the
legalizer put buffers there. One run's ECO buffer for a net above INV0 landed in the
INV channel and its wire ran 2,197 um round INV0 (slack -2.16 ns at 8.70 ns), and two
drivers of INV0 inputs sat in the channel with 1.3 to 1.4 mm of wire (slew 1.245 ns
against 0.595 at the pin). ``clear_channels`` (flow/common.tcl) now moves a buffer,
inverter or delay cell out of a channel interior to the middle of its nets' pins
unless one of those pins belongs to a cell that stays in that channel or its bands
(a macro pin facing the channel, a read flop, a tie). It runs after the placement
repair (``flow/resize.tcl``), after global route's repair (``flow/global_route_end.tcl``,
in an incremental session) and in the routed ECO. Run after the tree's repair it moved
441 hold buffers and the following global route failed, so it is not run there.
