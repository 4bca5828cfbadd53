radome_fsi 26: release 2.0
===========================

Release 2.0 is a new base revision. It carries the function of release 1.3 in ``rtl/``, ``model/``, ``tb/`` and ``tests/cases``, 20 groups of spare cells placed in its layout, and a metal revision field in ``ID``, so that its next small change can be made in the metal layers alone. The review of release 1.3 found that its hand-off could take a change only on every layer: the 1.3 ECO copied 174 gates and routed 543 nets again, and the partition had neither spares nor a field that a metal change could set. That review is the reason for the one RTL change beyond the 1.3 function, the revision field (``rtl/metal_revision.v`` and the ``ID`` read in ``rtl/reg_file.v``). The run is fsi_core_18 for the partition and radome_fsi_26 for the chip.

``make release SIGNOFF_THREADS=10 THREADS=10`` ran on a clean clone of commit 38a3680 with an empty build folder. It built both levels from the RTL, signed them off, ran the mutant proofs with their faulty cases (every proof passed, ``sync_2ff_13`` among them) and stopped after 5,660 s in the project's own ``sram_paths`` check::

    SIGNOFF PASS fsi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS radome_fsi: 30 passed; not applicable: frozen, rebuilt, faults, record
    Error: sram_paths.tcl, 52 build/fsi_core/final_slow.spef leaves drivers unannotated: Found 204 unannotated drivers.

The 204 drivers are the outputs of the 200 spare cells and of the four high revision ties, which drive no net, so the extraction has nothing to write for them. ``scripts/annotation.tcl`` now counts only drivers with a load, for ``sram_paths``, the flat and fill timing checks and the hand-off's open check, and it counts 500 on a SPEF with 500 nets removed. The rest of ``make release`` then ran by hand in the same build folder on commit da36aac: the rest of the project's checks and their faulty cases, the bench runs outside sign-off's twelve, ``make release-runs`` and ``make release-results``. The hand-off's open check stopped on the same count, since in OpenROAD the captured report came back empty and a free output's net reads NULL, and passed after commits 82d7048 and 9f959b6::

    SIGNOFF PASS fsi_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS radome_fsi: 31 passed; not applicable: frozen, rebuilt, faults
    power_modes: PASS, 6 of 6 sessions reported
    handoff_gds: build/handoff/fsi_core/fsi_core.gds, fsi_core, 1451.09 x 1887.48 um, 388 cells
    handoff_gds: build/handoff/radome_fsi/radome_fsi.gds, radome_fsi, 2290.56 x 2728.18 um, 458 cells
    handoff_bad: every faulty hand-off failed as it should

Every faulty case failed as planned. The design, flow and sign-off configurations are the same in all these commits. Release 2.0 was therefore built and signed off from a clean checkout, but not in one invocation of ``make release``.

The outline, pins, pin order, macro places and power grid of the partition, and the chip's pad ring, are those of release 1.2. The partition's abstract differs from release 1.2's only in its antenna figures, which follow the wires.

Function
--------

The 1.3 patches of ``eco/`` are folded into the sources, with the cases ``span_bad`` and ``window_end`` generated into ``tests/cases``. ``ID`` reads 0x46534920: product code 0x465349 in bits 31:8, base revision 2 in bits 7:4, and metal revision 0 in bits 3:0 (*radome-fsi specification*, *Revisions*). The model writes the value into every case, and the bench fails a case whose value differs from its own. Every bench run of release 1.3 passes with the new ``ID``, and the coverage is that of release 1.3 (99.24% of lines, 98.50% of branches). Sign-off's mutation check caught 93% of its draw (90% in control logic). Sign-off's ``rtl`` check proved the routed netlist equal to the RTL, with the spares in place.

The survivor ``sync_2ff.v:13`` (the first stage of ``u_spi.u_write_sync`` without reset) is now proved by induction over the SPI slave and the register file, with ``rst_n`` and ``test_mode`` free after a first step in reset, so that a reset can start and end between clock edges in either mode (``make formal_proofs``, ``sync_2ff_13``, 3 s). Its faulty case, every synchronizer of the unit without its first-stage reset, ends unproved and shows ``rd_data`` differing at step 6. The proof shows that the mutant's extra write strobe after a reset in test mode only writes 0 to the read-only ``ID``.

Spares and room for them
------------------------

The plan is in *fsi_core layout*, *Spare cells*. Release 2.0's RTL on release 1.2's flow (with the stitch fix below, commit 064df26) placed at 52.02%, over the floorplan check's 52%: the 1.3 function and the eight revision ties added about 1,400 um2. The spares add 3,411 um2. Room came from two changes at their cause. Repair had given the design's 3,065 constant pins 901 tie cells. The ``spares`` stage now shares them, 408 ties for 3,065 pins, and saves 3,578 um2. Area recovery after repair sizes down cells with more than 0.5 ns of setup slack and saves about 1,300 um2, with the 722 buffers of the reset trees held out.

