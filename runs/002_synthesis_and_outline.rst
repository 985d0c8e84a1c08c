002 First synthesis and the outline
===================================

``make synth``, then ``make floorplan``. The synthesis estimate met 8.33 ns
with 0.003 ns to spare::

    Note: [FLOW-040] 48883 cells, 5973 of them registers, area 1618479.9

The outline is derived from this area at every floorplan run
(``build/flow/reports/outline.txt``)::

    standard cells from synthesis       697998 um2 (48867 cells, 5973 flops)
    scan flops in place of flops         86699 um2
    macros                              920747 um2 (16)
    scan-inserted cells and macros     1705444 um2
    L core at 53%                     3217818 um2
    bounding box, L / 0.82             3924169 um2
    H = sqrt(box / 1.5)                1617.84 um (on a grid of two rows)
    W = 1.5 H                          2426.88 um (on the site grid)
    notch 0.40 W by 0.45 H            970.56 by 729.54 um
    L core area, 3.84/3.78 um inside     3193983 um2
    utilization                           53.4 %

A first version also counted the tie cells that the flow splits to one a load
(53,000 um2). The repair merges most of them again, so the outline counts
scan-inserted cells and macros alone. The die is 3.84 um (x) and 3.78 um (y)
larger than the core on each side, because grid rails on a die edge that
equals the core edge lay half outside the die.
