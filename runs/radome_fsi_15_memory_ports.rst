radome_fsi 15: memory port checks
=================================

Commit 3799d7a checked the enable pins of every macro port from the bench, through references such as ``dut.u_core.u_rec0.u_macro.A_REN``. Sign-off's design check refuses any such reference (item ``bench/inside``), and the flattened netlists that gatesim, ``latency`` and ``power_modes`` simulate do not hold those names. A ``bind`` of a checker to the two macro modules, placed in the bench, was tried next and refused by the same item, which reads every ``bind`` in the bench's files as reaching inside the design:

::

    3799d7a     fail bench/inside: 80 places where the bench reaches inside the design:
                tb/radome_fsi_tb.sv:754 dut.u_core, ...
    bind tried  fail bench/inside: 3 places where the bench reaches inside the design:
                tb/radome_fsi_tb.sv:741 bind RM_IHPSG13_1P_512x32_c2_bm_bist, ...

The check therefore moved into the SRAM models (commit a9ffd1e), which every simulation of the bench already compiles: sign-off takes them from its ``[[macro]]`` entries, and ``results.mk`` and ``power_modes.mk`` list them. No file list changed. Each model checks its own ports at every falling clock edge, after the port's first rising edge, and reports a violation with ``$error`` and the instance path. Every bench of the project asserts its reset before the first rising clock edge, so the models need no reference to a bench. The rules are the ones that the specification's memory section states, unchanged: ``WEN`` and ``REN`` never high together, neither without ``MEN``, and the BIST enables low while ``BIST_EN`` is low.

The power check's shift run loads random chain data into the wrapper registers, and so failed on the new check at once:

::

    [120000] %Error: ... power_shift_tb.bench.dut.u_rec3.u_macro: A_WEN or A_REN high without A_MEN

That run now passes ``+memory_pins_unchecked``, which turns the models' check off, and then passes its scan check (``scan_sim: PASS``, eight chains).

Mutants
-------

Each mutant was applied with its sed script to a copy of ``rtl/``, built with the command of sign-off's bench build (``build.log.cmd``, with the copy's paths), and run with the 12 runs of the design's bench configuration. Sign-off's own mutants check then caught the three at the level whose draw holds them (see *Scores*).

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 40

   * - mutant
     - answer
     - failing runs
     - first report
   * - ``sram_tp_512x32.v:133``, port B of ``u_wb0`` reads during every BIST write
     - killed
     - 7 of 12
     - ``u_wb0.u_macro: B_BIST_WEN and B_BIST_REN high together`` in ``bist``, the four ``bist_fault`` runs, ``events`` and ``spectrum``
   * - ``sram_tp_512x32.v:114``, ``bist_req`` stuck at 1 for port A of ``u_wb1``
     - killed
     - 12 of 12
     - ``u_wb1.u_macro: A_BIST enables high with A_BIST_EN low`` at 129 ns
   * - ``sram_sp_512x32.v:28``, ``ren_reg`` of ``u_rec1`` stuck at 1
     - killed
     - 12 of 12
     - ``u_rec1.u_macro: A_WEN or A_REN high without A_MEN`` at 24 ns
   * - ``fft_engine.v:288``, ``write_addr_b`` is 4 in the split pass
     - miss
     - 0 of 12
     - none, see below

In the split pass ``write_wb0`` is set and ``write_valid`` is clear, so port B of ``u_wb0`` has no request and its wrapper registers the changed address with ``MEN`` low. The macro ignores the address while ``MEN`` is low, and neither the specification nor the interface document requires anything of an idle port's address pins. The power rule covers the enables only. No check was written, and the mutant stays a miss. Sign-off sets such a survivor aside when its analysis shows that only a RAM's idle pins change, but it did not set this one aside in run 08.

Runs
----

