radome-fsi chip integration
===========================

The chip ``radome_fsi`` is one hardened partition ``u_core`` (``fsi_core``) in the middle of a ring of 58 IHP SG13G2 pad cells. The top holds no logic of its own. It contains the pad cells, their corners, fillers and bond pads, the core ring and supply straps, the wires from the pads to the partition and one antenna diode on each of those wires at each gate. The seal ring and the metal and active fill are added to the GDS. The pad list and the bond plan are given in *radome-fsi pads and bonding*.

.. image:: radome_fsi_layout.png
   :width: 60%

The picture is drawn from the sealed GDS before fill by ``make chip_doc_image``, so it shows the partition's own cells and wires (release 1.2, commit e766564, run radome_fsi_21).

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

The tools that run each step are listed in the tool notes of the ``tools`` folder. The fill is drawn by KLayout inside the seal ring and outside the pads and the bond pads. The partition carries filler cells but no metal fill, so its area gets the top's metal fill too, which must reach the kit's minimum density (25% of Metal1 to Metal5 in every 800 um window, 35% over the die) where the partition's wires leave only narrow gaps. Metal1 to Metal5 are filled in two tiers on a 5.42 um grid: a square wherever a grid cell is clear of drawn metal, and in what is left, strips cut across the routing direction, at least 1 um wide and 0.42 um apart, kept 0.8 um from drawn metal (0.45 um on Metal2, which carries the least). Metal1 to Metal4 are not filled over the memories, Metal5 is. TopMetal1 and TopMetal2 get 5 um by 10 um tiles. The partition's extracted parasitics, from which its timing and views come, do not include this fill. Its cost in slack is measured by ``fill_timing`` (*radome-fsi project checks*). Activ fill stays outside the partition, since sign-off allows no device layer over a cell. Where an Activ tile lies at least 1.1 um from every device shape, it is covered by a GatPoly tile 0.2 um larger. The GatPoly fill is needed for the kit's global GatPoly density of 15%, which the partition's gates alone do not reach. Sign-off checks these densities at the chip (``density = true`` under ``[decks]`` in its locked limits) by running the kit's density deck on the filled GDS, the partition included, and release 1.2 passed all 37 of its rules with no marker (run radome_fsi_21). The partition's own runs leave density out.

Hand-off
--------

``make handoff`` builds both levels (``make gds views chip_gds``) and copies what an integrator needs into one folder per level, ``build/handoff/fsi_core`` and ``build/handoff/radome_fsi``. It stops when an input or an output is missing or empty, and writes ``manifest.csv`` into each folder with the name, size in bytes and SHA-256 of every file. It then opens every file again with OpenROAD and KLayout (``make handoff_open``):

- the abstract with each timing view, whose signal pins must be the same, one mode's three corners in a session,
- both netlists of each level, linked against the kit's views,
- the SPEF of every corner on the netlist with physical cells, with no driver left unannotated,
- the constraints of every mode,
- the GDS, which must have its level as its one top cell, and at the chip the partition's cell.

``make handoff_bad`` shows the checks failing on an empty timing view, on a partition without timing views and on a view with a renamed pin. The partition's timing views are taken per mode and corner (``fsi_core_MODE_CORNER.lib``) where the views stage writes them, and per corner otherwise. The chip's sessions read the views of every mode, and the timer's warnings that two modes' views differ are expected there.

=================================== ================================================== ================= =====================
file                                content                                            corner or mode    made by
=================================== ================================================== ================= =====================
``fsi_core.gds``                    partition layout with the cells' and memories'     all               ``make gds``
                                    layouts merged, filler cells, no metal fill
``fsi_core.lef``                    abstract: outline, pins, obstructions, antenna     all               ``make views``
                                    areas
``fsi_core_MODE_CORNER.lib``        timing view, nine in all                           each mode at      ``make views``
                                                                                       each corner
``fsi_core.v``                      netlist without physical cells                     all               ``make handoff``
``fsi_core_physical.v``             netlist with filler cells and antenna diodes       all               ``make handoff``
``fsi_core_slow.spef``              extracted parasitics, capacitance times 1.12       slow              ``make gds``
``fsi_core_typ.spef``               extracted parasitics as extracted                  typical           ``make gds``
``fsi_core_fast.spef``              extracted parasitics, capacitance times 0.88       fast              ``make gds``
``fsi_core_func.sdc``               constraints                                        ``func``          committed
``fsi_core_bist.sdc``               constraints                                        ``bist``          committed
``fsi_core_shift.sdc``              constraints                                        ``shift``         committed
``fsi_core_operating.sdc``          clocks, budgets and exceptions of ``func`` and     ``func``,         committed
                                    ``bist``, read by both                             ``bist``
