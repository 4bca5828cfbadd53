radome_fsi 20: release 1.1
==========================

Release 1.1 is commit 0d531ec. Since release 1.0 (run radome_fsi_19) one RTL change went in, with a failing bench run as its reason, and two constraint changes.

* Design review R19: a synchronized ``sweep_start`` edge in the cycle where the idle rule pops the frame word let the sweep begin on an off-slot word; the sample delay then dropped the frame word, no point began and the chip stayed in acquisition until the watchdog. Bench run ``start_edge_pop`` (commit ec8b096) fails on the old RTL (30 latency errors, and the watchdog at 1 ms with ``+unchecked=1``). The fix (aa25f52) holds the slot rule from the start edge: ``slot_mode = armed || running || start_edge`` in ``rtl/sweep_ctrl.v``. Every sign-off bench run, ``restart_end``, ``restart_end_early`` and ``start_edge_pop`` pass on the fixed RTL, and ``start_edge_pop_bad`` (the fix reverted) ends at the watchdog. ``make ci`` runs all four (b1e9ab6).
* The first build of the fixed RTL (a clean clone of aa25f52) gave SIGNOFF PASS at the partition (setup +0.028 ns, hold +0.068 ns, 31,997 cells after synthesis) and SIGNOFF FAIL at the chip: shift hold at the slow corner -0.038 ns from ``adc_data[3]`` into the partition. The chip's clock pad path is 0.435 ns against 0.331 ns for the data pad, and the partition's budget gave the tester inputs only 1.0 ns of input delay at the minimum. Commit 99d2b77 sets the tester inputs' minimum input delay to 0.8 ns in ``sdc/fsi_core_shift.sdc`` (0.2 ns kept for the clock pad against the data pad) and replaces the partition's bound from the ADC pins to ``spi_sclk`` by the chip's own bound (``set_max_delay 15.78 -ignore_clock_latency`` from ``adc_data[*]`` to ``clk_core`` and ``spi_sclk``, with the hold check to ``spi_sclk`` false, as at the chip). A build of 99d2b77 passed at both levels, but the faulty case of ``fill_timing`` then no longer failed (slack +0.391 ns): commit 0d531ec raises its setup uncertainty by 2.0 ns, and it fails at -1.009 ns.

``make release SIGNOFF_THREADS=8`` ran in a fresh clone of 0d531ec on a new machine, with an empty build folder, and ended with exit status 0. The partition is run fsi_core_14, the chip run radome_fsi_20.

::

    SIGNOFF PASS fsi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS radome_fsi: 30 passed; not applicable: frozen, rebuilt, faults, record
    fill_timing: PASS    start_edge_pop_bad: fails at the watchdog, as planned
    release runs:
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS fsi_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS radome_fsi: 31 passed; not applicable: frozen, rebuilt, faults
    power_modes: PASS, 6 of 6 sessions reported

Timing
------

Worst slack in ns, from the release runs and ``make flat_timing`` (``scripts/release_tables.py``):

===== ====== ============== ============= ================ =============== =============== ==============
mode  corner fsi_core setup fsi_core hold chip views setup chip views hold chip flat setup chip flat hold
===== ====== ============== ============= ================ =============== =============== ==============
func  slow   +1.518         +0.400        +1.865           +1.257          +1.175          +0.356
func  typ    +2.957         +0.232        +2.630           +0.894          +2.616          +0.225
func  fast   +3.111         +0.132        +3.052           +0.555          +3.044          +0.123
shift slow   +4.361         +0.390        +5.678           +0.532          +5.558          +0.356
shift typ    +5.245         +0.232        +6.756           +0.649          +6.746          +0.225
shift fast   +5.738         +0.132        +6.809           +0.723          +6.805          +0.123
bist  slow   +1.518         +0.400        +1.865           +1.257          +1.175          +0.356
bist  typ    +2.957         +0.232        +2.630           +0.894          +2.616          +0.225
bist  fast   +3.111         +0.132        +3.052           +0.555          +3.044          +0.123
===== ====== ============== ============= ================ =============== =============== ==============

