radome_fsi 17: the restart fix and the fill margin
==================================================

The bench run ``restart_end`` (run radome_fsi_14) showed a fault of the frozen RTL. A ``sweep_start`` whose frame word is popped two cycles before a sweep's last record write ends that sweep short, but the record writer still takes the words that reach it up to a cycle after ``sweep_abort``, and the last record write was then taken as the full end of the new sweep. The old sweep was transformed, its short trailer carried the new sweep's number, and the chip stayed in processing until the next reset, because the aborted sweep's gas lines never became ready (design review R18). The specification already gives the outcome of a ``sweep_start`` during acquisition, so only the RTL changed. Commit 10e5307 has the sweep controller take no full end in the two cycles after a short end, which costs two flops. On the fixed RTL::

    restart_end          BENCH PASS
    restart_end_early    BENCH PASS
    signoff --only lock,design,bench,coverage: 4 passed, figures unchanged
                         (frame 16, distance 12,766, latency 32, BIST 10,253 cycles)

Placed with other gaps, the frame word lands 18 cycles after the last completing pop, before the fault's window, or 26 and 28 cycles after it, once the record is complete. There the sweep ends in full and the new start is refused, which the run, written for a short end, reports as wrong trailer words. Only even gaps occur, since frame words are popped on slots.

The release build of commit af002d6, in a fresh clone with an empty build folder, gave SIGNOFF PASS at both levels. The new synthesis netlist differs in more than the two flops (31,884 cells against 31,973), and the partition's worst setup fell from +0.337 to +0.119 ns. ``make signoff`` then stopped at the partition's timing under the chip's fill, which it must pass:

::

    mode   corner check    before    after   change  worst path with fill
    func   slow   setup     0.103   -0.035   -0.138  adc_data[0] -> u_rec2.wdata_reg[1]$_DFF_PN0_/SCD
    func   slow   setup  clk_core          0.223   -0.020   -0.243
    FAIL after func slow setup: slack -0.035 ns

The first path runs from the scan input of chain 0 through the input buffer and a hold cell of 0.93 ns to the chain's first flop, beside ``u_rec2``. It is timed in ``func`` by the ADC port budget, and the hold cell, which shift mode needs, stands outside the macro's pin channel, so both it and the input buffer drive long wires that the fill makes slower. The second is the FFT's twiddle decode, whose fanout buffers were of the smallest size and whose capture clock comes through the datapath clock gate 0.27 ns before the launch.

The cause of both misses is that the flow repairs against parasitics without the fill, which adds 15.3% of wire capacitance. The ECO stage now repairs setup with 0.3 ns to spare (commit 66f7dd6), and the router's repair is told to price slack higher against area for it (commit 2280cf0, *Tools*). With the default price the repair stopped after eight resizes. Judged on the ECO's own extraction and then under the fill:

=========================== ============ ============
figure                      af002d6      2280cf0
=========================== ============ ============
cells added by the ECO      1,049        2,042
``clk_core``, no fill       +0.223 ns    +0.743 ns
ADC budget paths, no fill   +0.103 ns    +0.125 ns
worst setup with fill       -0.035 ns    +0.093 ns
worst hold with fill, shift +0.149 ns    +0.093 ns
routing DRC after the ECO   0            0
=========================== ============ ============

Sign-off's slack, electrical, routing, antenna and placement checks passed on the new layout before the release build started. The mutants' draws of af002d6 left four survivors at the partition (28/30, 18/20) and three at the chip (29/30, 18/20). ``gas_lines.v:140`` still survives the draw, since sign-off does not run ``restart_end``.
