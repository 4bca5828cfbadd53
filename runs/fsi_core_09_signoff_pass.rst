fsi_core 09: whole sign-off of the partition at the 52% outline
===============================================================

The partition of run 07 (outline 1450.56 x 1886.22 um) was rebuilt in its own build folder from commit a752fc4 with ``make gds views picture`` (8 threads, 5 minutes 43 s) and signed off whole with ``--record`` (8 jobs, 54 minutes 34 s, of which DRC with the kit's extra rules took 54 minutes and the mutation check 25). The run ended::

    PASS  slack        60 of 60 items passed
    PASS  crossings    19 of 19 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS fsi_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Compared with the first whole run (run 08), the crossings now have their entries, the shift constraints were read whole, and the stale rows of the pending list are gone. The figures went to ``runs/signoff.csv``.

================================== ================ ============
figure                             run 09           limit
================================== ================ ============
worst setup slack, every mode      +0.337 ns        0
worst hold slack, every mode       +0.124 ns        0
core area                          2.736 mm2
standard-cell area                 669,130 um2
signal wire                        2.03 m
power at the workload              27.3 mW
DRC markers, LVS                   0, clean         0, clean
mutants, all / control             26/30, 17/20     26, 14
line / branch coverage             98.7% / 97.9%    90%
================================== ================ ============

Not judged here: the partition's metal density (the chip fills over it), the chip-level timing of the east port (flat timing, chip run 04), and the SRAMs' insides, which LVS takes as black boxes.
