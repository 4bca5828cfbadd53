radome_fsi 11: bench checks and proofs for the surviving mutants
================================================================

Runs 06 and 08 left 13 mutants that no bench run caught, six in the chip's draw and seven in the partition's. The ten outside the memory wrappers were rebuilt as edits of a copy of the RTL (``tests/cases/mutants``, one sed script each, from the change that the mutants report gives). Two are now killed by new bench checks, one is proved equal to the RTL at the partition's outputs, and ten stay misses. For each miss the reason why it changes no output is worked out below, but no tool has shown it. The checks were written from *radome-fsi specification* and *radome-fsi interface* (commits 4647ef0 and 8b8a02f).

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 30 10 18 42

   * - mutant
     - draw
     - answer
     - how
   * - ``sweep_ctrl.v:73``, ``sweep_number[6]`` stuck at 0
     - chip, control
     - killed
     - run ``events`` ends with 67 short sweeps on idle frames, so sweep numbers reach 70 in the short trailers and in ``SWEEP_COUNT``
   * - ``mbist_ctrl.v:104``, the ``STATE_MARCH`` case of ``fail`` taken in idle
     - chip, all
     - killed
     - ``bist_fault`` runs BIST twice. The mutant keeps ``fail`` from the first run until the second one ends, and the bench checks on every cycle that ``bist_fail`` is high only with ``bist_done``
   * - ``record_writer.v:63``, ``odd_point`` stuck at 1 in ``record_done``
     - partition, all
     - proved
     - ``last_point`` holds only for point 1,023, which is odd, so the condition is unchanged
   * - ``adc_capture.v:28``, ``capture_data`` without reset
     - partition, all
     - miss
     - ``capture_valid`` is cleared by the same reset and the FIFO takes no word until it is set, by which time ``capture_data`` holds a sampled word. The proof was undecided after 600 s
   * - ``spi_slave.v:143``, ``write_seen`` without reset
     - partition, control
     - miss
     - the clock runs during reset and ``write_toggle`` is 0 there, so ``write_seen`` clears on the first core edge. A reset with no core edge leaves it set, and the core then writes 0 to address 0, which is ``ID`` and read only. The proof was undecided after 240 s
   * - ``gas_lines.v:140``, ``lines_ready`` toggled by ``sweep_abort``
     - partition, control
     - miss
     - ``lines_ready`` is read only while a span is pending, from ``process_start`` on, and every sweep that reaches processing clears it at its own ``sweep_begin`` and sets it at its full end. The proof was undecided after 240 s
   * - ``phase_grid.v:82``, ``index`` counts past 1,024
     - chip, control
     - miss
     - ``index[10]`` stays set from 1,024 to 2,047, and the grid stops within three frames of point 1,023, so no output reads the difference. The proof was undecided after 240 s
   * - ``slot_reader.v:24``, pops while ``ADC_RESET`` is set
     - chip, control
     - miss
     - the flush takes the read pointer before the pop, so only the slot reader's output register moves. Its words are not live (``ADC_RESET`` stops a sweep at once and starts none), and the slot counter is realigned by the frame word at which any later sweep starts. The proof was stopped before its end
   * - ``gas_lines.v:77``, ``index0[9]`` inverted on every cycle without ``sweep_begin``
     - chip, all
     - miss
     - the bit toggles on every core cycle. Gas points arrive on ``east_slot`` cycles and the span reads ``index0`` a fixed number of cycles after a channel-3 word, which also arrives on a slot, so the bit read is always the one written
   * - ``sram_tp_512x32.v:133``, port B of ``u_wb0`` reads during every BIST write
     - partition, all
     - miss
     - write-through puts the written word into the capture register, which BIST compares only for read operations and which no other user reads until its next read. In run 15 the bench fails on it through the SRAM models' pin checks (*radome_fsi 15: memory port checks*)
   * - ``sram_tp_512x32.v:114``, ``bist_req`` stuck at 1 for port A of ``u_wb1``
     - chip, control
     - miss
     - port A of ``u_wb1`` reads in the cycles of a run that issue no request, and the compare pipeline ignores those words. In run 15 the bench fails on it through the SRAM models' pin checks (*radome_fsi 15: memory port checks*)
   * - ``sram_sp_512x32.v:28``, ``ren_reg`` of ``u_rec1`` stuck at 1
     - partition, control
     - miss
     - each record write also reads through, and the FFT's first stage reads the record with its own requests after the sweep. In run 15 the bench fails on it through the SRAM models' pin checks (*radome_fsi 15: memory port checks*)
   * - ``fft_engine.v:288``, ``write_addr_b`` is 4 in the split pass
     - partition, all
     - miss
     - the split pass writes the spectrum buffers and issues no port-B write to the work banks, so only an idle address pin changes. Run 15 keeps it as a miss and gives the reason (*radome_fsi 15: memory port checks*)

Each bench check was seen to fail on its mutant and to pass on the unchanged RTL, both built as sign-off builds the bench and run from all-ones start states:

