radome_fsi 07: the chip's first whole sign-off run
==================================================

The chip of commit e8b0b72 (the two-tier fill, the feed fingers and the views with the forwarded clock's arc) went through one whole sign-off run, 6 jobs, with ``--record``, in 1,899 s. It failed, but every layout check passed, DRC with the kit's extra rules included.

::

    PASS  slack        54 of 54 items passed
    PASS  lvs          25 of 25 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  crossings    8 of 9 items passed
            fail other/u_core.east_clk: u_core.east_clk, east_clk: matches no crossing that an earlier entry has not taken
    OPEN  constrained  24 of 26 items passed
            fail input_delay/shift: 2 inputs have no set_input_delay: adc_clk, spi_sclk
            fail clock/shift: 1 register clock pins have no clock: u_core/spi_sclk
    FAIL  record       0 of 1 items passed
    SIGNOFF FAIL radome_fsi (not signed off): 27 passed; failed: crossings, drc, record; open: constrained

DRC found no marker; it and the record check failed only on pending rows that no longer covered anything.

Causes and fixes, all in the chip's configuration and constraints:

- The configuration kept a crossing entry for ``east_clk`` in shift mode, written while the view had no arc to it. With the arc, the constraints time ``east_clk`` as an output of ``scan_clk``, and the entry matched nothing. It is removed (d7702b2).
- In shift mode the view shows ``adc_clk`` and ``spi_sclk`` as clock pins. They clock nothing in test mode, and the specification now has the tester hold them low, which the chip's shift constraints state by case analysis (0440f8a). A run of the timing checks alone then passed ``constrained`` with 26 of 26 items and ``crossings`` with 8 of 8. The flat timing of the chip still passes in every mode with that constraint.
- The rows for DRC and the record are closed (8337d0f).

The figures it recorded were not kept, since the run failed; the next whole run records them. Figures of this run: setup +2.018 ns and hold +0.178 ns over all modes and corners, power 44.2 mW with 27.5 of it in the partition, drop 0.120% (worst rail), die 2290.56 x 2728.18 um.
