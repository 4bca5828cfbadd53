radome-fsi chip integration
===========================

The chip ``radome_fsi`` is one hardened partition ``u_core`` (``fsi_core``) in the middle of a ring of 58 IHP SG13G2 pad cells. The top holds no logic of its own. It contains the pad cells, their corners, fillers and bond pads, the core ring and supply straps, the wires from the pads to the partition and one antenna diode on each of those wires at each gate. The seal ring and the metal and active fill are added to the GDS. The pad list and the bond plan are given in *radome-fsi pads and bonding*.

.. image:: radome_fsi_layout.png
   :width: 60%

The picture is drawn from the sealed GDS before fill by ``make chip_doc_image``, so it shows the partition's own cells and wires.

Outline
-------

The chip flow takes the partition's size from the ``SIZE`` of its hand-off LEF and derives the die and the partition's place from it. The partition is placed in R0 at (420.00, 420.84) um, so that its origin lies on the top's routing grid (0.48 um in x, 0.42 um in y) and its pins keep the offsets that the partition's router saw. On each side the die adds the depth of the ring and a channel between the pads and the partition.

========================================== ============ ============
item                                       x (um)       y (um)
========================================== ============ ============
seal ring margin                           70.00        70.00
bond pad                                   70.00        70.00
pad cell depth                             180.00       180.00
channel, south or west                     100.00       100.84
channel, north or east                     100.00       101.12
ring and channels, both sides              840.00       841.96
========================================== ============ ============

================================ ======================= =======================
partition outline                partition (um)          die (um)
================================ ======================= =======================
plan's floorplan table           1500.00 x 1958.04       2340.00 x 2800.00
52% utilization                  1450.56 x 1886.22       2290.56 x 2728.18
================================ ======================= =======================

The channel carries the core ring, a band of rows for the antenna diodes and the pad wires. The ring stands 5 um inside the pads, and the rows begin 65 um inside them. The rows stop 4 um short of the partition. An antenna diode's well is on its signal net, and the kit requires 1.8 um of PWell between it and the wells of the partition's edge row (NW.b1), which a 2 um halo did not leave where the row next to the partition is flipped.

Pad ring
--------

The pads are ``sg13g2_IOPad*`` cells of 80 by 180 um with ``sg13g2_Corner`` cells of 180 by 180 um. The kit's pad cells carry no passivation opening, so each pad gets a separate 70 by 70 um bond pad (``bondpad_70x70`` of the OpenROAD platform, drawn from the kit's bond pad cell). It is placed on the pad's outer edge, against the 3 um strip of the pad's ``pad`` pin. Each top port has one pin, on Metal5, that covers the strip and reaches 3 um into the bond pad, so the pad, the bond pad and the port overlap on one layer. The router's checker refuses a port with more than one pin, and no signal may lie above Metal5, so the TopMetal2 pin that ``place_bondpad`` leaves on the bond pad is removed.

Each pad is centred on the package lead that the bond plan gives it, rounded to the 1 um pad site. A side has 20 lead slots of equal pitch between its corners, so the pitch follows the die.

====================== ================ ================ ==================
die (um)               north and south  west and east    narrowest gap
====================== ================ ================ ==================
2340.00 x 2800.00      85.00 um         108.00 um        5 um
2290.56 x 2728.18      82.53 um         104.41 um        2 um
====================== ================ ================ ==================

The gaps are closed with ``sg13g2_Filler*`` cells (the narrowest is 1 um), so no two pads abut and the pad ring's own rails (``vdd``, ``vss``, ``iovdd``, ``iovss``) run round the whole ring by abutment.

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

The partition's signal pins are 0.3 by 1.0 um rectangles on its edges, on the routing tracks. Pins on the west and east edges are on Metal3, those on the north and south edges on Metal4. Positions are measured from the partition's origin and are those of the outline at 52% utilization.

====== ======= ========== =================================================================
side   layer   range      pins
====== ======= ========== =================================================================
west   Metal3  y 160.86   ``adc_clk``, ``adc_data[11:0]``, ``adc_frame``, ``sweep_start``
               to 1829.94