The runs below were made on a9ffd1e, or just before it on a working tree whose bench, models and make files were those of a9ffd1e. Netlists came from a build at cab32e3, whose RTL, flow, constraints and tool scripts are those of a9ffd1e: the synthesized netlists of both levels, and the partition's ``final.v`` and ``final.def`` and the chip's ``final.v``.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - run
     - design
     - result
   * - sign-off ``--only design,bench``, ``fsi_core``
     - RTL
     - PASS, 14 of 14 and 17 of 17 items
   * - sign-off ``--only design,bench``, ``radome_fsi``
     - RTL
     - PASS, 14 of 14 and 17 of 17 items
   * - sign-off's bench build, seeds 2 and 3 from random starts, and from all ones
     - RTL
     - 36 of 36 runs end with ``BENCH PASS``
   * - sign-off ``--only gatesim``, ``fsi_core``
     - synthesized and final partition
     - PASS, 24 of 24 items, 231 s
   * - sign-off ``--only gatesim``, ``radome_fsi``
     - synthesized and final chip, with the partition's RTL
     - PASS, 24 of 24 items, 150 s
   * - ``make latency``
     - synthesized chip with synthesized partition
     - 6 of 6 pass, latency 32
   * - the other nine runs, simulated as ``latency`` simulates them
     - synthesized chip with synthesized partition
     - 9 of 9 end with ``BENCH PASS`` and exit status 0
   * - ``make latency``
     - final chip with final partition
     - 6 of 6 pass, latency 32
   * - activity runs ``func`` and ``bist`` of ``power_modes``
     - final chip with final partition
     - both ran to the end of their window
   * - activity run ``shift`` of ``power_modes``
     - final partition
     - ``scan_sim: PASS``
   * - ``tb/unit/run_fsi_core_smoke.sh`` and ``tb/unit/run_flyback.sh``
     - RTL
     - pass
   * - ``bist_faults`` and ``grid_check``, RTL view
     - RTL
     - 11 of 11 cases pass, grid check pass

Sign-off's figures are unchanged (``bench_resample_latency_cycles`` 32, ``bench_distance_cycles`` 12,766, ``bench_bist_cycles`` 10,253). The 12 runs took 14.2 s in all at each level (``rtl_simulation_s``).

The check was seen to act on netlists in both simulators. ``tests/cases/memory_pins_bad.tie`` holds ``A_REN`` of ``u_rec1`` and ``B_BIST_WEN`` of ``u_wb0`` high (as committed in c78a31e). Applied with ``scripts/tie_pin.py`` to the synthesized partition inside the synthesized chip, the four-state run ``workload`` gave ten reports from each macro and exit status 1, although the bench's own last line was ``BENCH PASS``. In sign-off's flattened final netlist, with ``A_REN`` of ``u_u_rec1.u_macro`` tied high and rebuilt from the gatesim command, the run ``workload`` from seed 1 stopped at the first report:

::

    ERROR: ... radome_fsi_tb.dut.u_core.u_rec1.u_macro: A_WEN or A_REN high without A_MEN      (x10)
    ERROR: ... radome_fsi_tb.dut.u_core.u_wb0.u_macro: B_BIST_WEN or B_BIST_REN high without B_BIST_MEN   (x10)
    [24000] %Error: ... radome_fsi_tb.dut.u_core.u_u_rec1.u_macro: A_WEN or A_REN high without A_MEN

Scores
------

Sign-off's mutants check ran at both levels with the default seed, on a9ffd1e:

=================================== ============== ============== ============== ==============
figure                              ``fsi_core``   ``fsi_core``   ``radome_fsi`` ``radome_fsi``
                                    run 11         this run       run 11         this run
=================================== ============== ============== ============== ==============
mutants, all modules                26 of 30       28 of 30       29 of 30       29 of 30
mutants, control logic              17 of 20       18 of 20       17 of 20       18 of 20
=================================== ============== ============== ============== ==============

At the partition, ``sram_tp_512x32.v:133`` and ``sram_sp_512x32.v:28`` were caught, both first by the run ``bist_fault`` on ``u_rec2``. The survivors are ``record_writer.v:63`` (proved in run 11) and ``fft_engine.v:288`` in the draw over all modules, and ``spi_slave.v:143`` and ``gas_lines.v:140`` in control logic. ``adc_capture.v:28`` was set aside by sign-off's rule, without proof, and not caught. At the chip, ``sram_tp_512x32.v:114`` was caught by the run ``bist_fault`` on ``u_wb0``, and ``gas_lines.v:77`` (all modules), ``slot_reader.v:24`` and ``phase_grid.v:82`` (control logic) survive. The checks took 359 s at the partition and 282 s at the chip, with three jobs.

Not done
--------

Coverage was not run again, since the RTL is unchanged and the models are not counted. The power and drop sessions of ``power_modes`` were not run, only its three activity runs. The faulty cases of ``results_bad`` and ``power_modes_bad`` were not run again. No whole sign-off was run. ``fft_engine.v:288`` stays a miss without a test or a proof.
