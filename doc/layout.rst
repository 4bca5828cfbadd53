fsi_core layout
===============

The partition ``fsi_core`` is placed and routed from the synthesized netlist by the scripts in ``flow/``, one script a stage. Each stage saves its database and DEF under ``build/fsi_core`` and runs again only when the content of one of its inputs has changed. A stage's inputs are its script and constraints with every file that they source or read as constraints, found from the scripts by ``scripts/stage_inputs.py``, so that the hooks, the kit's RC settings and the constraints of every mode that its script can load are among them. ``make stage_inputs_check`` holds every stage of both levels and of the functional ECO to this on a dry run of make, and its faulty case, the stage lists of release 2.0, fails on the operating constraints and hooks that they left out. The outline, macro places, pins and scan chains are those of the floorplan stages (*radome-fsi specification*, *Floorplan*, *Memories* and *Test*). This document covers the stages from the clock tree to the hand-off views. The tools that run each step are named in the tool notes of the ``tools`` folder.

.. image:: fsi_core_layout.png
   :width: 60%

The picture is drawn from ``build/fsi_core/final.def`` by ``make picture`` (revision 3.0, commit 1519f0c, run fsi_core_19). The spare groups are too small to show at this scale.

Stages
------

=============== ================ ======================= =======================================================
make target     stage            database                work
=============== ================ ======================= =======================================================
``route``       ``cts``          ``9_cts``               clock trees, macro clock chains
\               ``repair_cts``   ``10_repair_cts``       input buffers, setup and hold repair in every scene
\               ``route_global`` ``11_route_global``     input diodes, global routing, repair, antenna repair
\               ``route_detail`` ``12_route_detail``     detailed routing
\               ``eco``          ``13_eco``              repair on extracted parasitics, incremental routing
``gds``         ``fill``         ``14_fill``             filler cells
\               ``final``        ``final``               database, DEF, netlist, SPEF, view constraints
\               ``gds``          ``final.gds``           cell and macro layouts merged into the DEF
``views``       ``views_CORNER`` ``views/``              timing view of each corner, abstract, netlist, SPEF
``picture``                      ``fsi_core.png``        layout picture
=============== ================ ======================= =======================================================

A scene is one mode at one corner. The stages from ``repair_cts`` on load the ``func``, ``bist`` and ``shift`` constraints at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C, memories -55 C) corners, six scenes in all, so that every repair sees every mode and corner at once.

Clock tree
----------

The tree of ``clk_core`` is built with the functional and shift constraints loaded together. In shift mode the test clock multiplexers pass ``clk_core``, so the branches behind ``u_clk_adc_mux``, ``u_clk_spi_mux`` and ``u_clk_east_mux`` become part of the core tree and are balanced with it. In functional mode the same branches carry ``adc_clk``, ``spi_sclk`` and ``east_q90`` from the multiplexer on. The ``east_div`` and ``east_q90`` clocks are defined on the outputs of ``u_east_div_buf`` and ``u_east_q90_buf`` and need no tree of their own above the multiplexer.

======================== =====================================================================
setting                  value
======================== =====================================================================
sinks per leaf buffer    8 at most, the kit's fanout limit, which holds on clock nets too
skew limit               0.15 ns
non-default rule         on the root nets only
======================== =====================================================================

Every scan flop's ``SCE`` is driven by the buffer tree of ``scan_en`` that the placement repair builds.

Macro clocks
~~~~~~~~~~~~

Each macro's clock pins (``A_CLK`` and ``A_BIST_CLK``, and ``B_CLK`` and ``B_BIST_CLK`` of the two-port macros) are moved onto one net of their own before the tree is built, so that the tree does not balance them with the registers. After the tree, each net is fed by a chain of ``sg13g2_buf_16`` from an earlier net of the tree. The first buffer of a chain stands at the tap, so that the tree net gains one load and no wire. The last stands at the macro's pins, for a sharp edge there, and the others are spread along the way at most 700 um apart.

The advance that the macros need follows from their input hold times against the clock-to-output of the wrapper registers that drive them. With 0.05 ns of hold uncertainty and a margin of 0.1 ns:

=============================== ========== ==========
figure                          slow (ns)  fast (ns)
=============================== ========== ==========
macro hold, address and data    0.85       0.36
register clock-to-output        0.35       0.13
hold uncertainty                0.05       0.05
margin                          0.10       0.10
advance needed                  0.65       0.38
=============================== ========== ==========

The fast corner's clock tree runs at about half the slow corner's delay, so 0.38 ns at the fast corner asks for about 0.8 ns at the slow one. The chain of each macro is chosen among the nearest candidates, each timed in place. Of the chains that leave 0.15 ns of input hold slack at both corners on estimated parasitics, the one nearest to 0.8 ns ahead of the macro's own registers wins, and without one the chain with the most hold slack. The macros' negative input setup times absorb the advance on the write side, and the read path gains it.

Repair
------

The tree is repaired in the six scenes with a setup margin of 0 and a hold margin of 0.1 ns. The shift constraints leave ``scan_en`` free, so shift and capture paths both get hold repair.

Hold cells never stay in the pin channels between face-to-face macros (``u_rec3``/``u_rec2``, ``u_rec1``/``u_rec0``, ``u_wb1``/``u_wb0``), which the wrapper registers fill. A new hold cell that lands in a channel is moved 5 um past the nearer end of the channel, and slew and load are repaired again afterwards. The detour only adds delay to paths that have setup slack to spare.

Two kinds of fixed cell are added ahead of the repair:

* an ``sg13g2_buf_2`` on each input that meets logic directly (``sweep_start`` and others), so that every port has a buffer;
* an ``sg13g2_buf_4`` on each output that a register or gate drives directly. The east output registers stand at their own pins, where placement adds no buffer of its own.

``east_clk`` leaves through ``u_east_div_buf`` and ``u_east_clk_buf`` alone. The shift constraints time it as data against the scan clock with a minimum output delay of 0 ns, which the divider's path meets by 0.87 ns at the fast corner on the flow's extraction.

Routing
-------

Signals and clocks are routed on Metal2 to Metal5, with pin access on Metal1. Over the macros only Metal5 is free: the macros' own obstructions cover Metal1 to Metal3, and the floorplan closes the gaps between their Metal4 supply pins. The tracks follow the cells' grid, 0.48 um in x and 0.42 um in y on Metal1 to Metal5.

The global router keeps back part of each layer's tracks, so that detailed routing finds room for pin access and vias:

======== ===========
layer    tracks kept
======== ===========
Metal2   65 %
Metal3   50 %
Metal4   15 %
Metal5   15 %
======== ===========

The partition's abstract carries no antenna figures, so a chip wire to an input pin would meet the gates inside without protection. An ``sg13g2_antennanp`` therefore sits beside each of the 22 input pins. Antennas on the partition's own nets are repaired after global routing with a ratio margin of 10%, and the detailed router repairs what remains.

The ``eco`` stage extracts the routed layout, repairs setup and hold on those parasitics under the same rules, and routes the changed nets again. Its setup repair aims at 0.45 ns of slack, because the chip's metal fill over the partition adds about 15% of wire capacitance that these parasitics leave out, and it cost the worst paths up to 0.25 ns (``make fill_timing``, run radome_fsi_17). The stage then repairs antennas on the routed nets with the same 10% margin, since sign-off's antenna check reads a routed Metal3 run to a macro pin up to 8% above the router's own (203.6 against 187.8 on one SRAM address net in a first build of revision 3.0). The repair bridges wires in place, and the router runs again only where it adds a diode. The stage also routes the net ``_05159_`` again, on Metal2 alone. Where a Metal3 link joins its driver's via stack to its Metal2 trunk, the sign-off extraction leaves the driver apart from the five loads, although the router's wiring check, sign-off's routing check and LVS find the net whole, and the router draws that link again when it routes the net anew on every layer.

Power grid
----------

The ``pdn`` stage builds the grid of *radome-fsi specification*, *Power grid*, and the ``final`` stage computes its static drop at the typical corner with default activity, fed from a source every 5 um along each TopMetal1 pin. Sign-off computes the drop at the workload power, fed over the pin shapes. The flow finds its worst points at a clock buffer east of ``u_rec0`` (``VSS``) and a cell just north of it (``VDD``). The grid meets its share with a wide margin, so it is left as the floorplan stages build it.

