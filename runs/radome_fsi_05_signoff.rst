radome_fsi 05: the chip's sign-off with the signed-off partition
================================================================

The chip of run 04 (commit c4539eb, the partition of run 09 as a hardened block) went through sign-off in two runs of its own, started once the partition's whole run had given SIGNOFF PASS: every check but the decks, coverage and mutants (8 jobs, about 5 minutes), and DRC with LVS (4 jobs). This is not a whole run, so the chip is not signed off.

::

    PASS  bench        15 of 15 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       45 of 45 items passed
    PASS  routing      6 of 6 items passed
    PASS  grid         11 of 11 items passed
    PASS  lvs          25 of 26 items passed    (stale row only; the partition a black box that passed its own)
    OPEN  slack        48 of 54 items passed
            fail output_setup/func/slow_1p08V_125C: -8.6495 ns (at least 0), u_core/east_data[10] to east_data[10]
    OPEN  constrained  23 of 26 items passed
    OPEN  exceptions   2 of 3 items passed

Gate-level simulation, the level check against the partition's run, the goals, equivalence, the RTL comparison and structure passed except for rows of the pending list that no longer covered anything, which are now closed. The crossings and size checks failed on the chip's configuration at first: its crossing entries named flops that sit inside the partition, and it gave no planned size. The entries now end on the partition's pins, and the chip carries the specification's 32,000 cells (commit 37cb90f); both checks pass.

The east port's failure is the partition's timing view, which has no arc to ``east_clk`` because the forwarded clock is generated inside the partition; the flat timing of run 04 stands in and passes. In shift mode the view shows ``adc_clk`` and ``spi_sclk`` as clock pins without input delay, and four clock-level bounds of the chip's constraints match only paths inside the partition.

============================== ==================
figure                         chip
============================== ==================
die                            2290.56 x 2728.18 um
power at the workload          44.2 mW, 27.5 of it the partition
static drop, VDD / VSS         0.088% / 0.113%
bench figures                  as the partition's
============================== ==================

DRC on the final GDS (31 minutes, the kit's extra rules included) found 61 markers in 10 rules, besides 772 recommended-rule markers where a bond pad meets its I/O cell, which sign-off does not count::

    fail rule/M1Fil.h: 4    fail rule/M2Fil.h: 25   fail rule/M3Fil.h: 8
    fail rule/M4Fil.h: 7    fail rule/M5Fil.h: 12   fail rule/M1.j: 1    fail rule/M2.j: 1
    fail rule/Slt.c.TM1: 2  fail rule/Slt.c.TM2: 4  fail rule/NW.b1: 3

The density rules fail over the partition, which carries no metal fill of its own. The slot rules fail on the wide TopMetal1 and TopMetal2 of the core ring and straps, which the grid draws without slots. The NW.b1 markers were not examined. These stand open, as do coverage and mutants at the chip and the record of its figures.
