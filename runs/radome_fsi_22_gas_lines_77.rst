radome_fsi 22: proof of gas_lines.v:77
======================================

``gas_lines.v:77`` inverts ``index0[9]`` on every cycle without ``sweep_begin``. It was the last mutant survivor without a test or a proof (runs radome_fsi_14, 18 and 20). It is now proved by induction to change no output of a unit that holds every reader of ``index0``, on the RTL of commit e766564. The proof took 157 s, and its faulty case fails both the miter and the bench.

Unit and miter
--------------

The unit (``tests/cases/mutants/gas_lines_stream_unit.v``, listed in ``gas_lines_77.unit``) runs from the FIFO pops to the east port. It holds the core reset synchronizer, the slot reader, the sweep controller, the CORDIC, the phase grid, the gas normalizer, both stream delays, the interpolator, the record writer, ``gas_lines``, ``spectrum_peak`` with its three-point interpolator and distance unit, and the east port. ``east_slot`` and ``trailer_sent`` therefore come from the RTL and not from free inputs. The FIFO outputs and the transform's magnitudes are free on every cycle, which allows more sequences than the chip can produce. ``scan_en`` is 0, ``rst_n`` is low for the first two core cycles and free afterwards, and the registers of the two copies power up alike.

The front of the unit (everything up to and including the record writer) is in the miter once, and the back (``gas_lines``, ``spectrum_peak``, the east port) twice, as RTL and as mutant. Two whole copies stalled the base case for over ten minutes, since the solver could not pair the interpolator's multipliers. The front reads the back only through ``east_slot``, ``trailer_sent`` and ``process_done``, and the miter asserts these equal in both copies together with every output. Two systems whose fronts start alike and always read the same values stay alike, so one front serves for both. This step of the argument is made here and not by the tool. The east port's own assertion on trailer slots is removed from the miter (``chformal``), because it is not part of the claim.

The invariants, all proved with the outputs:

* Every pipeline stage takes a fixed phase against ``east_slot``. Words popped in a sweep, the sample delay's output, gas points, ``record_done`` and ``sweep_begin`` come on cycles without a slot, while the interpolator's output words, ``word_begin``, ``process_start`` and ``sweep_full_end`` come on slot cycles.
* In the state ``LINE0`` of ``spectrum_peak`` the divider's state and step fix the phase, so the read of ``line0_index`` comes on a cycle without a slot, whether the divider runs its 8 steps or none.
* While ``found0`` is set, the mutant's ``index0[9]`` differs from the RTL's exactly on slot cycles. Every other register of the back is equal in both copies.
* No sweep begins while the sweep controller processes: no begin token is in the sample delay, the interpolator or ``sweep_begin``, and ``lines_ready`` implies that no search runs.
* The divider of ``spectrum_peak`` is idle when the lines are taken, because the result trailer outlasts it.
* Nothing is in flight at a full end. Histories of the last 47 cycles of begins, ends and live samples pin each stage's begin token and valid bit, the crossings reach the interpolator at least 6 cycles after a restart, a slot-7 point word at least 22 cycles after it, and a full end holds processing for at least 28 cycles.

Results
-------

``make formal_proof_gas_lines_77`` and ``make formal_proof_gas_lines_77_bad``, one SymbiYosys run each with yices, depth 6, ``multiclock on``::

    gas_lines_77 prove: DONE (PASS, rc=0) in 157 s
        engine_0 (smtbmc yices) returned pass for basecase
        engine_0 (smtbmc yices) returned pass for induction
        successful proof by k-induction.

    gas_lines_77_bad prove: DONE (UNKNOWN, rc=4) in 32 s
        engine_0 (smtbmc yices) returned pass for basecase
        engine_0 (smtbmc yices) returned FAIL for induction

The faulty case (``gas_lines_77_bad.sed``) takes bit 9 from the gas point and inverts it on every later cycle, so ``spectrum_peak`` reads it inverted. A bounded run cannot reach a read of ``line0_index``, which needs a whole sweep of 1,024 points, so the faulty case fails the induction at the invariant on bit 9 and is shown at the outputs by the bench instead. ``make mutant_bench_gas_lines_77_bad`` runs the chip bench's ``workload`` test on it and fails with 44 errors, such as ``sweep 1 SPAN is 0x00000803, expected 0x00020803`` and wrong trailer words. ``make mutant_bench_gas_lines_77`` runs the same test on the mutant itself, which passes as the RTL does.

Limits of the proof
-------------------

* The single copy of the front rests on the argument above, not on the tool.
* The timing argument has 2 cycles to spare: a slot-7 word comes at least 22 cycles after its restart, and a restart can come 22 cycles after the one before. A change in any pipeline length breaks the proof, which must then be run again.
* The proof is not part of ``make ci``. ``make formal_proofs`` and ``make formal_proofs_bad`` now include it. The equivalence checker was not run on this unit.
* Sign-off's own mutation check still lists ``gas_lines.v:77`` as a survivor at the chip, since it knows nothing of this proof.

The other survivors on the current RTL
--------------------------------------

Every other survivor's proof was run again on commit e766564, whose netlist comes from the synthesis at high effort:

====================== =============================================== ====================================
mutant                 method                                          result
====================== =============================================== ====================================
``phase_grid.v:82``    induction (``make formal_proofs``)              PASS, 2 s
``adc_capture.v:28``   induction                                       PASS, 16 s
``slot_reader.v:24``   induction                                       UNKNOWN at 166 s, then PASS at 162 s
``gas_lines.v:140``    induction                                       PASS, 46 s
``fft_engine.v:288``   induction and the cone check                    PASS, 3 s
``record_writer.v:63`` equivalence checker, mutant against the netlist EQUIVALENT
``spi_slave.v:143``    equivalence checker on its unit                 EQUIVALENT, 9 s
====================== =============================================== ====================================

The proof of ``slot_reader.v:24`` had broken unseen. Its induction failed at the enable latch of the sample delay's clock gate, because the two copies started with different values of ``short_recent``, the register of the sweep controller that the R18 fix (commit 10e5307) added. The miter's list of registers held equal from power-up predates that fix. The same failure appears with the ``sweep_ctrl.v`` from before R19, so R19 is not its cause, and the proof had not been run between R18 and this record. The miter now holds ``short_recent`` equal in both copies, as power-up alike and asserted on every step, and the proof passes on the current RTL. ``make formal_proofs_bad`` ended as planned for every faulty case (for ``slot_reader_24_bad``, induction UNKNOWN at 186 s and a difference at the outputs at 23 s).

The lists of shared registers in the miters are kept by hand, and no check compares them with the units' registers. A register added to one of these modules shows as a failed or undecided induction, never as a false pass, but only when the proof is run. ``make ci`` runs none of these proofs.