``fsi_core_views_MODE.sdc``         a mode's constraints as the views stage read       each mode         ``make views``
                                    them, without driving cells
``derate.sdc``                      on-chip variation, read by every mode              all               committed
``radome_fsi.gds``                  chip with seal ring and fill                       all               ``make chip_gds``
``radome_fsi.v``                    chip netlist without physical cells                all               ``make handoff``
``radome_fsi_physical.v``           chip netlist with pad fillers, corners, bond pads  all               ``make handoff``
                                    and antenna diodes
``radome_fsi_slow.spef``            top's parasitics, capacitance times 1.12           slow              ``make handoff``
``radome_fsi_typ.spef``             top's parasitics as extracted                      typical           ``make handoff``
``radome_fsi_fast.spef``            top's parasitics, capacitance times 0.88           fast              ``make handoff``
``radome_fsi_func.sdc``             constraints                                        ``func``          committed
``radome_fsi_bist.sdc``             constraints                                        ``bist``          committed
``radome_fsi_shift.sdc``            constraints                                        ``shift``         committed
``radome_fsi_operating.sdc``        clocks, budgets and exceptions of ``func`` and     ``func``,         committed
                                    ``bist``, read by both                             ``bist``
``derate.sdc``                      on-chip variation, read by every mode              all               committed
=================================== ================================================== ================= =====================

The corners are those of the kit's views: slow at 1.08 V and 125 C, typical at 1.20 V and 25 C, and fast at 1.32 V and -40 C (-55 C for the memories). The physical cells are those that carry no logic: filler, tap and end cells, antenna diodes, decaps, pad fillers and corners, and the bond pads. The hand-off at commit 8756b45 left out 103,259 of the partition's 141,067 instances and 283 of the chip's 342.

The files are read as follows:

- The committed constraints propagate the clocks only where ``clock_tree_built`` is set to 1 before they are read. Otherwise the clocks stay ideal.
- Each mode's file reads ``*_operating.sdc`` and ``derate.sdc`` from its own folder, so the three files must stay together.
- The chip's constraints find out whether the partition is read as its view or as its netlist (by the pin ``u_core/u_east_div_buf.u_cell/X``) and define the east clocks and exceptions to match.
- The SPEF names the antenna diodes, and at the chip the bond pads, so it annotates the netlist with physical cells.
- The chip's SPEF holds the top's nets only. Flat timing reads the partition's netlist as a module of its own and its SPEF under ``u_core``.
- The netlists carry no supply connections, and the chip's supply pads appear in them without pins.
- The bond pads, pad fillers and corners have no Liberty view.

Port budgets
------------

The partition was closed against budgets at its own pins, which its constraints and the port entries of its sign-off configuration give against the clock at the partition's pin. The chip's budgets are given at its pads. ``make pin_budgets`` measures, through the partition's view of each mode and the chip's parasitics, what the pads and the top's wires add between the two at each corner. The table sets the chip's budget, moved to the partition's pins at the worst corner, against the partition's own. A negative margin means that the chip gives the partition less than it was closed for. The last column is the chip's worst slack over the corners on the same paths in its flat timing, where the partition is read as its netlist (run radome_fsi_21, commit e766564). For the tester outputs it covers the east port and ``spi_miso``.

==================================== ================ ================= ================ =================
port group and reference clock       partition budget chip, at the      margin           chip slack,
                                     min / max (ns)   partition's pins  min / max (ns)   setup / hold (ns)
                                                      min / max (ns)
