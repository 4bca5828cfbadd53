radome_fsi 18: the last three mutant survivors
==============================================

Run 14 left ``gas_lines.v:140`` and ``gas_lines.v:77`` undecided, and run 15 left ``fft_engine.v:288`` a miss without a test or a proof. All three were taken up again on the RTL of commit 10e5307, in which the sweep controller takes no full end in the two cycles after a short end (design review R18). Each mutant was applied with its own sed script to a copy of that RTL. ``gas_lines.v:140`` is now proved twice, by the equivalence checker and by induction, on a unit that holds every reader of ``lines_ready``. ``fft_engine.v:288`` is proved at the macro pins behind the work bank's register stage, and the proof rests on the macro ignoring its address while ``MEN`` is low. ``gas_lines.v:77`` stays a miss.

Units and methods
-----------------

The units follow run 14 (``tests/cases/mutants/NAME.unit``, the miters in ``tests/cases/mutants/formal``). ``make -f proofs.mk formal_proof_NAME`` runs SymbiYosys with yices at depth 12 and free clocks (``multiclock on``), and both new miters map memories to registers first, since induction would otherwise leave the contents of the twiddle ROM free. A unit may now name its miter's sources apart from the checker's (``formal_sources``). The assumptions of run 14 hold unchanged: ``scan_en`` and ``test_mode`` are 0, ``rst_n`` is low for the first two core cycles and free afterwards, the inputs of a unit are free on every cycle, and registers without reset power up alike in both copies.

* ``gas_lines_140``: ``sweep_ctrl``, ``record_writer``, ``gas_lines`` and ``spectrum_peak`` with its interpolator and distance unit, behind the core reset synchronizer. The sample path between the sweep controller and the record writer is left out, so the record writer's words, their slots, indices and ``word_begin`` are free on every cycle, as are ``record_done``'s other inputs, the magnitudes, the host port and the trailer handshake.
* ``fft_engine_288`` (miter): ``fft_engine`` and work bank 0's wrapper ``sram_tp_512x32`` as ``fsi_core`` connects it (``MASKED_WRITES`` 0), behind the core reset synchronizer. The macro is replaced by a stand-in that gives both copies the same free read data on both ports. This is sound only while both macros see the same pins apart from an address that their ``MEN`` pin ignores, which is what the miter asserts.
* ``fft_engine_288`` (checker): ``fft_engine`` alone, with work bank 0's pins as outputs and port B's address shown only while its request is high (``wb0_b_addr_enabled``).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - mutant
     - method
     - verdict
   * - ``gas_lines.v:140``
     - checker on the unit, then induction on the same unit
     - proved, 21 s and 23 s
   * - ``fft_engine.v:288``
     - induction on the engine and the register stage, with the datapath left out; a check that no output but port B's addresses lies in the forward cone of ``write_addr_b``; the checker on the engine
     - proved, 1 s, and the cone check passes; the checker undecided at 542 s of 600 s
   * - ``gas_lines.v:77``
     - checker on the whole partition, mutant against the synthesized netlist of the fixed RTL
     - miss, see *Misses*

Times are wall clock on a shared machine, with two threads for the checker and one for each SymbiYosys run. The induction proofs, the cone check and their faulty cases were run again from commit f9d435d, which gave the figures here. The checker ran on the unit files of commit 44eafcd, before and after it was committed, and its verdicts are quoted in the tools folder's README.

``gas_lines.v:140``
-------------------

The mutant toggles ``lines_ready`` on every ``sweep_abort``. Before the fix it differed at the pins only in the R18 case, where a full end followed the abort by two cycles. On the fixed RTL no allowed input shows it. The only reader, ``spectrum_peak``, takes ``lines_ready`` only while ``span_pending`` is set, which a full end sets. A full end needs a record word taken after the sweep's ``sweep_begin``, and that marker clears ``lines_ready`` in both copies after any abort. A bench check therefore cannot kill it, and it was proved.

The invariants of the miter, all proved with the outputs:

* Every register but ``lines_ready`` is equal, the four entries of the spectrum buffer among them, which have no reset and power up alike.
* Where the two ``lines_ready`` differ, the record writer takes no word (``accept`` is clear, or ``sweep_begin`` is set and clears both copies on the next cycle), ``record_done`` is clear unless a short end came two cycles before, and ``process_start``, ``sweep_full_end`` and ``span_pending`` are clear.
* ``sweep_abort`` equals the first bit of ``short_recent``, ``sweep_full_end`` equals ``process_start``, and ``short_recent`` is clear with ``process_start``.
* While the sweep controller processes, its state is PROCESSING, no sweep runs or is armed, BIST is inactive and ``short_recent`` is clear. While a sweep runs the state is ACQUISITION, and while BIST is active the state is BIST and nothing is armed.
* ``result_owed`` and a full trailer are owed only while processing, and at most once. While ``spectrum_peak`` is busy, has ``span_pending`` set or is started, the controller processes and owes no result and no full trailer, and ``process_done`` is clear. ``span_pending`` is set only in WAIT_LINES and never together with ``process_start``.

::

    gas_lines_140    engine_0.induction: ##   0:00:21  Temporal induction successful.
                     summary: successful proof by k-induction.                                     23 s

``fft_engine.v:288``
--------------------