The partition's setup margin grew from +0.140 ns to +1.518 ns: its worst path, the ADC inputs into the first CORDIC stage's scan inputs, is now timed against the chip's bound rather than the partition's earlier, tighter budget. With the chip's metal fill over the partition, ``clk_core`` setup at the slow corner goes from +1.175 ns to +0.991 ns and hold at the fast corner from +0.123 ns to +0.134 ns (``fill_timing``). The lowest hold figures, near 0.12 ns at the fast corner, are FIFO entry paths, where the flow's hold margin held; more margin there would come from a larger hold margin in the flow's repair. The worst paths per mode and corner were not tabulated for this build; run radome_fsi_19 holds that table for release 1.0.

Power and static drop
---------------------

From ``make power_modes``, each mode with its own activity; the limit is 1.5% per rail at each level:

========== ===== ======== ======= ========== ========== ======
level      mode  power mW pads mW VDD drop % VSS drop % result
========== ===== ======== ======= ========== ========== ======
fsi_core   func  27.85    -       0.1381     0.1258     pass
fsi_core   shift 25.25    -       0.0338     0.0307     pass
fsi_core   bist  52.96    -       0.1384     0.1278     pass
radome_fsi func  44.51    16.66   0.0681     0.1218     pass
radome_fsi shift 40.25    15.00   0.0617     0.1104     pass
radome_fsi bist  62.09    9.14    0.1295     0.2315     pass
========== ===== ======== ======= ========== ========== ======

Sign-off's own power check gives 27.7 mW at the partition and 44.2 mW at the chip for the workload (``runs/signoff.csv``).

Results and hand-off
--------------------

``make results``, ``make power_modes`` and ``make handoff`` passed, and each faulty case (``results_bad``, ``power_modes_bad``, ``handoff_bad``) failed for its planted reason. The methods are those of run radome_fsi_19.

Mutants
-------

The partition's draw leaves the survivors of release 1.0: ``record_writer.v:63``, ``fft_engine.v:288``, ``spi_slave.v:143`` and ``gas_lines.v:140``, each proved (runs radome_fsi_11, 14 and 18). At the chip, ``gas_lines.v:77`` stays a miss. Two further tries on the fixed RTL did not decide it:

* the equivalence checker on the whole partition, 3,600 s of wall time on three threads: undecided (budget exhausted at 2,214 s, no relation between the registers found);
* a lemma of the front (points and point starts leave the interpolator only in slot cycles; no sweep begins at the record writer while the sweep controller processes), by property-directed reachability on the mutant's unit with the datapath cut: undecided at 900 s, at frame 102 with about 2,175 state bits. The lemma's bounded check did not run. These miter files are not in the repository.

Open items
----------

* ``gas_lines.v:77`` has neither a test nor a proof.
* ``signoff/pending`` holds the row ``cells_limit`` of release 1.0.
* The pin-budget table in *radome-fsi chip integration* is still that of run radome_fsi_08 and does not show the shift-mode tester input budget of 99d2b77.
* ``.ci/run`` on commit d6e6e35 with an empty ``HOME`` failed at the floorplan check, after the lock, design, bench and placement steps had passed: utilization 52.003% at detailed placement (cells 643,221 um2, macros 779,620 um2 in 2,736,075 um2) against the check's ceiling of 52%. ``make release`` does not run that check. The 113 cells more after synthesis than in release 1.0 (31,997 against 31,884) are the likely cause. Nothing was changed in the check, the outline or the design to pass it.
* Not run: the kit's extra DRC rules in the release runs (left out above 10,000 cells; the whole runs ran them) and the kit's own run of the full rule deck on the final GDS.

Correction: this record first listed density as not run. The chip's locked limits set ``density = true`` under ``[decks]``, unchanged since commit c8167a8, so the chip's DRC ran the kit's density deck on the filled GDS in this release too. Only the partition's reports note ``"density was not checked"``, since its own limits name no density. The reports of this build were not read again for this correction. Those of release 1.2, with the same limits, read ``"ran 863 KLayout rules, density"`` with 0 markers at the chip (run radome_fsi_21, *Density*).