==================================== ================ ================= ================ =================
``adc_data``, ``adc_frame``,         0.8 / 7.1        0.868 / 7.630     +0.068 / -0.530  4.919 / 1.101
input, ``adc_clk`` rising
``spi_mosi``, ``spi_cs_n``,          -0.2 / 10.2      -0.842 / 10.165   -0.642 / +0.035  5.329 / 0.554
input, ``spi_sclk`` falling
``spi_miso``, output,                -0.2 / 10.2      1.671 / 15.359    +1.871 / -5.159  5.786 / 27.455
``spi_sclk`` rising
``east_data``, ``east_valid``,       -1.5 / 9.2       -1.610 / 9.166    -0.110 / +0.034  2.070 / 2.851
output, ``east_clk`` rising
``shift``: tester inputs,            0.8 / 12.0       0.873 / 12.870    +0.073 / -0.870  6.639 / 0.477
``scan_clk`` rising
``shift``: tester outputs,           0.0 / 12.0       1.581 / 10.470    +1.581 / +1.530  5.142 / 2.445
``scan_clk`` rising
==================================== ================ ================= ================ =================

``bist`` has the budgets of ``func`` at both levels. The worst corner is the slow one for every figure except the minimum of ``spi_miso`` and of the tester outputs, which is the fast one. The pads' delays include the 5% on-chip variation of the constraints. The chip's figures come from ``make pin_budgets`` on the build of commit e766564, whose report gives the pads' data and clock delays that make them up. In ``shift`` mode ``spi_miso`` has no arrival through the view, because its arc starts at ``spi_sclk``, which is held low, so the tester outputs exclude it there.

Five figures in five groups are short. The input pads delay a falling edge far more than a rising one. At the slow corner the ADC data pads add up to 1.128 ns and the clock pad as little as 0.398 ns, where the partition kept 0.2 ns for the difference, which shortens the maximum of the ADC inputs, and in ``shift`` the data pads up to 1.263 ns against 0.393 ns shorten the maximum of the tester inputs. The falling edge of ``spi_sclk``, up to 1.281 ns through its pad, shortens the minimum of the SPI inputs. ``spi_miso`` drives 10 pF through its pad, which adds up to 4.760 ns, and the pad of ``spi_sclk`` up to 0.599 ns more, where the partition kept 0.2 ns. At the east port the early data pads (3.762 ns) against the late clock pad (4.371 ns) leave 0.610 ns, where the partition kept 0.5 ns. The minimum of the tester inputs, short in earlier builds, now has 0.2 ns kept for the scan clock's pad. The chip still meets every one of these paths, since the partition has the slack inside, as the last column shows. A top that reuses the partition with other pads, loads or constraints must time these ports again and must not rely on the partition's budgets. The partition's budgets also assume an ``sg13g2_buf_4`` driving each input and 0.1 pF on each output, which were not compared with the pads' drive and the top's wires.

Exceptions
----------

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

Neither level has an ``[[allow]]``, ``[[timing.offset]]`` or ``[[retimed]]`` entry. The open-items list of sign-off holds one row, which notes that the locked cell ceiling of the partition is twice the specification's count.

=========== ============================ ================================================ ====================================================
level       entry                        scope                                            reason
=========== ============================ ================================================ ====================================================
chip        ``[[timing.macro_pin]]``     ``pad`` of the output pads: the east port        The board's 10 pF is above the pads'
                                         (30 mA), ``spi_miso``, ``irq``, ``bist_done``    ``max_capacitance`` (2.63 pF at 30 mA, 2.10 pF at
                                         and ``bist_fail`` (16 mA)                        16 mA, slow corner) but inside their delay tables,
                                                                                          which reach 30 pF.
chip        ``[[crossing]]``, other      ``sweep_start``, ``rst_n`` to the partition's    Outside pins through their pads. The partition ends
                                         pins                                             ``sweep_start`` on a two-flop synchronizer and
                                                                                          ``rst_n`` on each domain's reset synchronizer.
chip        ``[[crossing]]``, other      ``spi_cs_n``, ``adc_data`` to the partition's    The chip select reaches the core only through the
                                         pins                                             partition's synchronizer. The scan inputs among the
                                                                                          ADC pins reach scan-data pins that ``scan_en``
                                                                                          holds idle.
both        ``[[inserted]]``             ``scan_en`` held at 0                            The flow swaps every flop for a scan flop and
                                                                                          stitches eight chains from ``adc_data[7:0]`` to
                                                                                          ``east_data[7:0]`` after synthesis. ``scan_en``
                                                                                          low gives the functional netlist.
chip        ``[power]``, ``macro_mw``    ``fsi_core`` at 27.5 mW                          The partition's power at the workload, from its
                                                                                          own sign-off run, is added to the chip's.
