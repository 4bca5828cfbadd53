radome_fsi 14: proofs for the six mutant survivors outside the memories
=======================================================================

Run 11 left six survivors outside the memory wrappers with a reason why they change no output, but no tool had shown it. Each is now placed in a unit that runs from the ``rst_n`` pin through the reset synchronizers to the mutated module and every module that reads what the mutation changes, and the mutant is compared with the RTL at every output of that unit. The equivalence checker was run first on each unit. Where it was undecided, a miter of the two RTL versions was proved by k-induction in SymbiYosys, with the invariants that strengthen the induction written as assertions and proved with the outputs. Four mutants are proved. The two in ``gas_lines`` stay misses. ``gas_lines.v:77`` needs the timing of the whole stream pipeline, and the whole-partition proof was undecided. ``gas_lines.v:140`` does change the pins, but only in a case where the unchanged RTL breaks the specification as well, so a check of the specified outcome fails on both and cannot kill it. That case is now the bench run ``restart_end``, which the RTL fails (see below).

Units
-----

A unit is listed in ``tests/cases/mutants/NAME.unit`` (top, clocks, reset and sources), and its wrapper lies beside it. ``make -f tools/mutant_proofs.mk unit_proof_NAME`` synthesizes the unit's RTL, proves that netlist equal to the unit's RTL, and then proves the mutant's RTL against the same netlist, because the checker takes no RTL as the candidate. ``make formal_proof_NAME`` (``proofs.mk``) builds the miter from ``tests/cases/mutants/formal``, in which the mutant's modules are renamed, and runs SymbiYosys with yices at depth 12. The wrapper of ``spi_slave`` comes from an earlier trial that was never committed. That trial's make change gave the checker the reference print of the unchanged RTL as the candidate, which the checker refuses (``candidate-unparsable ... parameters on an instance``), so the change was dropped and the wrapper kept.

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - mutant
     - unit
     - method
     - verdict
   * - ``spi_slave.v:143``
     - ``spi_slave`` with the core reset synchronizer
     - checker on the unit
     - proved, 7 s
   * - ``phase_grid.v:82``
     - ``phase_grid`` with the core reset synchronizer
     - checker undecided (575 s of 600 s), then induction
     - proved, 1 s
   * - ``adc_capture.v:28``
     - ``adc_capture`` with both reset synchronizers and the ADC reset gate of ``fsi_core``
     - checker undecided (128 s and 100 s, see below), then induction
     - proved, 5 s
   * - ``slot_reader.v:24``
     - ``adc_capture``, ``slot_reader``, ``sweep_ctrl``, ``cordic_phase``, ``gas_normalizer`` and the sample delay, with both reset synchronizers
     - checker undecided (456 s of 600 s), then induction
     - proved, 98 s
   * - ``gas_lines.v:140``
     - whole partition
     - checker, mutant against ``1_synth.v``, then the bench run ``restart_end``
     - miss, undecided at 518 s of 600 s; differs at the pins only where the RTL fails the specification
   * - ``gas_lines.v:77``
     - whole partition
     - checker, mutant against ``1_synth.v``
     - miss, undecided at 510 s of 600 s

Times are wall clock on a machine shared with other runs, with two threads for the checker and at most two for SymbiYosys. The runs were made from commit 4aa059c, except the checker's runs of ``phase_grid.v:82`` and the first of ``adc_capture.v:28``, which used the same unit files before they were committed.

Assumptions
-----------

Every proof holds under these assumptions and no others:

* ``scan_en`` is 0, and ``test_mode`` is 0, so the wrappers take the functional reset paths and the clock muxes are left out.
* ``rst_n`` is low for the first two ``clk_core`` cycles. It is free afterwards, so later resets are covered.
* The clocks of a unit are free. Any order of edges of ``clk_core``, ``adc_clk`` and ``spi_sclk`` is allowed, with no relation between their rates.
* Inputs of a unit that come from other modules of the partition are free on every cycle.
* In the checker, the golden (the mutant) powers up in whatever state serves (``mode: replace``). In the miters, every register except those that the mutation changes powers up alike in both copies, with any value. Only the FIFO entries, the clock-gate latches and the data registers of the CORDIC and the sample delay have no reset, so this matters for them alone.