Fill and hand-off
-----------------

The rows are filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only. Decap cells are left out, because they break the kit's rule M1.b once placed after routing and the static drop does not need them.

The final stage removes the placement blockages, since a soft blockage with a density limit is not legal DEF for other readers, and writes:

============================= ================================================================
file                          contents
============================= ================================================================
``final.odb``, ``final.def``  the filled, routed layout
``final.v``                   the netlist without filler cells
``final.gds``                 the DEF with the kit's standard-cell and SRAM layouts
``final_CORNER.spef``         extracted parasitics of each corner
============================= ================================================================

The GDS is streamed with the layer map of the OpenROAD platform for IHP SG13G2. Signal and supply pins are drawn on the pin datatype (2) as well as on the drawing datatype, with their names on datatype 25. Every cell that the DEF places must bring its own layout from the kit's GDS, else the merge fails.

The parasitics are extracted with the kit's rules, which are nominal. The slow and fast corners scale the capacitance by 1.12 and 0.88, as the sign-off does.

Timing views
~~~~~~~~~~~~

``make views`` writes one Liberty view for each mode (``func``, ``shift``, ``bist``) and corner, each in a session of its own, because with several corners loaded every view took the slow corner's clock-to-output. Each mode's view is written from ``final_views_MODE.sdc``, the mode's constraints as the flow reads them on the final layout without the ``set_driving_cell`` lines, since those would put the slow library's driver into every arc of every corner (``flow/views_sdc.tcl``). The forwarded clock's arcs of ``flow/clock_arcs.tcl`` are added to the ``func`` and ``bist`` views. In ``shift`` the east outputs are scan data of ``scan_clk`` and get no such arc.

=================================== ================================================
file (``build/fsi_core``)           contents
=================================== ================================================
``views/fsi_core.lef``              abstract, with the TopMetal1 supply pins
``views/fsi_core.v``                netlist
``views/fsi_core_MODE_CORNER.lib``  timing view of one mode at one corner
``views/fsi_core_CORNER.spef``      parasitics of each corner
``final_views_MODE.sdc``            constraints the views of a mode are written from
=================================== ================================================

Spare cells
-----------

The partition carries spare cells, so that its next small change can be made in the metal layers alone. A metal change can only use what the spares offer, so the mix is sized from the smallest patch of the last change and from the changes that the register file, the event logic, the sweep control and the east port are most likely to take.

The patch of release 1.3, counted by hand on its function, needs two scan flops (``EVENTS`` bit 7 and ``IRQ_EN`` bit 7) and ten gates: four NAND gates for the set, clear and hold of the event bit, a multiplexer to load the enable bit, a NAND gate, an inverter and a second NAND gate to add the new term to ``irq``, and an AND-OR-invert gate with a NAND gate to read both bits back. The new ``ID`` is a change of the metal revision field, which the revision ties make without a gate. Likely later changes are of the same kinds: a control bit or an event, which takes a flop, a load multiplexer, a read-back term and a few NAND and NOR gates, or a changed condition in the sweep control or the east port, which takes a few gates and at most one flop.

One group holds one change of each kind:

================== ===== ==============
cell               count area (um2)
================== ===== ==============
``sdfrbpq_1``      1     63.5
``mux2_1``         1     18.1
``a22oi_1``        1     10.9
``o21ai_1``        1     9.1
``nand2_1``        2     14.5
``nor2_1``         2     14.5
``inv_1``          2     10.9
``tielo``          3     21.8
``tiehi``          1     7.3
group              14    170.6
================== ===== ==============

The gates' 20 inputs and the flop's four low inputs share three low ties, eight pins at most a tie, the kit's fanout limit. The flop's ``RESET_B`` has a high tie of its own. An ``o21ai_1`` whose ``A2`` stays on its tie serves as a NAND gate, so the ten gates of the 1.3 patch fit in the gates of two groups, and its two flops take the flops of two groups.