=========== ============================ ================================================ ====================================================

Each crossing entry of the partition names the synchronizer, the qualifying flag or the reset sequence that makes the crossing safe.

================== ========================================= ======================================== =========================================
scheme             from                                      to, modes                                reason
================== ========================================= ======================================== =========================================
``synchroniser``   ``sweep_start``                           every domain                             outside pin, asynchronous to every clock
``reset``          ``rst_n``                                 every domain, ``func`` and ``bist``      asserted at once, released through each
                                                                                                      domain's reset synchronizer
``other``          ``rst_n``                                 every domain, ``shift``                  the reset bypasses its synchronizers in
                                                                                                      test mode and the tester changes it only
                                                                                                      while the scan clock is low
``synchroniser``   ``spi_cs_n``                              ``u_spi_cs_sync.u_stage1``               reaches the core only through the
                                                                                                      two-flop synchronizer
``reset``          ``spi_cs_n``                              ``u_spi_cs_sync.u_stage1``, ``func``     clears that first stage at once; the
                                                             and ``bist``                             second stage absorbs its release
``synchroniser``   FIFO ``wr_gray``, ``rd_gray``             the other domain                         Gray-coded, one bit changing at a time
``synchroniser``   ``overflow_toggle``, ``hold_toggle``,     the other domain                         toggles held until the other side has
                   ``fetch_req``, ``fetch_ack``                                                       answered
``qualified``      FIFO ``entry_data``                       reader's ``word_data``, ``word_frame``,  written before the pointer that covers
                                                             ``word_slot``                            them moves, read when the synchronized
                                                                                                      pointer shows them
``qualified``      SPI ``hold_data``, ``hold_addr``          ``wr_data``, ``wr_addr``                 held from the toggle until the core
                                                                                                      acknowledges
``qualified``      SPI ``word_addr``                         ``rd_addr``                              held from the fetch request until the
                                                                                                      core answers
``qualified``      SPI ``fetch_data``                        the SPI shift register                   held from the acknowledge until the
                                                                                                      next data field loads it
``reset``          core reset, ``CTRL.ADC_RESET``            the ADC reset synchronizer               assert the ADC domain's reset at once,
                                                                                                      released through its synchronizer
``other``          core reset                                SPI ``hold_data``, ``hold_addr``,        the SPI domain is still held in reset by
                                                             ``hold_toggle``, ``func`` and ``bist``   ``spi_ready`` when the core reset is
                                                                                                      released, so they keep their reset value
``other``          ``spi_ready``                             SPI reset, ``func`` and ``bist``         rises only at a core edge after one at
                                                                                                      which ``spi_cs_n`` was still high, so
                                                                                                      it releases that reset at most one core
                                                                                                      cycle after ``spi_cs_n`` falls, while
                                                                                                      the SPI clock idles, and falls only
                                                                                                      with the core reset
================== ========================================= ======================================== =========================================

Constraints
~~~~~~~~~~~

Every mode of both levels applies on-chip variation of 5% on cell and net delays, late and early. The exceptions are these:

=================================================== ============================ ====================================================
exception                                           level and mode               reason and evidence
=================================================== ============================ ====================================================
``set_case_analysis 0`` on ``test_mode``,           both, ``func`` and ``bist``  Functional clocks and synchronized resets, no scan
``scan_en``                                                                      shift.
``set_case_analysis`` on ``u_mbist.bist_en_reg*/Q`` partition, and the chip      The BIST enable register holds 0 in ``func`` and 1
                                                    flat, ``func`` and ``bist``  in ``bist`` for the whole mode.
``set_case_analysis 1`` on ``test_mode``            both, ``shift``              Every domain takes ``clk_core`` through the test
                                                                                 clock muxes and ``rst_n`` directly.
``set_case_analysis 0`` on ``adc_clk``,             chip, ``shift``              Both clock nothing in test mode and the tester holds
``spi_sclk``                                                                     them low. The view still shows them as clock pins.
``set_disable_timing`` A1 to X of the clock and     partition, and the chip      The timer does not prune a mux input by the constant
reset muxes                                         flat, ``func`` and ``bist``  on its select.
``set_disable_timing`` A0 to X of the same muxes    partition, and the chip      As above, for test mode.
                                                    flat, ``shift``
