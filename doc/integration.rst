radome-fsi chip integration
===========================

The chip ``radome_fsi`` is one hardened partition ``u_core`` (``fsi_core``) in the middle of a ring of 58 IHP SG13G2 pad cells. The top holds no logic of its own. It contains the pad cells, their corners, fillers and bond pads, the core ring and supply straps, the wires from the pads to the partition and one antenna diode on each of those wires at each gate. The seal ring and the metal and active fill are added to the GDS. The pad list and the bond plan are given in *radome-fsi pads and bonding*.

.. image:: radome_fsi_layout.png
   :width: 60%

The picture is drawn from the routed DEF by ``make chip_doc_image``.

Outline
-------

The partition is placed in R0 at (420.00, 420.84) um, so that its origin lies on the top's routing grid (0.48 um in x, 0.42 um in y) and its pins keep the offsets that the partition's router saw. The die is derived from the partition and the depth of the ring on each side.

========================================== ============ ============
item                                       x (um)       y (um)
========================================== ============ ============
partition                                  1500.00      1958.04
channel between pads and partition, twice  200.00       201.96
seal ring margin, twice                    140.00       140.00
bond pad, twice                            140.00       140.00
pad cell depth, twice                      360.00       360.00
die                                        2340.00      2800.00
========================================== ============ ============

The channel carries the core ring, a band of rows for the antenna diodes and the pad wires. The ring stands 5 um inside the pads, and the rows begin 65 um inside them.

Pad ring
--------

The pads are ``sg13g2_IOPad*`` cells of 80 by 180 um with ``sg13g2_Corner`` cells of 180 by 180 um. The kit's pad cells carry no passivation opening, so each pad gets a separate 70 by 70 um bond pad (``bondpad_70x70`` of the OpenROAD platform, drawn from the kit's bond pad cell). It is placed on the pad's outer edge over its pad pin, and the top's port is placed on that pin.

Each pad is centred on the package lead that the bond plan gives it. A side has 20 lead slots of equal pitch between its corners, which is 85 um on the north and south sides and 108 um on the west and east sides. The narrowest gap between two pads is therefore 5 um, so no two supply pads abut. The gaps are closed with ``sg13g2_Filler*`` cells, so the pad ring's own rails (``vdd``, ``vss``, ``iovdd``, ``iovss``) run round the whole ring by abutment.

====== ======= ================ =========================
side   pads    lead slots used  order of placement
====== ======= ================ =========================
west   19      1 to 19          north to south
south  8       7 to 14          west to east
east   20      1 to 20          south to north
north  11      5 to 15          east to west
====== ======= ================ =========================

Partition pins
--------------

The partition's signal pins are 0.3 by 1.0 um rectangles on its edges. Pins on the west and east edges are on Metal3, those on the north and south edges on Metal4. Positions are measured from the partition's origin.

====== ======= ======== =================================================================
side   layer   range    pins
====== ======= ======== =================================================================
west   Metal3  y 400    ``adc_clk``, ``adc_data[11:0]``, ``adc_frame``, ``sweep_start``
               to 1492
east   Metal3  y 60     ``east_clk``, ``east_data[13:0]``, ``east_valid``
               to 690
north  Metal4  x 260    ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
               to 578   ``bist_done``, ``bist_fail``
south  Metal4  x 620    ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``
               to 878
====== ======= ======== =================================================================

The top routes the 42 pad nets on Metal2 to Metal5 inside the channel and never over the partition. The east pins sit in the lowest third of the partition's east edge while the east pads span the whole side, so the longest east wire (``east_data[13]``) is about 1.3 mm.

Clock entry
-----------

``clk_core`` enters at the third pad of the south side (``u_pad_clk_core``, lead 29), between the south core supply pads, and reaches the partition's south edge at x = 620 um. ``adc_clk`` enters between the west core supply pads and ``spi_sclk`` at the second north pad. The forwarded clock leaves the partition at its east edge and goes out through ``u_pad_east_clk`` between the east core supply pads. The top adds no buffer to any clock.

Power
-----

The core supply (``VDD``, ``VSS``, 1.2 V) reaches the partition through a core ring and horizontal TopMetal2 straps. The I/O supply (``IOVDD``, ``IOVSS``, 3.3 V) stays in the pad ring's own rails and has no wire outside the pads.

