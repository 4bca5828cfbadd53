radome_fsi 23: release 1.3, the SPAN_BAD event as a functional ECO
====================================================================

Release 1.3 adds ``EVENTS.SPAN_BAD`` (bit 7), set with ``SWEEP_DONE`` when a processed sweep's trailer carries ``SPAN_BAD``, enabled by ``IRQ_EN`` bit 7. ``IRQ_EN`` resets to 0xFF and ``ID`` reads 0x46534932. The change is made as a functional ECO on the routed release 1.2 partition (commit e766564). ``rtl/``, the stage scripts and the constraints are those of release 1.2, and the RTL, model and bench changes are the patches ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``. The code of the release is commit 84251fa. The partition's ECO is run fsi_core_16, the chip around it run radome_fsi_23.

The patch
---------

The RTL patch touches ``reg_file.v`` alone: ``evt_span_bad = evt_sweep_done & span_bad``, an eighth bit of ``events`` and ``irq_en``, and the new ``ID``. Synthesis of the patched copy gave 31,617 cells against 31,543 (release 1.2's count by the same report), but drew most gates anew: 3,879 register and macro inputs have a cone of other gates than in the routed netlist. ``scripts/eco_patch.py`` simulated each such cone in both netlists on 4,096 random patterns with ``scan_en`` and ``test_mode`` at 0, and only four differ in function::

    sinks whose cones synthesis drew anew 3879, of which changed in function 4
      u_regs.irq$_DFF_PN0_ D
      u_spi.fetch_data[0]$_DFFE_PN0P_ D
      u_spi.fetch_data[1]$_DFFE_PN0P_ D
      u_spi.fetch_data[7]$_DFFE_PN0P_ D
    added registers 2
      u_regs.events[7]$_DFF_PN0_
      u_regs.irq_en[7]$_DFFE_PN1P_
    cells copied 174

``fetch_data[0]`` and ``[1]`` carry the new ``ID`` bits and ``fetch_data[7]`` the eighth bit of ``EVENTS`` and ``IRQ_EN``. The 174 gates are those of the four new cones that the routed netlist has no equal of by structure. A first version of the script treated delay cells as registers and found 189 changed sinks, and named the new registers' output nets by synthesis names that the routed database already used (sign-off's structure check found two drivers on ``_00010_``). Both were mended before the runs below.

The ECO stage placed the new cells with every other cell locked, removed 79 gates of the old cones that then drove nothing, and hung each new register on the nearest leaf of the core clock tree and of the reset tree with fewer than eight loads. ``u_regs.events[7]`` found its nearest leaf with room 201 um away and ``u_regs.irq_en[7]`` 64 um away. Repair with every old cell held added 22 buffers on 19 nets (fanout and slew) and no hold buffer. 377 nets were routed again, incrementally, in about 20 s.

============================ ============== ============ ==========
figure                       goal           measured     run
============================ ============== ============ ==========
``cells_added``              at most 240    198          fsi_core_16
``cells_moved``              0              0            fsi_core_16
``nets_rerouted``            at most 800    543          fsi_core_16
``cells_removed``            recorded       79           fsi_core_16
``cells_resized``            not set        0            fsi_core_16
============================ ============== ============ ==========

The goals come from the patch's estimate of 176 cells (174 gates and two registers), with a third more for repair buffers and four nets a cell. They were written after the ECO stage had been tried once while its script was written, and were not changed after that.

Both new registers are scan flops. Each joins the chain of the register whose name is nearest, right after it, so that every flop stays on a chain and the chain keeps one clock edge. The chains are 736 to 738 flops, 5,895 in all (spread 0.3%), and ``scan_sim`` shifts and captures through every chain of the ECO's routed netlist.

Frozen
------