``set_max_delay 8.68`` and no hold check to         partition, ``func`` and      Levels that the host polls or waits for. The chip
``irq``, ``bist_done``, ``bist_fail``               ``bist``; 17.36 at the chip  adds one core period for the pad into the board
                                                                                 load.
``set_max_delay 8.68`` and no hold check from       both, ``func`` and ``bist``  Both end on two-flop synchronizers, per the
``sweep_start``, ``rst_n``                                                       crossing entries above.
``set_max_delay 20.0`` and no hold check from       both, ``shift``              The tester changes ``scan_en`` and ``rst_n`` only
``scan_en``, ``rst_n``, ``sweep_start``                                          while the scan clock is low, half its period.
``set_max_delay 8.68`` and no hold check between    partition, ``func`` and      Asynchronous domains. Every crossing is a
``adc_clk`` or ``spi_sclk`` and ``clk_core``, both  ``bist``; at the chip into   synchronizer, a Gray pointer or data held until a
ways                                                ``clk_core`` only, and the   synchronized flag qualifies it, per the crossing
                                                    other way only flat          entries. The bound keeps Gray bits in order and held
                                                                                 data ahead of its flag.
``set_max_delay 18.88`` from ``spi_cs_n`` to        partition; 18.68 at the      Reaches the core only through its synchronizer. The
``clk_core``                                        chip                         arrival already holds the host's 10.2 ns (10 ns at
                                                                                 the chip).
``set_max_delay 15.58`` from ``adc_data[*]`` to     chip, ``func`` and ``bist``; Scan inputs reach the scan-data pins of chain heads
``clk_core`` and ``spi_sclk``, no hold check to     15.78 in the partition       in the core and SPI domains, which ``scan_en`` holds
``spi_sclk``                                                                     idle. The kit's scan flops give that check no enable
                                                                                 condition. Bound to one core period after the ADC's
                                                                                 6.9 ns (7.1 ns in the partition).
``set_multicycle_path`` setup 2, hold 1, from       chip through the view,       The view launches the east outputs on falling edges
``clk_core`` to ``east_clk``, counted from the      ``func`` and ``bist``        of ``clk_core`` standing for ``east_q90``, which
launch clock                                                                     rises on one in two, so a word is captured three
                                                                                 half periods after its launch. The testbench asserts
                                                                                 that the east outputs change only while ``east_clk``
                                                                                 is high and ``clk_core`` low, and ``make checks_bad``
                                                                                 shows the bench failing on a launch on the rising
                                                                                 edge.
=================================================== ============================ ====================================================

The tester's output hold of 0 ns in ``shift`` is a budget, not an exception: the tester strobes late in the 40 ns cycle. The view's constraints file holds no exception beyond those of ``fsi_core_operating.sdc``.

Not analyzed
------------

The following were not analyzed for the hand-off or by sign-off, and an integrator must cover them or accept them:

- Simultaneous switching of the east port. Its 15 data outputs and ``east_clk`` drive 10 pF each from 30 mA pads on the same edges, and no ground bounce or supply noise analysis was run on the pad ring's four I/O supply pairs.
- The kit's full rule deck outside sign-off. Sign-off's DRC ran with the kit's extra rules and found no marker, but ``make chip_drc`` runs the deck without them, and the kit's own run of the full deck was not made on the final GDS.
- Metal fill in the sign-off parasitics. The chip's fill covers the partition, but the partition's SPEF, its views and the chip's SPEF are all extracted before fill. ``fill_timing`` times the partition with the fill over it, taken as grounded, which bounds its effect: every mode keeps positive slack at both corners, at least +0.093 ns for setup and for hold in release 1.0 (run radome_fsi_19), since the partition's ECO repairs setup with 0.45 ns to spare for it. The chip's own wires under the fill were not extracted again.
- Crosstalk. The flow's timing and the project's checks read the SPEF's coupling capacitance as capacitance to ground, and sign-off's checks name no crosstalk delay or glitch analysis.
- Dynamic drop and electromigration. Only static drop was analyzed, at both levels: by sign-off at the workload, and by ``make power_modes`` with the activity of each mode (run radome_fsi_12).
- The partition's input drivers and output loads at its pins against the pads and the top's wires, as noted under *Port budgets*.
