radome_fsi 25: make signoff of release 1.3 from a clean checkout
================================================================

``make signoff SIGNOFF_THREADS=8`` ran on a clean clone of commit 42da2ad, with an empty build folder, and ended with exit status 0 after 3 h 22 min. That commit holds release 1.3 with the patched bench of run radome_fsi_24 and the fix of the ECO's netlist stage. In one invocation it built release 1.2 at both levels from the RTL and signed it off, ran the project's checks and the mutant proofs on both RTLs, made the ECO on the routed partition and the chip around it, signed both ECO configurations off and ran the project's checks on the ECO's routed design. Each faulty case failed as planned. The run is fsi_core_17 for the partition and radome_fsi_25 for the chip.

::

    SIGNOFF PASS fsi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS radome_fsi: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fsi_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS radome_fsi_eco: 31 passed; not applicable: rebuilt, faults, record

Figures
-------

=============================== ============= ============ ============== ==============
figure                          fsi_core      radome_fsi   fsi_core_eco   radome_fsi_eco
=============================== ============= ============ ============== ==============
cells after synthesis           31,535                     31,609
worst setup, ns                 +0.757        +2.046       +0.757         +2.046
worst hold, ns                  +0.136        +0.484       +0.137         +0.484
power at the workload, mW       27.396        44.163       27.437         44.163
=============================== ============= ============ ============== ==============

Release 1.2's figures and the ECO's layout figures are those of runs fsi_core_15, radome_fsi_21 and fsi_core_16, and ``--record`` changed only the ECO's power in ``runs/signoff.csv``, which now comes from the patched bench's activity (27.421 to 27.437 mW at the partition, the chip's 44.163 mW unchanged). The ECO stage gave the same patch as in run fsi_core_16 (198 cells added, 79 removed, 377 nets routed again), and the goals passed with ``cells_added`` 198 of at most 240, ``cells_moved`` 0 and ``nets_rerouted`` 543 of at most 800. Frozen passed at both levels, with the 79 removed cells and the two new registers as the partition's only exceptions.

The project's checks on the ECO's routed design passed: ``scan_sim`` through eight chains, ``xcheck``, ``sram_paths``, ``chains``, ``view_delays``, flat timing at +0.718 / +0.121 ns, ``view_flat`` and the partition under the chip's fill at +0.543 / +0.127 ns. Both passes of the mutant proofs passed.

Not run
-------

- ``make release`` was not run in one invocation. Its release runs were not run again for release 1.3; those of run radome_fsi_23 ran on the bench before the patch of run radome_fsi_24. ``make release-results`` for both revisions ran in the build folder of run radome_fsi_24, on commit 42da2ad, and passed.
- ``make eco_mutants`` is not part of ``make signoff``. CI runs it.