``signoff/fsi_core_eco.toml`` keeps ports, pins, pin order, outline, placement and clock tree against ``build/fsi_core/final.def``. Its exceptions (``signoff/fsi_core_eco.frozen.toml``, written by ``scripts/eco_frozen.py`` from the ECO's report and compared with it by ``make eco_frozen_check``) are the 79 removed cells under placement and the two new registers under the clock tree::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 79 changes
            note: clock_tree: frozen.except allows 2 changes

The chip keeps its release 1.2 database. ``signoff/radome_fsi_eco.toml`` keeps ports, netlist, clock tree, placement, base layers, pins, pin order, outline and the wires of every layer against ``build/radome_fsi/final.def``, and finds no change (21 of 21 items). The partition's abstract is the same file as in release 1.2. Sign-off refuses a frozen start that is byte for byte the final layout, so the chip's ECO DEF is release 1.2's with one comment line that names the revision. The GDS is merged again with the ECO partition, sealed and filled again from the merged layout, so the fill keeps clear of the new wires.

Timing before and after
-----------------------

Worst slack in ns, sign-off's timing at each level (runs fsi_core_15 and radome_fsi_21 before, fsi_core_16 and radome_fsi_23 after), the project's flat timing of the chip through the partition's netlist (``make flat_timing``) and the partition under the chip's fill (``make fill_timing``). BIST reads as ``func`` at every level.

=========== ====== ============ ============ ============ ============ ============ ============
mode        corner partition    partition    chip, views  chip, views  flat         flat
                   setup        hold         setup        hold         setup        hold
=========== ====== ============ ============ ============ ============ ============ ============
func, bist  slow   0.757, 0.757 0.410, 0.400 2.046, 2.046 1.264, 1.264 0.709, 0.718 0.397, 0.385
func, bist  fast   2.643, 2.643 0.136, 0.137 3.135, 3.135 0.558, 0.558 2.933, 2.933 0.120, 0.121
shift       slow   4.080, 4.080 0.377, 0.377 5.259, 5.259 0.484, 0.484 5.142, 5.142 0.397, 0.384
shift       fast   5.656, 5.656 0.136, 0.137 6.797, 6.797 0.773, 0.773 6.793, 6.793 0.120, 0.121
=========== ====== ============ ============ ============ ============ ============ ============

Each cell gives release 1.2, then release 1.3. The worst paths are the same as in release 1.2 (the reset recovery into ``u_east.east_q90_reg`` for setup, the address register of ``u_spec1`` for hold at the fast corner). Under the chip's fill the partition's worst slack is +0.543 ns setup and +0.127 ns hold (release 1.2: +0.538 and +0.134). The worst SRAM read path has 1.976 ns of setup slack at the slow corner (1.972 ns in release 1.2) against the 0.43 ns required.

Sign-off
--------

::

    SIGNOFF PASS fsi_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS radome_fsi_eco: 31 passed; not applicable: rebuilt, faults, record
    release runs:
    SIGNOFF PASS fsi_core_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS radome_fsi_eco: 32 passed; not applicable: rebuilt, faults

The first whole run of the partition ran on the bench patch before its last change (the register alias writes below). Bench, coverage, mutants, gate-level simulation, power and drop were then run again on 84251fa and passed, and the whole run was repeated on 22aa629, whose code is that of 84251fa. The chip's whole run and both release runs ran on 84251fa. The chip's DRC ran the kit's 863 rules with density on the filled GDS and found no marker, in the whole and the release run. ``.ci/run`` passed on 22aa629 from a fresh clone with an empty ``HOME`` in 1,627 s, with the lock, design and bench checks of the ECO configuration.

Power at the workload is 27.42 mW at the partition (27.40 before) and 44.16 mW at the chip. The worst static drop is 0.061% (partition, VDD) and 0.120% (chip, VSS) at the workload. ``make power_modes_eco`` gives 0.2305% for the chip's VSS in BIST as the worst of every mode.

Other checks on the ECO
-----------------------

================================= =========================================================================
check                             result
================================= =========================================================================
``make eco_equiv``                the routed ECO netlist is equivalent to the patched RTL (scan and test
                                  mode at 0); ``eco_equiv_bad`` against release 1.2's RTL is not
``eco_frozen_check``, ``_bad``    pass; a list without one removed cell fails
``checks``, ``checks_bad``        ``xcheck`` reads ``ID`` as 0x46534932 with no unknown control output,
                                  ``scan_sim``, ``sram_paths``, ``chains``, ``view_delays`` pass; every
                                  faulty case fails as planned
``flat_timing``, ``view_flat``    pass, with their faulty cases
``fill_timing``, ``_bad``         pass; the faulty case fails
``results_eco``, ``_bad``         BIST faults, scan, test-mode clocks, grid update and latency pass
``power_modes_eco``, ``_bad``     6 of 6 sessions pass
``handoff_eco``, ``_bad``         both folders written and opened again
``eco_bench_bad``                 the ``events`` run fails with 11 errors on a copy whose event is never set
``signoff-proofs``                every survivor proof passes on release 1.2's RTL and on the ECO's copy,
                                  every faulty case ends as planned (1,165 s)
================================= =========================================================================

The bench's ``events`` run checks the event from the case ``span_bad``, which the patched model writes in ``build/eco_src`` (``GAS_WIN0`` and ``GAS_WIN1`` swapped, so that the second line is found before the first): ``SPAN_BAD`` with ``SWEEP_DONE`` on the bad sweep, never on a short one, ``irq`` with bit 7 enabled and disabled, a clear, a clear timed to take effect in the cycle of the event (``EVENTS`` then reads 0x81), ``CTRL.ADC_RESET`` and ``rst_n``. Sign-off's mutation check drew one mutant in ``reg_file.v`` (line 227, caught). A second draw (seed 2) left ``reg_file.v:122`` alive, a write enable inverted for ``PEAK_WIN``, since no run wrote an alias of a register address. The 1.3 bench now writes the aliases at 0x20 and 0x1000 of every writable register, and that draw passes.

Not run again
-------------

- Of release 1.2's configurations, only the partition's whole run was repeated (on 6667f5e, ``SIGNOFF PASS fsi_core: 30 passed``, its figures within 2% of ``runs/signoff.csv``). The chip's whole run and both release runs were not run again. Its sources, stage scripts, constraints and sign-off configurations are unchanged, and its build was the one of run radome_fsi_21.
- ``make signoff`` and ``make release`` were not run from a clean checkout end to end. The targets above were run one by one in the build folder of release 1.2.
- The 1.2 bench has the same register alias gap that ``reg_file.v:122`` showed; it is left as it was.