east   Metal3  y 56.28    ``east_clk``, ``east_data[13:0]``, ``east_valid``
               to 1829.94
north  Metal4  x 225.12   ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
               to 514.08  ``bist_done``, ``bist_fail``
south  Metal4  x 601.44   ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``
               to 931.68
====== ======= ========== =================================================================

Each west, south and east pin stands opposite its pad, and the north pins are in pad order. The top routes the 42 pad nets on Metal2 to Metal5 inside the channel and never over the partition, 7.2 mm of wire in all.

Clock entry
-----------

``clk_core`` enters at the third pad of the south side (``u_pad_clk_core``, lead 29), between the south core supply pads, and reaches the partition's south edge at x = 601.44 um. ``adc_clk`` enters between the west core supply pads and ``spi_sclk`` at the second north pad. The forwarded clock leaves the partition at its east edge and goes out through ``u_pad_east_clk`` between the east core supply pads. The top adds no buffer to any clock.

Generated clocks
----------------

The partition divides ``clk_core`` by two for the east port and generates three clocks from it. No other clock is generated, and ``adc_clk`` and ``spi_sclk`` pass through the partition's clock muxes unchanged.

============== ================================ =========================================== ==========================================
clock          source pin                       waveform                                    in the timing view
============== ================================ =========================================== ==========================================
``east_div``   ``u_east_div_buf.u_cell/X``      ``clk_core`` divided by 2                   internal, not shown
``east_q90``   ``u_east_q90_buf.u_cell/X``      edges 2, 4 and 6 of ``clk_core``, so it     ``falling_edge`` arcs from ``clk_core``
                                                rises on one falling edge of ``clk_core``   on the 15 east outputs
                                                in two, a quarter of the forwarded period
                                                after ``east_div``
``east_clk``   output port ``east_clk``         ``east_div`` divided by 1                   ``rising_edge`` arc from ``clk_core``
============== ================================ =========================================== ==========================================

``east_q90`` clocks the east output registers, so ``east_data[13:0]`` and ``east_valid`` change while ``east_clk`` is high. The views stage measures the arrival of ``east_clk`` at each corner over six input transitions and five loads and writes it into the view as an arc from ``clk_core``. At the fastest input transition and the smallest load its late latency on the rising edge is 3.034 ns at the slow corner, 1.910 ns at the typical corner and 1.276 ns at the fast corner (views packed by ``make handoff`` at commit 8756b45). The same stage retypes the two arcs of each east output to ``falling_edge`` and stops if any other clock launches one of them. A top that reads the view defines ``east_clk`` on the port as ``clk_core`` divided by 2 and adds the multicycle path given under *Exceptions*. A top that reads the netlist defines all three clocks on the pins above, as the partition's constraints do.

In ``shift`` mode the test clock muxes give every register ``clk_core`` (``scan_clk``, 40 ns), and the constraints define no generated clock. ``east_clk`` then follows the register that divides ``clk_core`` and is timed as a data output.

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

The kit requires slots in TopMetal1 and TopMetal2 wider than 30 um, which includes a wide feed where it meets the 25 um ring. Each feed is therefore drawn as fingers of at most 20 um, the strap width, with 6 um between them. The vias of a feed stand about 0.9 um out of the finger on TopMetal2, and the fingers keep the 2 um space rule with that.

====== ======= ============= ================================
side   net     feed layer    fingers (um)
====== ======= ============= ================================
west   VDD     TopMetal2     3 x 16
west   VSS     TopMetal2     2 x 9.8, between ``VDD`` straps
east   VDD     TopMetal2     3 x 16
east   VSS     TopMetal2     2 x 8.8, between ``VDD`` straps
north  VDD     TopMetal2     3 x 16
north  VSS     TopMetal1     3 x 16
south  VDD     TopMetal2     3 x 16
south  VSS     TopMetal1     3 x 16
====== ======= ============= ================================

Static IR drop is limited to 3% of the supply on each rail. It is shared as 1.5% in the partition, measured from its TopMetal1 pins, and 1.5% at the chip, from the four pads of the rail to those pins. The flow computes the chip's share with a source where each feed meets the ring and the partition's power as one load of 27.5 mW, its sign-off figure at the workload. Sign-off adds the same figure to the chip's own power (``macro_mw``) and feeds each rail at its pads.