Groups are placed in the ``spares`` stage, after global placement and scan stitching and ahead of repair (``flow/spares.tcl``). The register file and its event logic (``u_regs``), the sweep control (``u_stream.u_control``) and the east port (``u_east``) get a group at the centre of their registers, then one at the register farthest from any group, until every register lies within 230 um. The remaining groups go, one by one, to the place that lies farthest from any group, among the placed cells and the points of every row outside the keep-outs below, 40 um apart, since the clock tree, the repair after it and global routing add cells where none stand yet: beside the input pins and along the macros' clock chains. A group's two rows stand at the free place nearest to its target, found on Manhattan rings of sites and rows, outside the macros and their halos, the pin channels between facing macros, and a strip 20 um either side of the ``clk_core`` pin from the core's south edge to its middle, where the clock tree enters. Every spare cell and tie is fixed in place (``FIRM``). The gates, the ties and the tie nets are under ``dont_touch``, so repair and sizing leave them alone. The flops are not, since the tree builder stops on a flop under ``dont_touch``. Their clock pins are tied low, so the tree builder has no sink there, and with tied inputs and a free output they lie on no timing path that repair reads.

The plan, which the floorplan check holds the placed partition to (*radome-fsi project checks*, *Floorplan and chains*):

=============================================== =================
figure                                          plan
=============================================== =================
groups                                          24
spare cells, without ties                       240 (24 flops)
tie cells of the spares                         96
area with the ties                              4,093 um2 (0.15%)
register of a named unit to its nearest group   250 um at most
any cell to its nearest group                   500 um at most
=============================================== =================

The stage places to 20 um less than these distances, for the legalizer's moves. Once the units' groups are placed, twenty groups cover the free rows only to 496 um, so the plan has 24. The distances reached are given in the run record.

The spare flops are ``sg13g2_sdfrbpq_1``, the design's own scan flop. Unused, they take no clock and no reset: ``CLK``, ``D``, ``SCD`` and ``SCE`` are on a low tie and ``RESET_B`` on a high tie. A metal change that uses one cuts it from its ties and connects ``CLK`` and ``RESET_B`` to the nearest leaf nets of the clock and reset of the logic that it joins, with fewer than eight loads, and ``SCE`` to the nearest net of the ``scan_en`` tree. It then joins the chain of its nearest neighbour of the same clock edge, right after it: the neighbour's ``Q`` net gains the spare's ``SCD``, and the spare's ``Q`` takes over the neighbour's next ``SCD``. The chain grows by one flop, as the ECO stage's added registers do. The chains hold 740 and 741 flops, so all 24 spares on one chain would still leave them within 3.4% of each other.

The spares count in the placed utilization, which must stay between 50% and 52% on the unchanged outline. The 1.3 function and the spares did not fit at first, and room was made where the area went:

* Repair gave the design's constant pins, most of them the ``RESET_B`` pins of flops without a reset, 901 tie cells, about three pins each. The ``spares`` stage now shares a tie among the pins of a strip 80 um tall, walked east and west in turn, up to 8 pins and 80 um apart, with the tie at their centre. 3,065 pins take 408 ties, and the tie nets are kept from repair.
* After repair, cells on paths with more than 0.5 ns of setup slack are made smaller, down to that slack, before the tree is built (``repair_timing -recover_power``). The buffer trees behind the three reset multiplexers are held out, since their recovery checks into the east port's half-cycle flops lose about 0.7 ns to clock skew once the tree is built.

The cell count that the size target reads stays that of synthesis. The spares, the revision ties and the shared ties are given beside it.

Revision ties
~~~~~~~~~~~~~

The four bits of ``ID``'s metal revision field come from ``rtl/metal_revision.v``, one ``sg13g2_tielo`` and one ``sg13g2_tiehi`` a bit, which synthesis keeps. Each bit's net runs from its low tie to one input of the ``ID`` read multiplexer. The ``spares`` stage fixes each pair side by side in one row near that input, with both cells and the bit's net under ``dont_touch``. A metal revision moves a bit's wire from the low tie's output to the high tie's beside it, and changes no other bit of ``ID``.

Functional ECO
--------------

