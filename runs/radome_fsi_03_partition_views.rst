radome_fsi 03: the routed partition's views
===========================================

The chip was assembled for the first time with the routed partition: its hand-off LEF, Liberty views, netlist and GDS, read from one folder (``PARTITION_DIR``). Two copies of the partition's outputs were assembled beside its running builds, so that neither build folder was written. The first copy had the outline of runs 01 and 02 (1500 x 1958.04 um), and the second the outline at 52% utilization (1450.56 x 1886.22 um, partition run 07). The die is now derived from the LEF's ``SIZE``, and it came out at 2340 x 2800 um and at 2290.56 x 2728.18 um. Every pad kept its lead. At the smaller die the narrowest gap between two pads is 2 um, which the I/O fillers close.

The hand-off abstract is written like the early one, with one obstruction a layer that covers the edge pins and reaches 0.63 um past the outline in y. That reach is real: the partition's GDS has TopMetal1 up to 0.63 um, Metal5 up to 0.31 um and Metal2 to Metal4 vias up to 0.15 um outside its outline. The chip's copy of the LEF now keeps that reach and only splits the obstruction round the pins. The other way to fix it is in the partition's views: an abstract written with ``-bloat_factor`` in place of ``-bloat_occupied_layers`` in ``write_abstract_lef`` would leave the pins open and show the shapes past the outline as they are. The abstract now carries antenna areas and ratios for every pin, and the router and sign-off found no antenna violation with the 42 diodes still in place.

Each port had two TopMetal2 pins (the pad strip and the bond pad), which stopped sign-off's router check and broke its Metal5 limit::

    error rules: [ERROR DRT-0302] Unsupported multiple pins on bterm adc_clk
    fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1562.000 um, ...

The floorplan now gives each port one Metal5 pin over the pad strip that reaches 3 um into the bond pad, so the three overlap on one layer. The bond pads and the kit's pad cells are named in sign-off as macros with their LEF, GDS, Liberty per corner and the pad models of the chip testbench. The bond pad has a Liberty view and a model of its own with one input pin. Sign-off adds the partition's 27.5 mW at the workload to the chip's power.

Timing through the partition's views
------------------------------------

The views now carry ``east_data`` and ``east_valid`` arcs, but from ``clk_core``, and still no arc to ``east_clk``, which the partition generates from ``clk_core``::

    [WARNING STA-9716] fsi_core_slow.lib line 839, pin east_clk of fsi_core has no timing group, so no path passes it.
    [WARNING STA-1062] generated clock east_clk has a pin with no way from its master clk_core

The chip's ``east_clk`` therefore has no latency, and the east outputs miss by 8.65 ns at the slow corner in sign-off (12.35 ns at the larger outline, whose east pins stood in the lowest third of the edge). The views also keep the scan-data check from ``adc_data[6]`` to a chain head clocked on the falling edge of ``spi_sclk``, which missed by 8.47 ns while the chip's constraints bounded that path only for the partition's netlist. With the bound applied to the view as well, only the east port is left, as a tool row among the pending ones, and ``make flat_timing`` times it through the netlist. In shift mode the view's clock pins ``adc_clk`` and ``spi_sclk`` have no input delay and ``east_clk`` is an unconstrained endpoint, and four clock-crossing bounds match no path, because they bound paths that lie inside the partition.

Fill and DRC
------------

The kit's deck (without its extra rules, 3 threads) was first run on the larger outline. The run was stopped in its last two groups (acute angles and off-grid shapes) after 43 minutes.

====================================== ======= =======================================================
rule                                   count   cause
====================================== ======= =======================================================
``Pad.fR`` (Metal2 to TopMetal2)       772     recommended rule at the bond pads, which sign-off
                                               notes and does not count
``M1Fil.h`` to ``M5Fil.h``             68      800 um windows under 25% metal: the partition has no
                                               metal fill, and the top's fill stopped at its outline
``GFil.g``, ``M1.j``, ``M2.j``         3       global density: GatPoly 11.7% (15%), Metal1 32.9%
                                               (35%), Metal2 21.5% (35%)
``M4.b``                               8       0.175 um notches beside four north and south pins,
                                               where the top's wire jogged onto a pin off the
                                               Metal4 grid next to the partition's own stub
