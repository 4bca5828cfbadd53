radome_fsi 01: access to the partition's north and south pins
=============================================================

The first route of the chip, on the early abstract of the placed partition, stopped in the detailed router's pin access step. None of the eight Metal4 pins on the partition's north and south edges had an access point::

    [ERROR DRT-0073] No access point for u_core/bist_done (fsi_core). 8 pins have none
    (fsi_core/bist_done N: 1, fsi_core/clk_core N: 1, ...). Fixed metal, fill,
    blockages, neighbours or the die's edge shut them in.

The abstract blocks every layer in use with one rectangle, and that rectangle reaches 0.63 um past the outline in y (the Metal1 rails end there), so each Metal4 pin lay wholly inside its own layer's obstruction. Cutting the obstructions back to the outline alone did not help. With the Metal4 obstruction held 2 um away from the north and south edges the pins were reached, so the top now reads a run-time copy of the partition's LEF in which each obstruction is cut back to the outline and, along an edge with pins on its layer, is split round the pins with 0.5 um openings.

The next route ended with 263 markers, all on TopVia2 (178 cut spacing, 85 cut short), at the four places where a pad feed meets the ring on the west and east sides. The feeds' own via arrays fell on the vias that pdngen had already put between the ring and the TopMetal2 straps. The feed script now leaves out any cut within one via pitch of an existing TopVia2 via.

========================================= ================ ================= ==============
run                                       pins reached     router markers    antenna nets
========================================= ================ ================= ==============
abstract as written                       34 of 42         not routed        not checked
obstructions clipped to the outline       34 of 42         not routed        not checked
openings at the edge pins                 42 of 42         263 (TopVia2)     0
feed vias clear of pdngen's vias          42 of 42         0                 0
========================================= ================ ================= ==============

The partition's own hand-off abstract will be written the same way, so the copy is made from it as well. Routing over the partition is still barred on every layer, since the openings lie only in the 2 um strip at its edge. Not checked here: whether the partition's own router reaches the same pins from inside (their x positions are off the 0.48 um Metal4 grid).
