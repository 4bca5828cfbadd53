radome_fsi 27: revision 3.0
===========================

Revision 3.0 repairs three RTL faults of release 2.0 in the sweep control and the SPI port's reset release, and one fault of the flow's stage inputs, and is laid out again from the RTL on the outline, pins, macro places and grid of release 2.0. A change that needs new base layers starts a new base revision, so ``ID`` reads 0x46534930. The run is fsi_core_19 for the partition and radome_fsi_27 for the chip, code of commit 1519f0c.

``make signoff SIGNOFF_THREADS=10 THREADS=10`` ran on a clean clone of 1519f0c with an empty build folder and ended with exit status 0 after 3,565 s::

    SIGNOFF PASS fsi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS radome_fsi: 30 passed; not applicable: frozen, rebuilt, faults, record

It built both levels with ``--record``, signed them off, and ran the mutant proofs, the stage-input check, the project's checks on the routed design, the bench runs outside sign-off's twelve, the survivors and every faulty case. ``make -j 2 release-runs release-results SIGNOFF_THREADS=8`` then ran on the same build::

    SIGNOFF PASS fsi_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS radome_fsi: 31 passed; not applicable: frozen, rebuilt, faults
    power_modes: PASS, 6 of 6 sessions reported
    handoff_bad: every faulty hand-off failed as it should

============ ======= ========= ======== =========== ===========
level        mode    power mW  pads mW  VDD drop %  VSS drop %
============ ======= ========= ======== =========== ===========
fsi_core     func    27.80              0.1101      0.1519
fsi_core     bist    53.04              0.1115      0.1546
fsi_core     shift   25.42              0.0265      0.0333
radome_fsi   func    44.47     16.68    0.0680      0.1215
radome_fsi   bist    62.20     9.16     0.1297      0.2319
radome_fsi   shift   39.98     14.55    0.0622      0.1112
============ ======= ========= ======== =========== ===========

In the whole runs every check and faulty case passed as planned, the ``chains`` check's spare rules among them. ``make results`` and ``make results_bad`` then ran on the same build: BIST faults, scan shift and capture, test-mode clocks and resets, the phase and grid reference and the latencies pass on the routed netlists, and each faulty case failed as planned.

The spare reach
---------------

The first ``make signoff``, of commit c940596 with the spare stage of release 2.0, signed off both levels and then stopped in the ``chains`` check on the final layout::

    FAIL  spares: every cell within 811 um of a group, planned 500 um

The ``spares`` stage placed its groups from the cells of global placement, while the repair after the tree, global routing and the tree builder add cells where none stood: input buffers, hold cells and antenna diodes beside the input pins, and the buffers of the macros' clock chains, which the tree builder puts on the line from a tap to the macro's pin. ``sweep_start``'s input buffer and diode on the west edge lay 811 and 806 um from the nearest group. With the input pins alone counted as places to cover, a buffer of ``u_rec2``'s clock chain came to 549 um. The stage now covers every row outside its keep-outs as well, on a 40 um grid. Twenty groups then covered the rows to 496 um only, over the stage's aim of 480 um, because the units' groups take 12 of them (five at the register file, three at the sweep control, four at the east port), and 24 groups cover them to 436 um. The plan has 24 groups (*fsi_core layout*, *Spare cells*).

============================================ ============== ==============
reach of the groups                          release 2.0    revision 3.0
============================================ ============== ==============
groups (units and cover)                     20 (10, 10)    24 (12, 12)
spare cells, ties of the spares              200, 80        240, 96
area with the ties                           3,411 um2      4,093 um2
``u_regs`` registers, 115                    188 um         214 um
``u_stream.u_control`` registers             202 um (55)    188 um (82)
``u_east`` registers, 50                     222 um         206 um
any cell, ``8_place_detail``                 436 um         420 um
any cell of the final layout                 479 um         425 um
============================================ ============== ==============

Faults and their runs
---------------------

Each fault has a run of the bench, outside sign-off's twelve, that fails on the RTL of release 2.0 and passes on revision 3.0, and a faulty case that turns the mended file back and must fail. On release 2.0:

::

    full_end_edge:   ERROR at 3450515 ns: edge at 30.5 cycles neither taken nor refused: full trailer, EVENTS 0x01
    short_trailers:  ERROR at 30903 ns: sweep 1 trailer word 1 is 0x0032, expected 0x0012
                     ERROR at 50794 ns: 2 trailers for SWEEP_COUNT 4
    spi_reset_frame: ERROR at 1579269 ns: write to 0x0002 beginning 2.127 cycles after rst_n rose: register 0x05 is 0x0000ad33, expected 0x00004000