====================================== ======= =======================================================

The fill now covers the partition's area on Metal1 to TopMetal2, outside its memories and 1.5 um (3 um on the top metals) from its shapes, and puts GatPoly fill over each Activ tile outside the partition. Activ and GatPoly fill stay off the partition, since sign-off allows no device layer over a cell. The partition of run 07 has its pins on the routing tracks, so the top's wires meet them without a jog.

The deck then ran on the outline at 52% for 22 minutes, through its front-end groups and the density table, and was stopped before the metal groups:

====================================== ============ ============ =============================================
rule                                   larger       52%          cause at 52%
====================================== ============ ============ =============================================
``GFil.d``                             not filled   441          GatPoly fill 0.2 um from drawn Activ and the
                                                                 seal ring's pSD, against 1.1 um
``M1Fil.h`` to ``M5Fil.h``             68           56           800 um windows over the partition still at
                                                                 16.7% to 24.8% metal, against 25%
``M1.j``, ``M2.j``                     2            2            global Metal1 33.6% and Metal2 24.4%, against
                                                                 35%
``GFil.g``                             1            0            global GatPoly 22.4% with the fill
====================================== ============ ============ =============================================

The GatPoly tiles are now placed first, only where the tile clears every device shape by 1.1 um, and plain Activ tiles fill the rest. The gatpolyfiller table on the refilled GDS is given below. The metal density over the partition stays open. The top's tiles of 5 um at a 7 um pitch with 1.5 um keep-out find little room between the partition's wires, so either a second pass of smaller tiles or the partition's own metal fill is needed.

On the refilled GDS the ``gatpolyfiller``, ``activfiller`` and ``metaln`` tables (Metal2 to Metal5) found nothing, in 332 s::

    KLayout DRC run for tables 'metaln' completed in 200.19 seconds
    --- KLayout DRC Check Passed: No DRC violations detected in the layout. ---

``M4.b`` is gone with the partition's pins on the tracks, and the metal fill over the partition breaks no spacing rule on Metal2 to Metal5. The GatPoly density of the refilled GDS, counted by a script of the run, is 22.4%.

Results
-------

============================== ======================== ======================== ========================
figure                         run 02 (early abstract)  larger outline           outline at 52%
============================== ======================== ======================== ========================
die (um)                       2340 x 2800              2340 x 2800              2290.56 x 2728.18
partition in the GDS           empty cell               routed                   routed
signal wire of the top         not recorded             23.5 mm                  7.2 mm
router markers, antenna        0, 0                     0, 0                     0, 0
east port, flow (slow)         -18.24 ns                -12.64 ns                -8.68 ns
east port, sign-off (slow)     not run                  -12.35 ns                -8.65 ns
hold, sign-off                 not run                  0.116 ns                 0.178 ns
drop, flow, VDD / VSS          1.62 / 1.56 % (150 mW)   0.30 / 0.29 % (27.5 mW)  0.30 / 0.29 % (27.5 mW)
drop, sign-off, VDD / VSS      not run                  0 % (partition left out) 0.088 / 0.113 %
power, sign-off                not run                  16.7 mW (pads only)      44.2 mW
============================== ======================== ======================== ========================

Sign-off's timing and layout groups (``--only timing,layout -j 3``, 2 minutes 40 s) on the outline at 52% passed 12 checks: placement, macros, grid, routing, antenna, power, ir, corners, parasitics, clocks, electrical and sdc. ``slack``, ``constrained`` and ``exceptions`` fail on the items above and are open under their pending rows (checked again after the scan-input bound, with only the east port left in ``slack``). The drop figures are with the partition's 27.5 mW, fed at the eight core supply pads::

    drop/VDD 0.088417 % (at most 1.5), 1.06 mV at u_core (1145.95, 1365.71)
    drop/VSS 0.11292 % (at most 1.5), 1.35 mV at u_core (1148.5, 1362.69)

Not run: the whole deck on the refilled GDS (its Metal1, top-metal, pad, angle and off-grid groups ran only on the larger outline), LVS, the deck's extra rules, the stricter antenna deck, flat timing on the chip of this run, and the whole sign-off. The flow's own drop analysis still reports the partition's supply pins as joined only by the nearest metal (PSM-9101), although its TopVia2 arrays are in place.