The miters are written with free clocks (``multiclock on``), except that of ``phase_grid``, which has one clock. The invariants are:

* ``phase_grid.v:82``: every register but ``index`` is equal. Below 1,024 the two ``index`` registers are equal. At 1,024 in the RTL, the mutant holds 1,024 while ``tail`` is 1, and 1,024 or 1,025 once ``finished`` is set, which stops the count until the next first frame.
* ``adc_capture.v:28``: every register but ``capture_data`` is equal, the 32 FIFO entries and their clock-gate latches among them, and ``capture_data`` is equal whenever ``capture_valid`` is set.
* ``slot_reader.v:24``: every register outside the slot reader is equal, and a stage of the sample delay holds the same word only while its valid bit is set. A word that the RTL shows is shown alike by the mutant. A word that only the mutant shows (popped while ``adc_reset`` was high, when the FIFO's flush wins) comes while ``sweep_ctrl`` is neither running nor armed. The slot counters are equal while a sweep runs, and each is 0 with a frame word, on which every sweep starts.

The proof of ``spi_slave.v:143`` needs no invariant from us. The core reset synchronizer releases ``rst_n`` on a ``clk_core`` edge, and on that edge ``write_seen`` takes ``write_toggle``, which the reset holds at 0.

::

    spi_slave_143    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
                     with registers free ... assuming the run starts from a reset, no tick of any clock
                     counted: rst_n=0; the golden powers up in whatever state serves               7 s
    phase_grid_82    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
                     its share at 575 s; no-proof no relation between the registers was found   575 s
    adc_capture_28   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was
                     found; the reset leaves registers unset, so it may hold with
                     unset_registers: chosen_after_reset                                         128 s
    phase_grid_82    engine_0.induction: Trying induction in step 12..
                     engine_0.induction: Temporal induction successful.
                     summary: successful proof by k-induction.                                      1 s
    slot_reader_24   engine_0.induction: ##   0:01:01  Temporal induction successful.
                     engine_0.basecase: ##   0:01:14  Checking assertions in step 11..
                     summary: successful proof by k-induction.                                     98 s

All three miters were also proved with z3 in place of yices, by hand with the engine line of the generated sby file changed. The checker's hint for ``adc_capture.v:28`` names a key that lets something off. A second run started both designs from the reset with the unset registers coupled (``mode: reset``, ``unset_registers: coupled``), which is what the miter assumes, and it found no relation after 100 s. The committed make file keeps that second setting.

Faulty cases
------------

Each setup was run on a faulty case near the proved line, an edit that does change an output of the unit (``tests/cases/mutants/NAME_bad.sed``). The induction setup must end unproved with the mutant's invariants, and the same miter without the invariants, run as a bounded check, must fail at an output. The checker setup must end not equivalent.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - faulty case
     - edit
     - checker
     - induction
   * - ``spi_slave_143_bad``
     - as the mutant, but ``write_seen`` follows ``write_toggle`` only while ``rst_n`` is high, so a set ``write_seen`` survives a reset
     - not equivalent at ``wr_valid``, 4 s
     - not used
   * - ``phase_grid_82_bad``
     - ``index`` counts only while ``index[0]`` is 0
     - not equivalent at ``cross_index[0]``, 2 s
     - FAIL at the ``index`` invariant, step 6; ``cross_index`` differs at step 7
   * - ``adc_capture_28_bad``
     - as the mutant, and ``capture_valid`` is set by the reset
     - not equivalent at ``head_data[2]``, 2 s
     - FAIL at the ``capture_valid`` invariant; ``head_data`` differs at step 2
   * - ``slot_reader_24_bad``
     - a sweep pops on every cycle, not only on ``east_slot`` cycles
     - not equivalent at ``state[0]``, 5 s
     - the induction step fails (unknown, 100 s); ``sweep_number``, ``state`` and ``stream_idle`` differ at step 21

Misses
------

``gas_lines.v:140`` toggles ``lines_ready`` on every ``sweep_abort``. The only reader, ``spectrum_peak``, takes ``lines_ready`` from ``process_start`` on, and a sweep that reaches processing has cleared it at its own ``sweep_begin``. One order of events breaks this. When a ``sweep_start`` during acquisition has its frame word popped 22 edges after the pop that completes point 1,023, the running sweep ends short two cycles before ``record_done`` of that point arrives, and ``sweep_ctrl`` still takes the full end. ``sweep_abort`` then reaches ``gas_lines`` two cycles before ``sweep_full_end``, so the unchanged RTL never sets ``lines_ready`` and waits in processing, while the mutant sets it and finishes the transform. With every slot filled, frame words are popped 2 and 18 edges after that pop, so the order needs two empty slots in between. Two ADC cycles at 36% of the rate give them, the slowdown that ``ppm_slow`` already applies for 400 cycles, and the specification states that an empty slot is skipped.

The bench run ``restart_end`` builds this case from the pins and its own pop prediction, and checks the outcome that the specification gives for a ``sweep_start`` during acquisition (point 1,023 is not yet written): ``SHORT_SWEEP``, a short trailer with the old sweep's number, no transform, and the new sweep in acquisition 0.15 ms later. Both RTL versions fail it, in different ways, and both pass it with the frame word four cycles earlier (``make restart_end_early``). Commit 1eb7fc2, 1.5 s of processor time each::

    RTL       ERROR at 318975 ns: sweep 1 trailer word 1 is 0x0022, expected 0x0012
              ERROR at 474256 ns: STATUS state 2, expected 1
              BENCH FAIL (2 errors)
    mutant    ERROR at 318975 ns: sweep 1 trailer word 1 is 0x0022, expected 0x0012
              ERROR at 429367 ns: sweep 2 trailer word 1 is 0x0021, expected 0x0022
              ...                 (the transform's trailer, with the new sweep's number)
    early     BENCH PASS          (both versions)

The 12 runs of the design's bench configuration still pass in the simulator with the new run in the bench. A copy of the bench that also printed internal signals, which is not committed, showed for the RTL ``span_pending`` set, ``lines_ready`` clear and ``spectrum_peak`` waiting for the lines, and the state still processing, 2 ms after the restart, with no ``process_done``, while the mutant ended processing at edge 49,437. The RTL therefore has three faults in this case: it transforms a sweep that ended short, it gives the short trailer the new sweep's number, because ``trailer_number`` is taken again at the full end, and it stays in processing until the next reset. The RTL is frozen and was not changed, so ``restart_end`` stays a failing run outside sign-off's configuration, and ``gas_lines.v:140`` stays a miss. A bench check cannot kill it until the RTL is fixed, and a proof would fail, since the two differ at the pins.

``gas_lines.v:77`` inverts ``index0[9]`` on every cycle without ``sweep_begin``, so the mutant holds the RTL's value on every second cycle after a gas point is taken. ``spectrum_peak`` reads ``line0_index`` once per sweep, when the first three-point interpolation ends. Gas points arrive on ``east_slot`` cycles, the read comes a fixed number of cycles after ``record_done``, which also follows a pop on a slot, and the interpolation takes 8 cycles fewer when its denominator is 0. The distance from the last gas point taken to the read is therefore always even, as the bench's ``SPAN`` checks agree. A proof needs the valid pipeline from the pops through the sample delay, the interpolator and the record writer together with the state of ``spectrum_peak``, which was not attempted.

Not done
--------

Both ``gas_lines`` mutants stay misses. The fault of the RTL that ``restart_end`` shows is listed above and is not mended, since the RTL is frozen. For ``gas_lines.v:77`` a smaller unit does not help. By reading, a unit from the sample delay to ``spectrum_peak`` with ``cross_index`` free would let a sweep reach point 1,023 a few cycles after it starts, so such a proof would also need ``phase_grid``, the CORDIC and a count of the frames since the start. Budgets beyond 600 s were not tried, nor a miter of the whole partition. The mutants' scores of run 11 are unchanged, since the draw was not run again, and no sign-off was run.

On the RTL fixed for R18, ``gas_lines.v:140`` was proved, and ``gas_lines.v:77`` stayed undecided (run radome_fsi_18).