Antenna protection
------------------

The hand-off abstract carries the antenna areas and ratios of the partition's pins, so the router sees the gates behind its inputs and the drivers of its outputs. The top still places an ``sg13g2_antennanp`` beside each of the partition's 22 inputs and beside each of the 20 output pad pins that the partition drives, 42 diodes in all, and connects them before global routing. The output pads' ``c2p`` pins have no antenna area in the kit's LEF, and the kit's antenna deck counts a driver that only a higher metal joins.

Views
-----

=================== ============================================ ==========================================
item                views                                        from
=================== ============================================ ==========================================
standard cells      technology and cell LEF, slow Liberty, GDS   the PDK
pad cells           LEF, Liberty per corner, GDS                 the PDK
bond pads           LEF, GDS                                     the OpenROAD platform
partition           LEF, Liberty per mode and corner, GDS,       the partition's hand-off
                    netlist
=================== ============================================ ==========================================

The partition's views are read from one folder, ``PARTITION_DIR`` (default ``build/fsi_core``): the LEF, the Liberty views and the netlist from its ``views`` folder and the GDS from ``final.gds``. The chip's own results go to ``CHIP_DIR`` (default ``build/radome_fsi``).

The top reads a run-time copy of the partition's LEF (``fsi_core.lef`` in ``CHIP_DIR``), and sign-off names that copy. The abstract blocks each layer with one rectangle over the whole partition, which covers the edge pins and left the router no access to the Metal4 pins. In the copy, along an edge with pins on its layer, the obstruction stops 2 um short of the edge and the strip between is split with openings of 0.5 um round the pins. Elsewhere the obstruction keeps its reach past the outline (0.63 um in y), since the partition's GDS has TopMetal1 to 0.63 um, Metal5 to 0.31 um and Metal2 to Metal4 vias to 0.15 um outside its outline.

The partition has a Liberty view for each mode and corner, nine in all, written with ``write_timing_model`` in a session of its own. A session with several corners loaded gives every view the slow corner's delays. Each mode's view is written from that mode's constraints as the flow reads them on the final layout, without the ``set_driving_cell`` lines, since these would put the slow library's driver into every arc of every corner. The LEF, the netlist and the parasitics are the same in every mode. ``make view_delays`` checks that every delay arc of a mode's views is present at all three corners and is slower at slow than at typ, and at typ than at fast.