The mutant sets ``write_addr_b`` to 4 instead of 0 in the split pass. Port B of ``u_wb0`` shows ``write_addr_b`` only in odd stages, so the value reaches it in the one cycle after the split pass, when stage 1 begins with an empty pipeline and ``wb0_b_req`` is low. The register stage then holds the address while ``b_men_reg``, the macro's ``B_MEN``, is low. The miter asserts that ``b_men_reg`` is equal in both copies, that the two ``B_ADDR`` values differ only while ``B_MEN`` is low in both, that every other control register and every other macro pin is equal (the BIST stage among them), and that every output of the unit but the write data and the magnitudes is equal. Its invariants: ``stage`` lies from 1 to 10, ``state`` is never 3 and is IDLE only in stage 1, and the two ``write_addr_b`` differ only as 0 against 4, in the split pass or in stage 1 with ``stage_valid`` clear.

The first miter also compared the datapath (the butterfly, twiddle and magnitude registers, which have no reset and power up alike). It was undecided when stopped at 600 s, still in the eleventh induction step, as the solver has to match eight pairs of multipliers. ABC's ``pdr`` and ``dprove`` on the same model were stopped undecided after about seven minutes each. The datapath was therefore left out of the miter, and ``make -f proofs.mk cone_proof_fft_engine_288`` shows with Yosys that the forward cone of ``write_addr_b`` in ``fft_engine``, through every register, reaches only the outputs ``wb0_b_addr`` and ``wb1_b_addr``. The datapath, the write data (``wb0_*_wdata``, ``wb1_*_wdata``) and ``mag_value`` cannot see the mutation, so both copies compute them alike from the same inputs and the same power-up state.

::

    fft_engine_288   (with the datapath) engine_0.induction: Trying induction in step 11..
                     undecided, stopped after 600 s
    fft_engine_288   engine_0.induction: ##   0:00:00  Temporal induction successful.
                     summary: successful proof by k-induction.                                      1 s
    cone             fft_engine_288: outputs reached from write_addr_b: wb1_b_addr wb0_b_addr

The proof rests on a property of the macro: with ``B_BIST_EN`` low, port B reads ``B_ADDR`` only for an access with ``B_MEN`` high, and with ``B_BIST_EN`` high it takes the BIST pins, which are equal. The kit's behavioral model shows this (``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``, where the address is used only under ``B_MEN_MUX==1'b1``), as does the project's model (``tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv``, whose port B reads and writes only under ``enable_b``). No macro netlist or silicon was checked, and a macro that latched or decoded its address while ``MEN`` is low would break the proof.

The checker proved the engine unit's netlist equal to its RTL, and was undecided on the mutant at 542 s of 600 s. Its hint to start from the reset with unset registers coupled left even the unit's own netlist undecided at 550 s, so the committed setting is the partition's (``mode: replace``).

Faulty cases
------------

Each setup was run on a faulty case near the proved line. The induction setup must end unproved, and the same miter without the invariants, run as a bounded check, must fail at an output or at an active macro pin. The checker setup must end not equivalent. ``make -f proofs.mk formal_proofs_bad`` and ``make -f tools/mutant_proofs.mk unit_proofs_bad`` now take the new cases, which were run one by one with the scripts of those targets. The two targets were not run whole.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - faulty case
     - edit
     - checker
     - induction or cone
   * - ``gas_lines_140_bad``
     - ``lines_ready`` is set at a full end only without ``searching_sweep``, so a full sweep never gets its lines
     - not equivalent at ``process_done``, 15 s
     - the induction step fails at the invariant on ``span_pending`` (unknown, 9 s); ``spec_sweep``, ``span_bad`` and ``process_done`` differ at step 36 (66 s)
   * - ``fft_engine_288_bad``
     - ``write_addr_b`` carries an extra 4 in the odd stages, where port B of ``u_wb0`` writes
     - not equivalent at ``wb0_b_addr_enabled[2]``, 5 s
     - FAIL at the ``write_addr_b`` invariant, step 9; ``B_ADDR`` differs with ``B_MEN`` high at step 31 (7 s)
   * - ``fft_engine_288_cone_bad``
     - ``magnitude_bin`` takes ``write_addr_a ^ write_addr_b``
     - not used
     - the cone check fails, as ``mag_bin`` is reached

The bounded run of ``gas_lines_140_bad`` holds the inputs that take no part in a sweep's end and its processing (``acq_en`` high, no BIST, no trailer handshake, no host read or freeze, and a channel's last magnitude on every cycle), and checks from step 36 on, since the difference shows only when processing ends. Run from step 0 with free inputs it was still at step 20 after two minutes, proving the equal copies step by step.

Misses
------

``gas_lines.v:77`` stays a miss. Run 14's argument stands: ``spectrum_peak`` reads ``line0_index`` once per sweep, an even number of cycles after the last gas point taken, and only the stream pipeline from the pops on fixes that parity. The checker was run once more on the whole partition, the mutant against the synthesized netlist of the fixed RTL, with 600 s, and was undecided at 484 s (``mutant_proof_gas_lines_77`` in the tools folder's make file). The netlist was synthesized again for this run, and its own equivalence to the RTL was not checked again. The unit of ``gas_lines.v:140`` cannot decide it, because its gas points are free and may come on any cycle. A bounded check of that unit with the mutant, made by hand from the miter of ``gas_lines.v:140`` and not committed, looked for a difference at the outputs from step 56 to 80 and had no answer at step 56 when stopped at 600 s. It therefore shows nothing either way. No proof of the whole partition was attempted in SymbiYosys.

Not done
--------

The older faulty cases and the three proofs of run 14 were not run again. The mutants' scores of runs 11 and 15 are unchanged, since the draw was not run again, and no sign-off was run. Budgets beyond 600 s were not tried. The macro property that the proof of ``fft_engine.v:288`` rests on is taken from the models, not shown on the macro.
