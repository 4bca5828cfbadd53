radome_fsi 24: release 1.3 from a clean checkout, and the survivors of the second mutant draw
=============================================================================================

``make release`` was started on a clean clone of commit 66109f3 (release 1.3, code of 84251fa) with an empty build folder and 8 threads. It built release 1.2 at both levels and signed it off, ran the project's checks and the mutant proofs, and then stopped in the ECO's first stage after 1 h 54 min::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/fsi_core_eco/reports/eco_patch.rpt'
    patch: failed after 11 s
    make: *** [signoff.mk:53: signoff-eco-core] Error 2

The ECO's netlist stage writes its report into ``build/fsi_core_eco/reports``, which no earlier stage makes. Every earlier ECO run had reused a build folder in which that folder already stood, so only a clean build could show it. Commit 42da2ad makes the folder in the stage. With that commit, the ECO's stages from synthesis to GDS and views, ``eco_frozen_check`` and ``make chip_eco`` then ran in the same build folder and gave the patch of run fsi_core_16 again::

    eco: 198 cells added, 79 removed, 377 nets to route again

Release 1.2 from the clean build
--------------------------------

Both whole runs passed, and ``--record`` left ``runs/signoff.csv`` unchanged::

    SIGNOFF PASS fsi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS radome_fsi: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================== ============= ============
figure                          fsi_core      radome_fsi
=============================== ============= ============
cells after synthesis           31,535
worst setup, ns                 +0.757        +2.046
worst hold, ns                  +0.136        +0.484
power at the workload, mW       27.396        44.163
=============================== ============= ============

The project's checks on the routed design (``scan_sim``, ``xcheck``, ``sram_paths``, ``chains``, ``view_delays``, flat timing at +0.709 / +0.120 ns, ``view_flat``, fill-aware timing, ``restart_end``, ``start_edge_pop``) passed, and each faulty case failed as planned. ``make signoff-proofs`` proved every survivor on release 1.2's RTL and on the ECO's copy, and each faulty case ended unproved or with a difference at an output.

The bench of release 1.3 and the second mutant draw
---------------------------------------------------

Sign-off's mutation check with seed 2 had left five survivors outside ``reg_file.v`` on the ECO's sources (run radome_fsi_23). The bench patch of release 1.3 now has a check for four of them. ``rtl/`` and ``tb/`` are unchanged. Each mutant is a sed edit in ``tests/cases/mutants``, and ``make eco_mutants`` runs the bench's run on the mutated copy, which must fail with the first error named below, and on the unmutated copy, which must pass:

======================= ========================================= ===============================================================
survivor                check                                     first error on the mutant
======================= ========================================= ===============================================================
``mbist_ctrl.v:213``    ``bist_fault`` with a second stuck cell,  ``BIST_FAIL is 0x00000040, expected 0x00000050``
                        bit 7 of ``u_wb0`` read on port A
``reset_mux.v:8``       ``resets``: a burst write shifted in on   ``irq low after a BIST start with ACQ_EN set, written on
                        ``clk_core`` in test mode                 clk_core in test mode``
``adc_capture.v:71``    ``resets``: a reset in test mode inside   ``irq high for 39 of 40 cycles after a reset in test mode that
                        one low phase, after a FIFO overflow      met a FIFO overflow, east_clk 0``
``gas_lines.v:55``      ``events``: the case ``window_end``,      ``sweep 1 trailer word 3 is 0x07fd, expected 0x077d``
                        whose ``GAS_WIN1`` ends at point 702
======================= ========================================= ===============================================================

The SRAM models of the patched bench take faults in several macros, so the ECO's sign-off configurations now read the models from ``build/eco_src/tb/models``. The bench configuration of the ECO's ``u_spec0`` fault run adds the ``u_wb0`` fault, since sign-off allows twelve runs.

``sync_2ff.v:13`` (``u_spi.u_write_sync.u_stage1`` never reset) has no check. In functional mode the core reset is released through its synchronizer, so the flop samples the cleared toggle at least twice before the core leaves reset. In test mode a reset with no clock edge inside it can leave the flop set, but the extra write strobe carries the holding registers' address and data, which the same reset cleared, and so writes 0 to the read-only ``ID``. An induction proof over the SPI slave and the register file with the reset between clock edges would settle it, and was not written.

The partition's ECO configuration was run again with the patched bench on commit 1531bc7, on the ECO layout of run fsi_core_16::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PARTIAL fsi_core_eco (not signed off): 7 passed

The mutation check drew the same five survivors as before (``record_writer.v:63``, ``adc_capture.v:28``, ``fft_engine.v:288``, ``spi_slave.v:143``, ``gas_lines.v:140``), each answered by a test or a proof in runs radome_fsi_14 and radome_fsi_18. Power with the patched bench's activity is 27.437 mW. The bench's twelve runs took 38 s together in Verilator on a loaded machine, against the 40 s that sign-off asks for, so there is little room for further runs. ``.ci/run`` passed on 1531bc7 from a fresh clone with an empty ``HOME`` in 1,617 s, with ``make eco_mutants``.

Results, power by mode and hand-off
-----------------------------------

``make release-results`` then ran in the same build folder on commit 42da2ad, for release 1.2 and for the ECO revision with the patched bench, in 5,344 s on 4 threads. ``results`` and ``results_eco`` (BIST faults, scan, test-mode clocks, grid update, latency), ``power_modes`` and ``power_modes_eco`` (6 of 6 sessions each) and ``handoff`` and ``handoff_eco`` passed, and each faulty case failed as planned. The ECO revision's power by mode::

    level       mode    power mW  pads mW  VDD drop %  VSS drop % activity %  result
    fsi_core    func       27.52               0.0614      0.0544       99.5  pass
    fsi_core    bist       52.73               0.0614      0.0544       99.5  pass
    fsi_core    shift      24.88               0.0157      0.0135       99.5  pass
    radome_fsi  func       44.19    16.66      0.0673      0.1203      100.0  pass
    radome_fsi  bist       61.87     9.14      0.1289      0.2305      100.0  pass
    radome_fsi  shift      39.59    14.72      0.0608      0.1088      100.0  pass

Not run
-------

- The release runs of the four configurations were not run again. The chip's ECO configuration was not run with the patched bench.
- Release 1.2's bench keeps both gaps, the register aliases and a stuck bit on ``u_wb0``'s port A compare, since ``tb/`` is release 1.2's.