====== ========================================= ================================================= ===============
mode   Liberty views in ``views``                sign-off corners at the chip                      east arcs added
====== ========================================= ================================================= ===============
func   ``fsi_core_func_slow.lib``, typ, fast     ``slow_1p08V_125C``, typ, fast (the kit's names)   yes
shift  ``fsi_core_shift_slow.lib``, typ, fast    ``shift_slow_1p08V_125C``, typ, fast               no
bist   ``fsi_core_bist_slow.lib``, typ, fast     ``bist_slow_1p08V_125C``, typ, fast                yes
====== ========================================= ================================================= ===============

The chip's sign-off gives each mode its own three corners, which differ only in name, and names the partition's view by corner. The chip's own flow (synthesis, floorplan, routing and its timing report) reads the functional slow view.

The model gives the forwarded clock ``east_clk``, which is generated inside the partition, no arc from ``clk_core``, and it launches the east outputs on rising edges of ``clk_core`` although their delays count from the falling edge that clocks ``east_q90``. In ``func`` and ``bist`` the views stage therefore measures the clock's arrival at ``east_clk`` over a grid of input transitions and loads and adds it as a ``rising_edge`` arc, and retypes the arcs of the outputs that ``east_q90`` launches to ``falling_edge`` (``flow/clock_arcs.tcl``). The clock's arrival is measured without the partition's derates, because the model's arcs are nominal and the chip derates every arc of the view. Only one falling edge in two launches a word, so with the view the chip's constraints add a multicycle path from ``clk_core`` to ``east_clk`` (setup 2 and hold 1, from the launch clock), which the testbench's launch-phase assertion backs. In ``shift`` mode the east outputs and ``east_clk`` are scan data of ``scan_clk``, and the model's own arcs are kept. The shift views still show ``adc_clk`` and ``spi_sclk`` as clock pins, so the chip's shift constraints hold both low, as the tester does.

``make view_flat`` compares the worst slack of each group of the partition's pins at the chip, through the views in the chip's sign-off run, with ``make flat_timing``, which reads the partition's netlist and parasitics in place of its views. At the east port the two agree within 28 ps (+2.157 ns against +2.129 ns of setup at the slow corner, run radome_fsi_09, commit c773837). Paths bounded by ``set_max_delay -ignore_clock_latency`` (crossings into ``clk_core``, ``spi_cs_n``, the asynchronous and test inputs, the status outputs) do not agree, because the view folds the partition's clock insertion delay into its arcs, where the bound cannot leave it out. Through the view such an input shows more slack than flat, by 1.2 to 1.5 ns at the slow corner, and an output less. Flat timing is the reference for these groups.

Flow
----

=================== ================================================================
target              result under ``CHIP_DIR``
=================== ================================================================
``chip_views``      the partition's LEF as the top reads it
``chip_synth``      ``1_synth.v``
``chip_floorplan``  ``2_floorplan`` (pads, partition, rows), ``3_pdn`` (grid, feeds)
``chip_route``      ``4_route``, ``final.def``, ``final.v``, timing and drop reports,
                    ``radome_fsi.png``
``chip_gds``        ``merged.gds``, ``sealed.gds``, ``final.gds`` (filled)
``chip_drc``        the PDK's rule deck on ``final.gds`` in ``drc/``
``chip_doc_image``  the picture above, from ``sealed.gds``
=================== ================================================================

A copy of the partition's outputs can be assembled without touching its build folder, for example ``make chip_gds PARTITION_DIR=build/chipdev/partition CHIP_DIR=build/chipdev/chip``.

The tools that run each step are listed in the tool notes of the ``tools`` folder. The fill is drawn by KLayout inside the seal ring and outside the pads and the bond pads. The partition carries filler cells but no metal fill, so its area gets the top's metal fill too, which must reach the kit's minimum density (25% of Metal1 to Metal5 in every 800 um window, 35% over the die) where the partition's wires leave only narrow gaps. Metal1 to Metal5 are filled in two tiers on a 5.42 um grid: a square wherever a grid cell is clear of drawn metal, and in what is left, strips cut across the routing direction, at least 1 um wide and 0.42 um apart, kept 0.8 um from drawn metal (0.45 um on Metal2, which carries the least). Metal1 to Metal4 are not filled over the memories, Metal5 is. TopMetal1 and TopMetal2 get 5 um by 10 um tiles. The partition's extracted parasitics, from which its timing and views come, do not include this fill. Its cost in slack is measured by ``fill_timing`` (*radome-fsi project checks*). Activ fill stays outside the partition, since sign-off allows no device layer over a cell. Where an Activ tile lies at least 1.1 um from every device shape, it is covered by a GatPoly tile 0.2 um larger. The GatPoly fill is needed for the kit's global GatPoly density of 15%, which the partition's gates alone do not reach.

Hand-off
--------

``make handoff`` builds both levels (``make gds views chip_gds``) and copies what an integrator needs into one folder per level, ``build/handoff/fsi_core`` and ``build/handoff/radome_fsi``. It stops when an input or an output is missing or empty, and writes ``manifest.csv`` into each folder with the name, size in bytes and SHA-256 of every file. It then opens every file again with OpenROAD and KLayout (``make handoff_open``):

- the abstract with each timing view, whose signal pins must be the same,
- both netlists of each level, linked against the kit's views,
- the SPEF of every corner on the netlist with physical cells, with no driver left unannotated,
- the constraints of every mode,
- the GDS, which must have its level as its one top cell, and at the chip the partition's cell.

``make handoff_bad`` shows the checks failing on an empty timing view, on a partition without timing views and on a view with a renamed pin. The partition's timing views are taken per mode and corner (``fsi_core_MODE_CORNER.lib``) where the views stage writes them, and per corner otherwise.

=================================== ================================================== ================= ==============