- A ``sweep_start`` edge that meets the sweep's full end is refused with ``SWEEP_REFUSED``, and so is every other edge that cannot start a sweep: one while a start is pending, one with ``ADC_RESET`` set, and a pending start that ``ADC_RESET`` cancels. Release 2.0 also lost an edge one cycle after a restart's frame word was popped.
- An edge is refused while a short sweep's trailer is owed or leaving, 59 core cycles from the pop of the new sweep's frame word, so at most one short trailer is owed when a sweep begins. A sweep that ends short by ``ACQ_EN`` or ``ADC_RESET`` before that trailer has left keeps a second one, with its own number and its own drain (``short_trailers``, and ``restart_trailers`` for the drain of the second).
- ``spi_cs_n`` low clears the first stage of its synchronizer, so ``spi_ready`` rises only at a core edge that follows one at which ``spi_cs_n`` was still high. A frame whose ``spi_cs_n`` falls after the fourth rising edge of ``clk_core`` after ``rst_n`` rises is served whole, and one that falls before it is ignored until ``spi_cs_n`` rises. On the final layout at the slow corner the clear reaches the first stage 1.71 ns after the pin, through two hold cells, and ``spi_ready`` reaches the SPI domain's resets 1.52 ns after its clock, with 0.26 ns of recovery. The release of a served frame therefore comes at most 12.17 ns after ``spi_cs_n`` falls, 2.8 ns ahead of the first ``spi_sclk`` edge 15 ns after the fall. No constraint holds this margin beyond the one-period bound of the crossing.
- Synthesis and the stages to detailed placement now list the constraints that the functional constraints source, the router's hooks and the kit's RC settings, and the chip's timing stage its operating constraints. ``scripts/stage_inputs.py`` finds each stage's list from its scripts, and ``make stage_inputs_check`` holds all 61 stages of the partition, the chip and the ECO to it (its faulty case is the stage lines of release 2.0). With an input delay changed in ``sdc/fsi_core_operating.sdc`` in a built folder, synthesis now runs again.

Sign-off's mutant draw on the new RTL scores 86.7% (26 of 30, the bar is 85%) and 85% in control logic (17 of 20). Coverage is 98.60% of lines and 98.21% of branches. Three survivors are new, and each now has a run that kills it in ``make survivor_mutants``: ``reset_mux.v:8`` at ``u_spi_cs_reset_mux`` and ``sync_clear.v:20`` (``spi_reset_frame``), and ``sweep_ctrl.v:162`` (``restart_trailers``).

Layout
------

The ``dlygate4sd3_1`` ahead of ``u_east_clk_buf`` is taken out. It served a shift-mode hold requirement of 1.05 ns on ``east_clk``, and the shift constraints now set every output's minimum delay to 0 ns. Without it shift hold on ``east_clk`` is met by 0.87 ns at the fast corner on the flow's extraction of a trial layout, the forwarded clock leaves about 0.45 ns earlier, and an east output (``east_data[2]``) stays the chip's worst setup path through the views.

A first build on 10 threads failed two sign-off checks that the router's own checks passed. Sign-off's antenna check read 203.6 on an SRAM BIST address net that the router's check put at 187.8, and the sign-off extraction left the driver of ``_05159_`` apart from its five loads where a Metal3 link joined its via stack to a Metal2 trunk, though the routing check and LVS found the net whole. The ECO stage now repairs the routed nets with the 10% antenna margin of global routing, and routes ``_05159_`` again on Metal2 alone, since routed anew on every layer it took the same link.

========================================= ================= =================
setup / hold (ns)                         release 2.0       revision 3.0
========================================= ================= =================
flow, after the ECO stage, func slow      +0.439 / +0.396   +0.445 / +0.370
partition, sign-off                       +0.787 / +0.136   +0.476 / +0.120
chip through the views, sign-off          +1.504 / +0.403   +1.575 / +0.480
chip flat                                 +0.439 / +0.133   +0.477 / +0.127
partition under the chip's fill           +0.303 / +0.131   +0.276 / +0.125
worst functional SRAM read                1.883             1.675 (``u_wb0``)
========================================= ================= =================

========================================= ================= =================
figure                                    release 2.0       revision 3.0
========================================= ================= =================
cells after synthesis (logic cells)       31,944 (30,770)   31,000 (30,072)
placed utilization                        51.96%            51.94%
scan flops, chains                        5,895, 736-737    5,922, 740-741
partition power at the workload           27.355 mW         27.708 mW
chip power at the workload                44.159 mW         44.180 mW
partition static drop, workload           0.069%            0.149%
chip static drop, workload                                  0.120%
========================================= ================= =================

The size check holds synthesis to 48,000 cells, 1.5 times the locked 32,000, and passes with 30,072 logic cells; ``signoff lock`` passes with the project's limits equal to the locked ones. Sign-off reads the partition's setup at +0.476 ns on its own extraction, against +0.787 ns in release 2.0, and the fill-aware check, whose worst path runs in the FFT engine, keeps +0.276 ns.

CI
--

``.ci/run`` passed on 1519f0c from a fresh clone with an empty ``HOME`` in 1,617 s on its default 4 threads, beside this build.

Not run
-------

- The figures of *radome-fsi chip integration* that name an earlier commit, such as the east clock's latency in the views and the pin budgets, were not measured again.
- No ECO or metal change was made on release 2.0; the design was laid out again. The ECO stage's own checks need a built change.
- The full rule deck of the kit was not run on the final GDS; sign-off's DRC ran the kit's deck with its extra rules in the whole runs and the density rules at the chip.
