020 B0 probe: a restructured gate and a moved cell
==================================================

Design review finding 9 asks for a B0 sign-off of a round with one restructured gate
and one moved cell. Round 1 (record 018) only sized, buffered and moved cells, so
``make eco-probe`` (``flow/eco_probe.tcl``) edits a copy of the B0 database: the first
NAND2 (``_043638_``) becomes an AND2 and an inverter, and an inverter (``_043646_``) moves
one site east. The copy is not routed again, so only the frozen and equivalence checks
judge it, with ``-D b0_dir=build/flow/b0_probe``::

    eco_probe: _043638_ (sg13g2_nand2_1) restructured as eco_probe_and and eco_probe_inv
    eco_probe: _043646_ moved one site east
    PASS  equiv        6 of 6 items passed, 28 s
    PASS  frozen       5 of 5 items passed, 53 s

The frozen check counted 643 cells added, 1 removed, 47 resized and 98 moved, against
641, 0, 47 and 97 for round 1, and found ports, pins, pin order, outline and clock tree
unchanged. Equivalence proved all 5,973 registers, 106 outputs and 3,464 macro inputs
equal to the frozen netlist. So the B0 configuration, which holds logic by equivalence
and not by the frozen logic kind, accepts the restructuring and moves that the ECO rules
allow.