=================== ========================= ================================================
part                layer                     size
=================== ========================= ================================================
core ring           TopMetal2 north and       two rings of 25 um with 5 um between them,
                    south, TopMetal1 west     ``VDD`` outside
                    and east
straps              TopMetal2                 20 um wide, 60 um pitch for each net, ``VSS``
                                              30 um above ``VDD``
partition pins      TopMetal1                 2.2 um wide, 37.8 um pitch for each net, the
                                              partition's full height
rails of the top    Metal1                    0.44 um, joined to the ring's west and east sides
=================== ========================= ================================================

The straps meet the partition's TopMetal1 supply pins in a macro grid that has only a TopVia2 connection, so the partition keeps its own grid and the top adds no wire of its own inside it.

Each of the eight core supply pads has its own feed to the ring. A feed lands on the pad's inner supply pin and runs straight to its ring. The ``VDD`` feeds use the ``VDD`` pad's TopMetal2 pin. The ``VSS`` pad has its supply only on TopMetal1, which would cross the outer ``VDD`` ring on the west and east sides, so there the ``VSS`` feed is lifted to TopMetal2 on the pad and placed between two ``VDD`` straps.

====== ======= ============= ================================
side   net     feed layer    width (um)
====== ======= ============= ================================
west   VDD     TopMetal2     60
west   VSS     TopMetal2     30, between ``VDD`` straps
east   VDD     TopMetal2     60
east   VSS     TopMetal2     30, between ``VDD`` straps
north  VDD     TopMetal2     60
north  VSS     TopMetal1     60
south  VDD     TopMetal2     60
south  VSS     TopMetal1     60
====== ======= ============= ================================

Static IR drop is limited to 3% of the supply on each rail. It is shared as 1.5% in the partition, measured from its TopMetal1 pins, and 1.5% at the chip, from the four pads of the rail to those pins. The chip's share is computed with a source where each feed meets the ring and the partition's power as one load.

Antenna protection
------------------

The partition's abstract carries no antenna areas, so the router can neither see the gates behind the partition's inputs nor count its drivers. The top therefore places an ``sg13g2_antennanp`` beside each of the partition's 22 inputs and beside each of the 20 output pad pins that the partition drives, 42 diodes in all, and connects them before global routing.

Views
-----

=================== ============================================ ==========================================
item                views                                        from
=================== ============================================ ==========================================
standard cells      technology and cell LEF, slow Liberty, GDS   the PDK
pad cells           LEF, slow Liberty, GDS                       the PDK
bond pads           LEF, GDS                                     the OpenROAD platform
partition           LEF, slow Liberty, GDS                       the partition's hand-off
partition, early    LEF and Liberty of its placed database        ``make chip_views``
=================== ============================================ ==========================================

The top reads a run-time copy of the partition's LEF (``build/radome_fsi/fsi_core.lef``). The abstract's obstructions reach 0.63 um past the outline and cover the edge pins, so the router found no access to the Metal4 pins. In the copy, each obstruction is cut back to the outline, and along an edge with pins on its layer it stops 2 um short of the edge, with openings of 0.5 um round the pins.

Until the partition is routed, ``make chip_views`` writes an early abstract and timing view from its placed database. The GDS then holds the partition as an empty cell, so figures from such a run (timing, drop, density, DRC) are estimates for the top alone.

Flow
----

=================== ================================================================
target              result under ``build/radome_fsi``
=================== ================================================================
``chip_views``      the partition's LEF as the top reads it
``chip_synth``      ``1_synth.v``
``chip_floorplan``  ``2_floorplan`` (pads, partition, rows), ``3_pdn`` (grid, feeds)
``chip_route``      ``4_route``, ``final.def``, ``final.v``, timing and drop reports,
                    ``radome_fsi.png``
``chip_gds``        ``merged.gds``, ``sealed.gds``, ``final.gds`` (filled)
``chip_drc``        the PDK's rule deck on ``final.gds`` in ``drc/``
=================== ================================================================

The tools that run each step are listed in the tool notes of the ``tools`` folder. The fill is drawn by KLayout in a regular pattern with the kit's filler shapes and keep-out distances. It fills only inside the seal ring and outside the pads, the bond pads and the partition, which carries its own fill.