================================================ ================= =================
figure (placed, ``8_place_detail``)              before (064df26)  release 2.0
================================================ ================= =================
utilization with the macros                      52.02% (fails)    51.96%
cell area                                        643,726 um2       642,056 um2
tie cells of the design                          901               408
spare cells, ties of the spares                  0                 200, 80
revision ties                                    8                 8
================================================ ================= =================

============================================ ==========
reach of the groups (``8_place_detail``)     distance
============================================ ==========
``u_regs`` registers, 115                    188 um
``u_stream.u_control`` registers, 55         202 um
``u_east`` registers, 50                     222 um
any cell                                     436 um
any cell of the final layout                 479 um
============================================ ==========

Groups: 3 at the register file, 2 at the sweep control, 5 at the east port, 10 over the rest. The ``chains`` check on ``final.def`` shows every spare still as planned after repair, the tree and the router (mix, ties, free outputs, fixed), the spare flops on no chain and the revision ties in their pairs. The cell count that the size target reads is that of synthesis, 31,944 cells (30,770 logic cells). The spares and their ties are 280 cells beside it, the shared ties 408.

Timing
------

A hop of the scan chain from the SPI domain's ``miso`` flop to an ADC-domain flop, new with the two 1.3 registers, was timed at the closest edges of 50 and 17.36 ns and missed by 1.56 ns after placement. The stitch stage now puts a core flop between the ends of any hop between unrelated clocks (one move).

The recovery first sized the reset tree down as well, and its recovery checks into the east port's half-cycle flops fell to +0.27 ns after the tree. With the reset trees held, they end at +0.73 ns. The recovery leaves many core paths near 0.3 ns after routing, so the ECO stage on extracted parasitics now repairs setup to 0.45 ns instead of 0.3, for the margin that the chip's fill takes.

======================================== ================= ================= =================
setup / hold (ns)                        release 1.3       before (064df26)  release 2.0
======================================== ================= ================= =================
flow, after the ECO stage, func slow     +0.709 / +0.397   +1.073 / +0.356   +0.439 / +0.396
partition, sign-off                      +0.757 / +0.137                     +0.787 / +0.136
chip through the views, sign-off         +2.046 / +0.484                     +1.504 / +0.403
chip flat                                +0.718 / +0.121                     +0.439 / +0.133
partition under the chip's fill          +0.543 / +0.127                     +0.303 / +0.131
======================================== ================= ================= =================

Power and drop
--------------

=========================================== ============= =============
figure                                      release 1.3   release 2.0
=========================================== ============= =============
partition power at the workload             27.437 mW     27.355 mW
chip power at the workload                  44.163 mW     44.159 mW
partition static drop, workload             0.061%        0.069%
worst static drop of any mode, chip         0.2305% VSS   0.2306% VSS, bist
=========================================== ============= =============

Bench time
----------

Sign-off does not read the bench's ``seconds``. It adds up each run's processor time as ``rtl_simulation_s`` and notes a total over 40 s, and none of its limits that stop a run follows the machine's load. The bench spent over half its time on about 60 waits on expressions of task variables, each of which the simulator evaluates at every step. The waits now loop on changes that every call shares, and the twelve runs took 21.2 to 25.1 s together in place of 36.8 to 40.6 s, with every run printing the same lines and the same coverage (*radome-fsi testbench*, *Run time*). That change came after the release commit. The whole runs used the earlier bench (``rtl_simulation_s`` 40.56 s at the partition), the release runs the new one. On commit 6fd0df2, with the release's build, the partition's bench, coverage, mutants, gate-level simulation and power and the chip's bench, gate-level simulation and power passed again (``rtl_simulation_s`` 21.7 s at the partition, power unchanged at 27.355 mW). With the new bench sign-off's draw leaves ``adc_capture.v:28`` (``capture_data`` never reset) alive, which the earlier bench had caught, and the draw scores 90% in place of 93%. Its proof by induction, ``adc_capture_28``, shows that it changes no output of its unit, so it is listed and not tested further.

CI
--

``.ci/run`` passed on commit 6fd0df2 from a fresh clone with an empty ``HOME`` in 2,053 s on 3 threads, beside the release run. It includes the floorplan check with the spare rules, whose faulty DEF failed each of them (59 failures).

Not run again
-------------

- Releases 1.2 and 1.3 were not built again. They are rebuilt from their commits (e766564, and 42da2ad for 1.3's code of 84251fa with the ECO stage's folder fix).
- The ECO stage's own checks (``eco_frozen_check``, ``eco_equiv``) and their faulty cases need a built change, and release 2.0 holds none.
- The full rule deck of the kit was not run on the final GDS; sign-off's DRC ran the kit's deck with its extra rules in the whole runs and the density rules at the chip.
