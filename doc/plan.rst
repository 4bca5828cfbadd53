radome-fsi specification
========================

radome-fsi is the signal processor of a swept-laser absolute-distance sensor. An external ADC delivers eight interleaved 12-bit streams at 7.2 MS/s each. The chip turns the reference interferometer's I and Q into unwrapped optical phase, resamples the gas-cell channel and four measurement channels at every crossing of a uniform phase grid, and streams the resampled words to the host FPGA. During the laser flyback it transforms each channel's record of 1,024 points into a distance and sends the four distances and the sweep's frequency span after the stream.

The chip is built in IHP SG13G2 with its standard cells, 3.3 V I/O cells and 512x32 SRAMs. The core clock is 115.2 MHz (8.68 ns) at the slow corner (1.08 V, 125 C). The port-level behaviour, the SPI frame and the register map are given in the interface description (*radome-fsi interface*).

Levels
------

============== ================================================================== ==========================
level          contents                                                           sign-off configuration
============== ================================================================== ==========================
``radome_fsi`` chip top: 58 bonded pads, corners, fillers, seal ring, fill,        ``signoff/radome_fsi.toml``
               one instance ``u_core`` of ``fsi_core``
``fsi_core``   hardened partition: all logic and all eight SRAMs                   ``signoff/fsi_core.toml``
============== ================================================================== ==========================

The partition is hardened once and placed in the middle of the pad ring. Its outline is the chip's core, so the core utilization (52% at RTL freeze) and the aspect ratio (about 1.3 tall to 1 wide) apply to it.

Revisions
---------

Revision 3.0 is the design as hardened and handed off. It carries the function of revision 1.3, spare cells placed in its layout and a metal revision field in ``ID``, so that its next small change can be made in the metal layers alone (*fsi_core layout*, *Spare cells*). Revision 2.0 brought the spare cells and the field. Revision 3.0 mends its sweep control, which lost a ``sweep_start`` edge at the full end of a sweep and the trailers of short sweeps that ended close together, and the SPI port's release from reset (*Sweep control*, *radome-fsi interface*, *SPI port*), and is laid out again on the same outline, pins, macro places and grid. Revision 1.2 was the first hand-off. Revision 1.3 added one event for the host as a functional ECO on the routed revision 1.2 partition: ``EVENTS.SPAN_BAD`` is set with ``SWEEP_DONE`` when a processed sweep's span is bad, ``IRQ_EN`` grows to eight bits and resets to 0xFF (*radome-fsi interface*, *Registers*).

``ID`` holds the product code in bits 31:8 (0x465349, "FSI"), the base layout's revision in bits 7:4 and the metal revision in bits 3:0. Revision 3.0 reads 0x46534930. Each metal revision bit comes from a pair of tie cells that stand side by side in the layout, and the bit is wired to the low one. A metal revision rewires bits 3:0 and changes no other bit of ``ID``. A change that needs new base layers starts a new base revision, which sets bits 7:4 in the RTL. Revision 2.0 read 0x46534920. The IDs of revisions 1.2 (0x46534931) and 1.3 (0x46534932) predate the fields.

============== =========== ============================================ ======================================= ===============================
revision       ``ID``      sources                                      layout                                  sign-off configurations
============== =========== ============================================ ======================================= ===============================
1.2            0x46534931  commit e766564                               the full flow                           ``fsi_core``, ``radome_fsi``
1.3            0x46534932  commit 84251fa, with the patches in          the ECO stage on the routed 1.2         ``fsi_core_eco``,
                           ``eco/``                                     partition; the 1.2 chip around it       ``radome_fsi_eco``
2.0            0x46534920  commit 38a3680                               the full flow, with spare cells         ``fsi_core``, ``radome_fsi``
3.0            0x46534930  ``rtl/``, ``tb/``, ``model/``                the full flow, with spare cells         ``fsi_core``, ``radome_fsi``
============== =========== ============================================ ======================================= ===============================

Revisions 1.2 and 1.3 are built again from a checkout of their commits with ``make release``. In revision 3.0 the ECO stage stays in the flow for the next change, started from the routed revision 3.0 partition. A change in the metal layers alone uses only the spare cells and the revision ties, so it keeps every port, pin, the outline, the placement of every cell and the clock tree. A spare flop that is put to use joins the scan chain of its neighbours, and the chains stay within 5% of each other.

Clocks
------

============ ============================================= =========== =============================================
clock        source                                        period (ns) drives
============ ============================================= =========== =============================================
``clk_core`` port ``clk_core`` (south)                     8.68        all core logic and all SRAM clock pins
``adc_clk``  port ``adc_clk`` (west)                       17.36       ADC capture registers, FIFO write side
``spi_sclk`` port ``spi_sclk`` (north)                     50.0        SPI shift register and bit counter
``east_div`` divide-by-2 register on ``clk_core`` rising   17.36       the forwarded clock
             edges, defined on the clock buffer after it
