radome_fsi 08: make signoff from a clean checkout, both levels signed off
=========================================================================

``make signoff`` ran in a fresh clone of commit 8337d0f with an empty build folder and 8 threads, and ended with exit status 0 after 4,200 s. It rebuilt the partition from the RTL to GDS and views, ran the partition's whole sign-off, assembled the chip, ran the chip's whole sign-off, then the project's own checks on the routed design and each check's faulty case. Both sign-off runs were made with ``--record``, and ``runs/signoff.csv`` holds their figures.

::

    SIGNOFF PASS fsi_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  slack        54 of 54 items passed
    PASS  constrained  26 of 26 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed, 1574 s
    PASS  levels       1 of 1 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS radome_fsi: 30 passed; not applicable: frozen, rebuilt, faults, record
    xcheck: PASS    scan_sim: PASS    flat_timing: PASS
    east_phase_bad: the bench rejects a launch on the rising core edge

The partition's DEF is identical to that of runs 09 and 10; its GDS differs only in time stamps.

=================================== ======================= =======================
figure                              ``fsi_core``            ``radome_fsi``
=================================== ======================= =======================
worst setup, all modes and corners  +0.337 ns               +2.018 ns (view)
worst hold, all modes and corners   +0.124 ns               +0.178 ns (view)
power at the workload               27.3 mW                 44.2 mW (27.5 partition, 16.7 pads)
static drop, worst rail             0.070%                  0.120% (VSS; VDD 0.067%)
DRC markers, extra rules included   0                       0
line and branch coverage            99.1%, 98.2%            99.1%, 98.2%
mutants, all modules and control    26/30, 17/20            28/30, 16/20
=================================== ======================= =======================

The chip's timing is that of the partition's views with the pads; the flat timing check, which reads the partition's netlist and parasitics, gives +0.477 ns setup and +0.132 ns hold, and +2.13 ns and +2.89 ns at the east port. In shift mode the chip's timing through the view rests on ``adc_clk`` and ``spi_sclk`` held low. The chip's metal fill over the partition is not in the partition's parasitics.

Not run by ``make signoff``: the CI target, and the kit's own run of the full rule deck outside sign-off. The chip's survivors are listed in run 06. The partition's draw left seven, which stay without a test and are misses of the bench:

=================================================================================== =============
mutant                                                                              draw
=================================================================================== =============
``sram_tp_512x32.v:133``, ``~bist_we`` stuck at 1 in ``u_wb0``'s port-B read enable  all modules
``record_writer.v:63``, ``odd_point`` stuck at 1 in ``record_done``                    all modules
``adc_capture.v:28``, ``capture_data`` without reset                                   all modules
``fft_engine.v:288``, a constant bit inverted in ``write_addr_b`` of the split pass     all modules
``spi_slave.v:143``, ``write_seen`` without reset                                      control logic
``gas_lines.v:140``, ``searching_sweep`` cleared to 1 in ``lines_ready``               control logic
``sram_sp_512x32.v:28``, ``ren_reg`` of ``u_rec1`` stuck at 1                          control logic
=================================================================================== =============

Four of them were examined at the RTL freeze and change nothing at any pin (*RTL freeze*).