The functional ECO stage makes a change on the routed database of the last release, whose stages and sources stay as they are. Revision 1.3 was made so on the routed revision 1.2 database. Revision 3.0 holds no patch, and the stage is kept for the next change. ``make eco_sources`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to ``build/eco_src`` and applies the patches in ``eco/``. The stages below then run in ``build/fsi_core_eco``, starting from ``build/fsi_core/final.odb``. A change that fits the spare cells uses them in place of new cells, so that only the metal layers change.

=================== ==================== ===============================================================
make target         output               work
=================== ==================== ===============================================================
``eco_synth``       ``1_synth.v``        the patched RTL synthesized by the release's script
``eco_netlist``     ``eco_patch.tcl``    the gates that the new netlist needs beyond the routed one
``eco_route``       ``13_eco``           the patch placed, the dead gates swept, repair of the new
                                         cells, the touched nets routed again
``eco_gds``         ``final.gds``        fill, final database and GDS by the stage scripts above
``eco_views``       ``views/``           the timing views of each mode and corner, abstract, SPEF
``chip_eco``        the chip's GDS       the released chip database around the new partition
=================== ==================== ===============================================================

Synthesis of a changed RTL draws most gates anew, so the patch is found by function rather than by name. ``scripts/eco_patch.py`` names every net of both netlists by what it computes from registers, macros, clock gates and ports, which keep their names, and looks through buffers, delay cells and inverter pairs, so that repair and the clock tree do not change a name. A register or macro input whose net has a new name in the new netlist is simulated on 4,096 random patterns in both, with ``scan_en`` and ``test_mode`` at 0. Where the values differ, the input is a changed sink, and the gates of its new cone that the routed netlist lacks are copied. Registers that only the new netlist has are added as scan flops.

``flow/eco_patch.tcl`` reads the patch into the routed database. It removes the fillers, creates the cells and nets, connects the changed sinks to their new cones and removes every gate, buffer and antenna diode that then drives nothing. An added register joins the scan chain of the register whose name is nearest, right after it, so that the chain keeps one clock edge and grows by one. Its clock and reset pins go to the nearest leaf net of the same function with fewer than eight loads. The new cells start at the middle of the cells they connect to and are legalized with every other cell locked, so no cell of the release moves. Repair of slew, load and hold then runs with every old cell held (``set_dont_touch``), and the touched nets lose their wires and are routed again incrementally.

The chip keeps its released database, placement and wires. ``make chip_eco`` checks that the partition's abstract is unchanged, times the chip with the new views, and merges, seals and fills the GDS again. The fill is drawn from the merged layout, so it keeps clear of the partition's new wires. The chip's DEF is the released one with one comment line that names the revision, since sign-off refuses a frozen start that is the same file as the final layout.

Results
-------

The layout of commit 0e32a3a in the outline at 52% utilization, as sign-off times it on its own extraction (slow corner with 1.12 times the extracted capacitance, fast corner with 0.88 times). BIST reads as the functional mode.

=============== ============ ============ ============ ============
mode            setup, slow  hold, slow   setup, fast  hold, fast
=============== ============ ============ ============ ============
``func``        0.337 ns     0.431 ns     1.081 ns     0.124 ns
``bist``        0.337 ns     0.431 ns     1.081 ns     0.124 ns
``shift``       4.490 ns     0.267 ns     5.742 ns     0.124 ns
=============== ============ ============ ============ ============

=========================================== =====================================
figure                                      value
=========================================== =====================================
cells (fill excluded)                       37,822 on 669,129 um2
utilization with the macros                 52.9 %
hold cells                                  1,176
clock slew at the registers, sign-off       84 ps
worst SRAM read path setup, slow            1.87 ns (``u_spec1``)
worst SRAM input hold, fast                 0.15 ns (``u_rec2``)
router and antenna violations               0
signal wire                                 2.03 m, Metal2 to Metal5
run time from RTL, 6 threads                about 6 minutes
=========================================== =====================================

The hold cells exceed the 1,000 of the plan's area estimate. In the first outline nearly all of those that the ``eco`` stage adds were on the macros' data and address inputs, because the record macros cannot be fed earlier than a chain from the clock root reaches and the spectrum macros lie far from the clock pin.