``east_q90`` ``east_div`` retimed by a register on         17.36       east data and valid output registers
             ``clk_core`` falling edges
``east_clk`` generated clock on output port ``east_clk``   17.36       reference of the east port budget
``scan_clk`` port ``clk_core``, ``shift`` mode only        40.0        every scan flop, through the test clock muxes
============ ============================================= =========== =============================================

``adc_clk`` and ``spi_sclk`` are asynchronous to ``clk_core``. The two east clocks are derived from ``clk_core`` and have a fixed phase to it.

Clock structure
~~~~~~~~~~~~~~~

The clock cells are instantiated at the top of ``fsi_core`` through wrapper modules, so that the constraints can name their pins. Each wrapper contains exactly one kit cell named ``u_cell``.

===================== ================ ========================== =============================================
instance              wrapper          kit cell                   function
===================== ================ ========================== =============================================
``u_clk_adc_mux``     ``clock_mux``    ``sg13g2_mux2_2``          ``adc_clk`` in functional mode, ``clk_core``
                                                                  in test mode
``u_clk_spi_mux``     ``clock_mux``    ``sg13g2_mux2_2``          ``spi_sclk``, or ``clk_core`` in test mode
``u_east_div_buf``    ``clock_buffer`` ``sg13g2_buf_4``           output of the divide-by-2 register; the
                                                                  ``east_div`` clock is defined on its ``X``
``u_east_q90_buf``    ``clock_buffer`` ``sg13g2_buf_4``           output of the falling-edge retiming register
``u_clk_east_mux``    ``clock_mux``    ``sg13g2_mux2_2``          ``east_q90``, or ``clk_core`` in test mode
``u_east_clk_buf``    ``clock_buffer`` ``sg13g2_buf_4``           drives port ``east_clk`` from ``east_div``
===================== ================ ========================== =============================================

