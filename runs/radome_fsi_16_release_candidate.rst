radome_fsi 16: release candidate at cab32e3
===========================================

``make release SIGNOFF_THREADS=8`` ran in a fresh clone of commit cab32e3, with an empty build folder on a new machine, and ended with exit status 0 after 3,673 s. It built both levels from the RTL, ran each level's whole sign-off with ``--record``, the project's own checks and their faulty cases, then each level's sign-off under the release bars in a run of its own, beside ``make results``, ``make power_modes`` and ``make handoff`` with their faulty cases. ``.ci/run`` passed on a second fresh clone of the same commit with an empty ``HOME`` in 703 s.

::

    SIGNOFF PASS fsi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS radome_fsi: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fsi_core: 30 passed; not applicable: frozen, rebuilt, levels, faults       (--release)
    SIGNOFF PASS radome_fsi: 31 passed; not applicable: frozen, rebuilt, faults             (--release)
    results: bist_faults, scan_results, test_clocks, grid_check, latency pass
    power_modes: PASS, 6 of 6 sessions reported
    handoff_bad: every faulty hand-off failed as it should

Every figure of both levels equals that of runs fsi_core_11, radome_fsi_09, radome_fsi_12 and radome_fsi_13 to the last digit given (worst setup +0.337 ns and hold +0.124 ns at the partition, +2.157 ns and +0.178 ns at the chip through the views, +0.477 ns and +0.132 ns flat), so the build from the committed files repeats on a new machine. The partition's draw left four survivors (26/30, 17/20) and the chip's one (29/30, 17/20). ``adc_capture.v:28`` was set aside by sign-off's rule in this draw, and ``sram_tp_512x32.v:130`` (port A of ``u_wb0`` reads during every BIST write) is new. The SRAM models' enable check of run radome_fsi_15 catches it in run ``bist`` (``tests/cases/mutants/sram_tp_512x32_130.sed``)::

    ERROR: tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv:194: radome_fsi_tb.dut.u_core.u_wb0.u_macro:
           A_BIST_WEN and A_BIST_REN high together

The candidate was not released. While it ran, the bench run ``restart_end`` of run radome_fsi_14 showed that this RTL stays in processing until the next reset after a ``sweep_start`` popped two cycles before a sweep's last record write (design review R18). The RTL was fixed and release 1.0 was built again from the fixed commit (run radome_fsi_17).