::

    sweep_ctrl.v:73   +test=events       BENCH FAIL (8 errors)
        ERROR at 1042731 ns: sweep 64 trailer word 1 is 0x0002, expected 0x0402
    mbist_ctrl.v:104  +test=bist_fault +fault=u_rec2:37:5:1    BENCH FAIL (200 errors)
        ERROR at 120763 ns: bist_fail high with bist_done low
    unchanged RTL     all 12 runs                              BENCH PASS

Proofs
------

A proof takes the mutated RTL as the golden and the partition's synthesized netlist of the unchanged RTL (``build/fsi_core/1_synth.v``) as the candidate, with ``scan_en`` and ``test_mode`` held at 0, every clock counted and a reset of two cycles, the settings of the netlist's own equivalence proof. Together with that proof it shows the mutant equal to the RTL at every output of ``fsi_core``. The make file in ``tools/`` holds the targets, and its faulty case, an edit that sets ``bist_done`` in reset, ends not equivalent at the ``bist_done`` pin.

::

    record_writer_63    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
                        mode replace, with registers free ... assuming inputs held at constants:
                        scan_en=0, test_mode=0 ... boxes, compared at their pins alone: 8      16 s
    mbist_ctrl_89_bad   Verdict: NOT-EQUIVALENT (exit 1), bist_done                           41 s
    spi_slave_143       Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation
                        between the registers was found                                       240 s
    phase_grid_82       INCONCLUSIVE (exit 2), budget exhausted                               240 s
    gas_lines_140       INCONCLUSIVE (exit 2), budget exhausted                               240 s
    adc_capture_28      INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
                        used up its share at 578 s                                            600 s

The proof of ``slot_reader.v:24`` was stopped before its budget ran out, and those of ``gas_lines.v:77`` and ``fft_engine.v:288`` were not run. The undecided mutants each need an invariant over many cycles (a register that differs but is never read), which the search did not find in 240 s, nor in 600 s for ``adc_capture.v:28``. Budgets beyond 600 s were not tried. The four mutants of macro pins cannot be proved in this form, because the macros are boxes whose pins are compared.

Review rows
-----------

The design review gains rows R15 to R17 for three cases of the plan's second review that the specification settles. Each has a bench check, all in existing runs, since the bench already has the twelve runs that sign-off allows:

* R15, a ``sweep_start`` late in processing: run ``events`` pulses ``sweep_start`` 11,000 cycles after the last stream word of a full sweep, and again as soon as the trailer's header reaches the east pins. Both are refused with ``SWEEP_REFUSED``, ``SWEEP_COUNT`` is unchanged, the state returns to idle, and the east monitor sees the 12 trailer words in consecutive slots. At 3,200 cycles a transform, channel 3's first stage ends about 10,100 cycles after the sweep, and the trailer's last word leaves at 12,766.
* R16, the short-sweep trailer: runs ``events`` and ``resets`` compare every word of each short trailer, 69 in ``events``.
* R17, a reset in the middle of an SPI frame: run ``resets`` cuts a burst write inside its first word and a burst read inside its second word with ``rst_n``. No register is written, and the read's later words are 0.

Scores
------

The mutants were drawn again with the default seed, from the bench of commit 4647ef0.

=================================== ============== ============== ============== ==============
figure                              ``fsi_core``   ``fsi_core``   ``radome_fsi`` ``radome_fsi``
                                    run 08         this run       run 06         this run
=================================== ============== ============== ============== ==============
mutants, all modules                26 of 30       26 of 30       28 of 30       29 of 30
mutants, control logic              17 of 20       17 of 20       16 of 20       17 of 20
line coverage                       99.1%          99.1%          99.1%          99.1%
branch coverage                     98.2%          98.2%          98.2%          98.2%
=================================== ============== ============== ============== ==============

The partition's draw holds none of the two killed survivors, so its score is unchanged, and so is coverage at both levels. The mutants check took 794 s at the partition and 648 s at the chip, with three jobs. At the chip, ``mbist_ctrl.v:104`` was caught by ``bist_fault`` on ``u_spec0`` and ``sweep_ctrl.v:73`` by ``events``.

Sign-off's bench check passes at both levels, 17 of 17 items, with the same figures as before (``resample_latency_cycles`` 32, ``distance_cycles`` 12,766, ``bist_cycles`` 10,253). The 12 runs also pass from random start states. They take 31.4 s of processor time together on a loaded machine (``ppm_fast`` 7.7 s, ``ppm_slow`` 6.9 s), against 40 s allowed, and the new checks add about 3 s of it.

Not done
--------

The ten misses above stay without a test or a proof, each with its reason worked out but not shown by a tool. No whole sign-off was run.

Run radome_fsi 14 (*radome_fsi 14: proofs for the six mutant survivors outside the memories*) proves four of the six survivors outside the memory wrappers and gives the reasons why the two in ``gas_lines`` stay misses.