The divide-by-2 register ``east_div_reg`` toggles on every ``clk_core`` rising edge after reset. The retiming register ``east_q90_reg`` samples ``east_div`` on ``clk_core`` falling edges, so ``east_q90`` rises half a core cycle after ``east_div``. Clock gates use ``sg13g2_slgcp_1`` through the wrapper ``clock_gate`` (``GATE`` from the unit's enable, ``SCE`` from ``scan_en``). Synchronizers use the wrapper ``sync_2ff`` (two flops) and reset synchronizers the wrapper ``reset_sync``. The chip select's synchronizer uses ``sync_clear``, two flops whose first stage ``spi_cs_n`` low also clears (see *radome-fsi interface*, *SPI port*).

Timing at the east port
~~~~~~~~~~~~~~~~~~~~~~~

The east data launch a quarter of the forwarded period after the forwarded clock edge. Half a period (8.68 ns) is 20 ps short of the 8.7 ns output delay, so a launch on the opposite edge cannot meet setup. With the quarter phase the ideal margins are 4.34 ns for setup and 3.34 ns for hold; uncertainty, 5% derate on the two pad paths of about 4 ns and the quarter-phase register's own tree leave about 1.9 ns and 3.5 ns. Every east output, the clock included, uses ``sg13g2_IOPadOut30mA``, because it is the only output cell whose transition into 10 pF stays within 2.5 ns.

Modes
-----

========= ============= =========== ============= ==========================================
mode      ``test_mode`` ``scan_en`` BIST enable   clocks
========= ============= =========== ============= ==========================================
``func``  0             0           0             ``clk_core``, ``adc_clk``, ``spi_sclk``,
                                                  ``east_*``
``shift`` 1             free        free          ``scan_clk`` only
``bist``  0             0           1             as ``func``
========= ============= =========== ============= ==========================================

The ``shift`` constraints leave ``scan_en`` free, so that capture as well as shift is timed at 25 MHz at both corners. In test mode every domain runs on ``clk_core``, so paths that are asynchronous in ``func`` (ADC to core, SPI to core, core to the east registers) become same-clock paths that need hold repair. ``adc_clk`` and ``spi_sclk`` clock nothing in test mode and the tester holds them low, which the chip's ``shift`` constraints state by case analysis. The BIST enable is the register ``bist_en_reg`` in ``mbist_ctrl``. It drives every macro's ``A_BIST_EN`` and ``B_BIST_EN``, and each mode's constraints hold it by case analysis. In test mode the asynchronous resets come straight from ``rst_n`` and the clock gates are open while ``scan_en`` is high.

Resets
------

``rst_n`` is asynchronous. Each domain asserts its reset at once and releases it through its own two-flop reset synchronizer.

============ ================================== ==============================================================
domain       reset                              effect
============ ================================== ==============================================================
core         ``rst_n``                          every core register, the east registers and the FIFO read side
                                                return to their reset values; ``east_clk`` stays low
ADC          ``rst_n`` or ``CTRL.ADC_RESET``    capture registers and FIFO write side cleared; no word is
                                                written while the reset is held
SPI          core reset or ``spi_cs_n`` high    shift register and bit counter cleared; a frame that begins
                                                while the core is in reset is ignored until ``spi_cs_n`` rises
============ ================================== ==============================================================

``CTRL.ADC_RESET`` is the reset of the ADC domain alone. While it is set, the FIFO is empty, the core side sets its read pointer to the synchronized write pointer, and the sweep controller treats acquisition as disabled, so a running sweep ends short (see *Sweep control*). A reset of the SPI domain alone is a frame cut short by ``spi_cs_n``: the partial frame is dropped, and no write takes effect. Completed writes are copied into holding registers that ``spi_cs_n`` does not clear, so a write whose last bit is followed at once by ``spi_cs_n`` rising still reaches the register file.

Data path
---------

The ADC sends one word per ``adc_clk`` cycle, with ``adc_frame`` high on slot 0. Every word is 12-bit two's complement.

==== =======================================
slot content
==== =======================================
0    reference interferometer I
1    reference interferometer Q
2    gas-cell transmission
3    laser power
4-7  measurement channels 0 to 3
==== =======================================

One frame is 8 ADC cycles, which is 16 core cycles. Sample index *n* below counts frames from the start of the sweep (frame 0).

Capture and slot reader
~~~~~~~~~~~~~~~~~~~~~~~

``adc_capture`` registers ``adc_data`` and ``adc_frame`` on ``adc_clk`` and writes them, one entry per cycle, into a 32-entry asynchronous FIFO with Gray-coded pointers. The write pointer reaches the core through a two-flop synchronizer. ``slot_reader`` pops the FIFO in the core domain. During a sweep, and from the cycle of a synchronized rising edge of ``sweep_start`` on, it pops one word on each cycle that ``east_slot`` marks (every second core cycle, the cycle on which ``east_div`` rises), provided the synchronized count is at least one. When the FIFO is empty at a slot, the slot is skipped, which only delays later words. Outside a sweep the words are discarded, and the FIFO is popped on every cycle until two entries remain. Since the slot rule holds from the start edge, the frame word that begins a sweep is always popped on a slot, even when it is popped in the cycle of the edge. The pop is the core-domain capture from which the resampled latency is counted. The slot number of each word comes from a counter that is realigned on every word with the frame bit set. From two entries, the 32 entries absorb a clock offset of 100 ppm over a 2 ms sweep with the synchronizers' lag. A write into a full FIFO is dropped and sets the sticky error ``FIFO_OVERFLOW``.

Phase
~~~~~

``cordic_phase`` is a pipelined CORDIC in vectoring mode, one stage an iteration, fed once a frame with I and Q of frame *n*. All shifts are arithmetic (floor).

1. Pre-rotation: if I < 0, then x = -I, y = -Q, z = 32768; else x = I, y = Q, z = 0.
2. x and y are extended to 20-bit signed values and multiplied by 64.
3. For i = 0 to 15: if y >= 0, then x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A[i]; else x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A[i]. z is kept modulo 65536.
4. The phase p[n] is z, a 16-bit unsigned value in units of 1/65536 turn.

A[i] = round(65536 * atan(2^-i) / (2 pi)), rounded half away from zero: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Unwrapped phase and grid
~~~~~~~~~~~~~~~~~~~~~~~~

``phase_grid`` forms d[n] = p[n] - p[n-1] modulo 65536, read as a signed 16-bit value, for n >= 1. The accumulator acc is 32-bit signed, starts at 0 at frame 0 and adds d[n] in the cycle in which d[n] is formed. The next grid point G starts at ``GRID_STEP`` (register, 16 bits, nonzero). A crossing lies in the interval (n-1, n) when acc_old <= G < acc_new, where acc_old and acc_new are the accumulator before and after adding d[n]. On a crossing, G advances by ``GRID_STEP`` and the point index k advances by one. The accumulation, the comparison and the grid update close in one cycle, because the crossing decision selects the interpolation window for the channel slots that follow.

The input is specified to give at most one crossing in two sample intervals. If a crossing follows one in the previous interval, the point is still made and the sticky error ``GRID_ERROR`` is set. If G + ``GRID_STEP`` <= acc_new as well (a second grid point in the same interval), one point is made, ``GRID_ERROR`` is set and G becomes acc_new + ``GRID_STEP`` in place of G + ``GRID_STEP``, so that the grid restarts from the current phase and does not stall. If d[n] <= 0, no crossing is found in that interval. A tap whose sample lies before frame 0 reads 0, and crossings after point 1,023 make no point.

The fractional position of a crossing in (n-1, n) is mu = floor(64 * (G - acc_old) / d[n]), a 6-bit unsigned value (0 to 63), computed by a restoring divider.

Gas normalization
~~~~~~~~~~~~~~~~~

``gas_normalizer`` forms one quotient a frame, when the power sample of frame *n* arrives: g[n] = trunc(gas[n] * 4096 / power[n]), truncated toward zero and saturated to -8191 to 8191. If power[n] <= 0, g[n] = 8191. g is a 14-bit signed value.

Interpolation
~~~~~~~~~~~~~

``interpolator`` resamples the normalized gas channel and channels 0 to 3 with ``TAPS`` taps (a parameter from 2 to 6, and the chip is built with 4). Channel samples are first widened to 14 bits: x[n] = 4 * sample[n]. The gas channel uses g[n] as it is. For a crossing in (n-1, n) with fraction mu, the taps sit at the sample indices n - 1 + o_t for t = 0 to TAPS - 1, where o_t = t - floor((TAPS - 1) / 2). With four taps these are samples n - 2, n - 1, n and n + 1.

The coefficients are Lagrange weights for the nodes o_t evaluated at u = mu / 64:

    c_t(mu) = product over s /= t of (u - o_s) / (o_t - o_s)

and are stored as C_t(mu) = round(16384 * c_t(mu)), rounded half away from zero, 18-bit signed. The output is

    y = sat14((sum_t C_t(mu) * x[n - 1 + o_t] + 8192) >>> 14)

where sat14 saturates to -8191 to 8191. The value -8192 never occurs in the stream, because it marks the trailer (see *radome-fsi interface*, *East port*). The coefficient table is generated by ``model/gen_coeff.py`` into ``rtl/interp_coeff_rom.v``, and the reference model computes it with the same formula.

A point is complete when the last tap's sample of a channel has been popped. With four taps that is sample n + 1, from the frame after the crossing was found. The gas word is completed by the power sample (slot 3), the channel words by slots 4 to 7.

Resampled latency
~~~~~~~~~~~~~~~~~

Every resampled word is placed on the east pads exactly L = 32 core cycles after the pop of the sample that completes it. Precisely, if the completing sample is popped at core rising edge P, the east port's slot register takes the word at core rising edge P + 32 and the pads change at the following falling edge, when ``east_q90`` rises. Pops of a sweep fall on ``east_slot`` cycles and L is even, so each word meets an east slot. The five words of a point (gas, then channels 0 to 3) leave in five consecutive slots, unless the FIFO ran empty at one of their pops. All words pass through a pipeline of the same length, so no word waits for a free slot. The longest computation is the gas word, whose quotient needs the power sample of the same frame.

The schedule below holds for every word, counted in core edges from the pop edge P of the completing sample. The gas quotient of the frame is ready at P + 14 (its divider starts at the power sample's pop and saturates early when the quotient cannot fit), and the coefficients of a crossing found from slot 1 are loaded 21 edges after that pop, so with four taps both are ready before the word's interpolation starts at P + 18. With two or three taps a point completes in its crossing's own frame, and the gas word then has one cycle of margin.

================== ==================================================
edge               step
================== ==================================================
P                  pop register
P + 1 to P + 17    sample delay of nine stages, moving on every
                   second edge
P + 18             interpolator input
P + 19             operand registers
P + 20, P + 21     products, in two passes
P + 22             sum with rounding
P + 23             saturated word
P + 24 to P + 30   word delay of four stages
P + 31             stream word register
P + 32             east port slot register
================== ==================================================

Record writer
~~~~~~~~~~~~~

``record_writer`` packs two resampled words of a channel into one 32-bit word of that channel's record buffer: point k goes to word k >> 1 of ``u_rec<c>``, in bits 15:0 for even k and bits 31:16 for odd k, sign-extended from 14 to 16 bits. A record word is written once both of its points are known. The sweep ends when point 1,023 has been written to all four buffers.

Gas lines and span
~~~~~~~~~~~~~~~~~~

``gas_lines`` follows the stream of normalized, resampled gas words g_k during the sweep and finds the minimum inside each of two windows (``GAS_WIN0``, ``GAS_WIN1``: start and length in points, the window lying within points 1 to 1,022). For a tie the lowest index wins. With a = g[m-1], b = g[m], c = g[m+1] around the minimum m, the interpolated position is

    pos = 256 * m + delta,  delta = three_point(-a, -b, -c)

where three_point(a, b, c) = 0 if den = 0, else sign(num) * floor(\|num\| * 256 / den) clamped to -128 to 128, with num = c - a and den = 2 * (2b - a - c). The span is span = pos1 - pos0, in 1/256 grid points (18 bits unsigned). If pos1 <= pos0 the span is 0 and the trailer's ``SPAN_BAD`` bit is set. Since revision 1.3 the trailer of such a sweep also sets ``EVENTS.SPAN_BAD``.

Transform
~~~~~~~~~

After a full sweep, ``fft_engine`` transforms each channel's record in turn (channel 0 first). Record word j holds the complex input z[j] = x[2j] + i x[2j+1], with the real part in bits 15:0 and the imaginary part in bits 31:16. All products use twiddles W(m, N) = exp(-2 pi i m / N) stored as Wr = round(16384 cos), Wi = round(-16384 sin), rounded half away from zero, and a complex product (a * W) is ((ar Wr - ai Wi) >>> 14, (ar Wi + ai Wr) >>> 14), each sum formed exactly before the shift.

1. A 512-point radix-2 decimation-in-time FFT on bit-reversed input with 9 stages. In stage s (s = 1 to 9, half-span h = 2^(s-1)) each butterfly on a pair (a, b) at distance h with twiddle index j (0 to h - 1) forms t = b * W(j * 256 / h, 512), a' = (a + t) >>> 1 and b' = (a - t) >>> 1, per real and imaginary part. The result Z[k] is in natural order. Because the record holds 14-bit values, every stage stays within 16-bit signed parts.
2. The split pass forms the 1,024-point real-input spectrum for k = 0 to 511, with m = (512 - k) mod 512:
   Fe = (Zr[k] + Zr[m], Zi[k] - Zi[m]), Fo = (Zr[k] - Zr[m], Zi[k] + Zi[m]), P = Fo * W(k, 1024),
   Xr[k] = (Fe_r + P_i) >>> 1, Xi[k] = (Fe_i - P_r) >>> 1.
   Xr and Xi are 17-bit signed values.
3. The magnitude is M[k] = min(65535, max(\|Xr\|, \|Xi\|) + (min(\|Xr\|, \|Xi\|) >> 2) + (min(\|Xr\|, \|Xi\|) >> 3)).

The first stage reads the single-port record buffer and the split pass writes the single-port spectrum buffer, so both run at half rate. The other eight stages run one butterfly a cycle between the two-port work banks ``u_wb0`` and ``u_wb1``, reading one bank on both ports and writing the other on both ports.

Peak and distance
~~~~~~~~~~~~~~~~~

``spectrum_peak`` writes M[k] of channels 0 and 1 to ``u_spec0`` and of channels 2 and 3 to ``u_spec1`` (word k, even channel in bits 15:0, odd channel in bits 31:16), unless the freeze is in effect. It finds the largest M[k] with k inside ``PEAK_WIN`` (first and last bin, within 1 to 510; the lowest k wins a tie) and interpolates it:

    peak = 256 * k + three_point(M[k-1], M[k], M[k+1])

a 17-bit value in 1/256 bin. The distance is distance = min(2^28 - 1, floor(peak * span * ``SCALE`` / 2^24)), with ``SCALE`` a 16-bit register. When span is 0 the distances are 0 and marked invalid.

Sweep control
-------------

``sweep_ctrl`` holds the chip in one of four states: idle, acquisition, processing and BIST. A sweep starts at the first word with the frame bit set that is popped after a synchronized rising edge of ``sweep_start``, if ``CTRL.ACQ_EN`` is set and ``CTRL.ADC_RESET`` is clear. It ends when point 1,023 has been written. Processing then transforms the four records, computes the span and the distances, and hands the trailer to the east port. The state returns to idle when the trailer has been sent.

================================================ ====================================================================
event                                            outcome
================================================ ====================================================================
``sweep_start`` during acquisition               the current sweep ends short at the next frame, where the new sweep
                                                 starts: sticky ``SHORT_SWEEP`` set as it ends, no transform, trailer
                                                 marked invalid, and ``STATUS`` reads acquisition until that trailer
                                                 has been sent
``ACQ_EN`` cleared or ``ADC_RESET`` set during   the sweep ends short as above, and no new sweep starts
acquisition
``ACQ_EN`` cleared or ``ADC_RESET`` set during   processing goes on and sends its trailer
processing
``sweep_start`` during processing or BIST        refused, sticky ``SWEEP_REFUSED``
``sweep_start`` in the cycle in which the sweep  refused, sticky ``SWEEP_REFUSED``; the sweep ends full in that
ends full                                        cycle, so the edge meets processing
``sweep_start`` while a start is pending, while  refused, sticky ``SWEEP_REFUSED``; the running sweep goes on and
a short sweep's trailer is owed or leaving, or   no new sweep starts. A start still pending when ``ADC_RESET`` is
with ``ADC_RESET`` set                           set is refused alike
``sweep_start`` with ``ACQ_EN`` clear            ignored
BIST start during acquisition, processing or     refused, sticky ``BIST_REFUSED``, and a BIST run in progress goes
BIST, or with ``ACQ_EN`` set                     on. The request is judged with the ``ACQ_EN`` of the same ``CTRL``
                                                 write
host read of a spectrum buffer while the split   the read goes first; the write waits in a four-entry buffer
pass writes it
``CTRL.FREEZE`` changed during processing        the change takes effect when processing ends; ``STATUS.FROZEN``
                                                 shows the freeze in effect
freeze in effect                                 magnitudes are not written, distances are still computed;
                                                 ``SPEC_SWEEP`` keeps the sweep number of the held spectrum
FIFO full at a write                             the word is dropped, sticky ``FIFO_OVERFLOW``
FIFO empty at a slot during a sweep              the slot is skipped
================================================ ====================================================================

An edge that is taken leaves its start pending until the frame word of the new sweep is popped. Because an edge is refused while a short sweep's trailer is owed or leaving, at most one short trailer is owed when a sweep begins. After a restart the refusal lasts exactly 59 core cycles from the pop of the new sweep's frame word: the pop's own cycle, in which the old sweep ends short, 32 cycles until the drain of 31 cycles has run out, the cycle of the request, one cycle to the next east slot, 23 cycles for the trailer's 12 slots and the cycle that reports the trailer sent. A ``sweep_start`` whose synchronized edge comes 59 or more cycles after that pop ends the new sweep short in turn.

A sweep that ends short still sends every word whose completing sample was popped before the end, so its last point can be cut after any of its five words, while record writes and gas points stop at once. A ``sweep_start`` during processing or BIST sets ``SWEEP_REFUSED`` only when ``ACQ_EN`` is set, and is ignored otherwise. The gas windows are taken at the start of a sweep, and ``PEAK_WIN``, ``SCALE`` and the sweep number when processing starts. A ``GRID_STEP`` write applies from the next grid point on, also during a sweep. Span, distances, their validity and ``SPEC_SWEEP`` change together when processing ends.

A freeze request is applied only while no sweep is processed, because a freeze in the middle of processing would hold channels of two sweeps, and during a split pass even bins of two sweeps. The trailer of a short sweep is sent once the stream pipeline has drained, and before any word of a later sweep. With the new sweep's frame word popped at edge P, the slot register takes the owed trailer's words at edges P + 36 to P + 58, and the new sweep's first word at P + 70 at the earliest, since with four taps its first point needs three frames. A sweep that ends short by ``ACQ_EN`` or ``ADC_RESET`` before that trailer has left sends its own trailer after it, with its own number, and no sweep starts until both have left.

A whole spectrum takes 1.64 ms to read at 20 MHz, longer than the 0.5 ms between sweeps at the fastest crossing rate, so the host freezes the buffers to read one sweep's spectrum.

Memories
--------

============================ ======================================== ================================================ ======================
instances                    macro                                    user                                             access
============================ ======================================== ================================================ ======================
``u_rec0`` to ``u_rec3``     ``RM_IHPSG13_1P_512x32_c2_bm_bist``      ``record_writer`` writes during the sweep,       never both
                             (416.6 x 191.3 um)                       ``fft_engine`` reads during processing
``u_wb0``, ``u_wb1``         ``RM_IHPSG13_2P_512x32_c2_bm_bist``      ``fft_engine``, ping-pong
                             (685.5 x 219.8 um)
``u_spec0``, ``u_spec1``     ``RM_IHPSG13_1P_512x32_c2_bm_bist``      ``spectrum_peak`` writes one half with the        host read first
                                                                      bit mask; the host reads
============================ ======================================== ================================================ ======================

Each macro sits in a wrapper (``sram_sp_512x32`` or ``sram_tp_512x32``). The wrapper registers the request, address, write data and mask, which drive the macro pins directly, and captures ``A_DOUT`` (and ``B_DOUT``) in a register with nothing between the pin and its D input. A request presented in cycle c is registered at the end of cycle c, the macro reads at the end of cycle c + 1, and the capture register holds the read data in cycle c + 3. ``A_DLY`` and ``B_DLY`` are tied to 1. ``A_CLK`` and ``A_BIST_CLK`` are on one clock net. The wrapper also holds the BIST register stage, which registers the BIST controller's broadcast address, data and controls beside each macro. The BIST controller compares the capture register's output one cycle later, so no functional SRAM pin has a BIST or scan multiplexer in front of it. To save power, a macro port is enabled only for an access that its user asked for. A write never reads through, no read or write enable is set without the macro enable, and the BIST enables of a port stay low while its ``*_BIST_EN`` is low.

At the slow corner the macros' clock-to-output is 6.38 ns (single-port) and 6.56 ns (two-port). With 5% derate, 0.26 ns uncertainty and a scan flop's setup, 1.1 ns (two-port) to 1.3 ns (single-port) remains for wire and for the 0.43 ns of setup slack that every functional SRAM path must keep, so each capture register sits within about 100 um of its pin. The macros' input hold times are large (0.85 ns slow, 0.36 ns fast on address and data) against a register's clock-to-output of 0.35 ns and 0.13 ns. The macro clock pins are therefore fed from an earlier point of the tree, about 0.7 ns ahead of the registers at the slow corner, which the macros' negative input setup times absorb and the read path gains. Any hold that remains is repaired with delay cells outside the pin channels.

Memory BIST
-----------

``mbist_ctrl`` runs March C- on port A of all eight macros at once, then on port B of the two work banks:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with all-zero and all-one words, one operation a cycle, about 10,300 cycles in all against the 20,000 allowed. It is started by writing ``CTRL.BIST_START`` when acquisition is disabled and no sweep is processed. It reports pass or fail for each macro and the first failing address (the first in time order of the march, with the port), raises ``bist_done`` at the end and ``bist_fail`` if any macro failed. It leaves every buffer cleared. A run does not fit after processing in the same flyback (12,900 cycles of processing leave about 1,700 of the 24,883-cycle flyback), so BIST is run with the chip idle.

Test
----

Full scan: every flop is a scan flop (``sg13g2_sdfrbp_1`` and its relatives), in eight chains of equal length within 5%, stitched by placement from the scan inputs ``adc_data[7:0]`` to the scan outputs ``east_data[7:0]``. The last flop of chain i is the output register of ``east_data[i]``, so the scan output needs no multiplexer in the east output path. Negative-edge flops go at the head of their chain, and no chain ends on a synchronizer's first stage. Shift runs at 25 MHz from ``clk_core``.

Floorplan
---------

``fsi_core`` is 1450.56 um wide and 1886.22 um tall, which is 3,022 placement sites of 0.48 um by 499 rows of 3.78 um. The core is the whole outline. Utilization counts standard cells (fill, decap and tap excluded) and macros over the core area, and the outline is set from the placed area of the full design at RTL freeze:

=================================== =========================================
figure                              value
=================================== =========================================
placed standard-cell area           641,897 um2
macro area, eight SRAMs             779,620 um2
core area at 52% utilization        2,733,687 um2
core 1.3 tall to 1 wide             1450.1 x 1885.2 um
on the site and row grid            1450.56 x 1886.22 um, 51.95% utilization
=================================== =========================================

The macros are horizontal strips with their pins on one long edge. Metal5 is the only signal layer allowed over them and runs horizontally, so a signal can cross a macro from west to east but never from north to south. The macros therefore stand in two columns of face-to-face pairs whose pin channels open west and east, and vertical traffic uses three corridors: the front end, a corridor between the columns and a strip along the east edge. Halos are 10 um on a macro's pin edge and on the sides that face a corridor, and 20 um elsewhere. The spectrum row has no halo on the north edge.

The columns keep the macros' widths. West to east they are:

================================== ==========
column                             width (um)
================================== ==========
front end                          205.00
opening of the record channels     40.00
record column                      416.64
corridor                           60.00
FFT column                         685.49
east strip                         43.43
================================== ==========

The south band is 300 um deep. The macros stand on it, and the spectrum row is flush with the north edge, so the north-west region and the centre above the FFT column take what height remains. Macro corners are rounded to the site and row grid, and the table gives the placed figures.

================ ====================== ====================== ================================================
region           x (um)                 y (um)                 contents
================ ====================== ====================== ================================================
front end        0 to 205               0 to 1,886.2           ADC capture at the west pins, FIFO, CORDIC,
                                                               phase grid, normalizer, interpolator, gas lines
record column    245.2 to 661.9         298.6 to 1,264.9       ``u_rec3`` (MX), 80 um channel, ``u_rec2`` (R0),
                                                               40 um gap, ``u_rec1`` (MX), 80 um channel,
                                                               ``u_rec0`` (R0)
corridor         661.9 to 721.5         298.6 to 1,021.1       vertical wires between the columns
FFT column       721.5 to 1,407.0       298.6 to 1,021.1       ``u_wb1`` (MX), 283 um butterfly channel,
                                                               ``u_wb0`` (R0)
east strip       1,407.0 to 1,450.6     300 to 1,886.2         vertical wires to the east pins, east output
                                                               registers
spectrum row     534.2 to 1,407.8       1,693.4 to 1,884.8     ``u_spec0``, ``u_spec1`` (R0) side by side,
                                                               40 um apart, pins down
south band       205 to 1,450.6         0 to 300               resampled stream, spectrum peak and distance,
                                                               east port in the south-east, clock entry
centre           661.9 to 1,450.6       1,021.1 to 1,693.4     FFT control and twiddle table above ``u_wb0``,
                                                               BIST controller, spectrum write path
north-west       205 to 534.2           1,264.9 to 1,886.2     SPI and registers at the north pins
================ ====================== ====================== ================================================

The record channels open west to ``record_writer`` and east to the corridor and the FFT column. The spectrum row ends over the FFT column's east edge, so the east strip runs the full height. The BIST controller broadcasts address, data and controls to all eight macros through a register stage beside each macro.

Pins
~~~~

Each pin faces its pad. The chip spaces 20 lead slots evenly along each side between the inner corners of its pad ring, 100 um outside the partition, and centres each pad on its slot (*radome-fsi pads and bonding*). A pin on the west, south or east edge therefore stands opposite its pad, at the slot pitch of 104.3 um on the west and east edges and 82.5 um on the south edge, and the gaps in a row are those of the supply pads. The spectrum row covers the north edge opposite the north pads, so the seven north pins stand in pad order west of it. Pins on the west and east edges are on Metal3 and those on the north and south edges on Metal4, 0.3 by 1.0 um, on a routing track. Positions are pin centres from the partition's origin.

====== ======================================================== ======================
side   pins, in order of rising coordinate                      position (um)
====== ======================================================== ======================
west   ``sweep_start``, ``adc_frame``, ``adc_data[0]`` to       y 160.86 to 890.82
       ``adc_data[5]``
west   ``adc_clk``                                              y 1,099.56
west   ``adc_data[6]`` to ``adc_data[11]``                      y 1,308.30 to 1,829.94
south  ``clk_core``                                             x 601.44
south  ``rst_n``, ``test_mode``, ``scan_en``                    x 766.56 to 931.68
east   ``east_data[0]`` to ``east_data[6]``                     y 56.28 to 682.50
east   ``east_clk``                                             y 890.82
east   ``east_data[7]`` to ``east_data[13]``, ``east_valid``    y 1,099.56 to 1,829.94
north  ``bist_fail``, ``bist_done``, ``irq``, ``spi_miso``,     x 225.12 to 514.08,
       ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``                 48 um apart
====== ======================================================== ======================

Power grid
----------

The core supply (``VDD``, ``VSS``, 1.2 V) reaches the cells and macros on three layers:

============ ========== ============================================ ================================================
straps       layer      shape                                        joins
============ ========== ============================================ ================================================
rails        Metal1     0.44 um along every row                      the standard cells
core straps  TopMetal1  vertical, 2.2 um wide, 37.8 um pitch for     the rails, and the macro straps below them;
                        each net, ``VDD`` and ``VSS`` 18.9 um        they are the partition's supply pins
                        apart, 76 in all, the first at x = 16.53 um
macro        Metal5     horizontal, 2 um wide, 20 um pitch, across   each SRAM's Metal4 supply pins (``VDD!``,
straps                  each SRAM                                    ``VDDARRAY!``, ``VSS!``) to TopMetal1
============ ========== ============================================ ================================================

The chip joins the TopMetal1 pins from its horizontal TopMetal2 straps. Static IR drop is shared between the levels: 1.5% of the supply on each rail inside the partition, measured from its TopMetal1 pins, and 1.5% in the chip from the pads to those pins.

================================================ ============ ============
analysis                                         VDD          VSS
================================================ ============ ============
sign-off, workload power (27.3 mW), fed over     0.070 %      0.050 %
the TopMetal1 pin shapes
flow, typical corner, default activity, fed      0.18 %       0.32 %
every 5 um along the pins
================================================ ============ ============

Budgets
-------

======================================== ================================= =================================
budget                                   planned                           limit
======================================== ================================= =================================
cells                                    32,000                            about 32,000 (``TAPS``)
resampled word latency                   32 cycles                         at most 40, identical for every
                                                                           word
sweep end to fourth distance             about 12,900 cycles (four         24,000
                                         transforms of 3,200)
BIST run                                 about 10,300 cycles               20,000
functional SRAM path setup slack, slow   at least 0.43 ns                  0.43 ns
scan chain lengths                       8 x 700                           within 5%
IR drop                                  1.5% partition + 1.5% chip        3% per rail
======================================== ================================= =================================
