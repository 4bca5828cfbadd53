radome-fsi design review
========================

The plan was reviewed against the requirements by readers who had no part in it. They worked concrete cases through it and reported only faults that they could show. The plan was then corrected, and the specification carries every fix below. The last column names the test or run that covers each finding. Bench runs are those of the chip testbench (*radome-fsi testbench*). Findings R18 and R19 are not the review's. R18 was found after the RTL freeze by the bench run ``restart_end``, in a case that the specification already settles, so its fix is in the RTL alone (run radome_fsi_17). R19 was found after release 1.0 by reading the stream pipeline for a mutant proof, and shown by the bench run ``start_edge_pop``. The specification had left open the cycle of the start edge, and now says that the slot rule holds from it (run radome_fsi_20).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The ADC clock runs 100 ppm fast. With pops limited to one every second cycle even outside a sweep, the FIFO gains 5,760 words a second and overflows in the second 2 ms sweep. With the synchronizers' lag, 16 entries overflow within one sweep (2 + 11.5 + 1 + 2.5 = 18).
     - serious
     - 32 entries. Outside a sweep the FIFO is popped on every cycle down to two entries and realigned on ``adc_frame``.
     - bench runs ``ppm_fast`` and ``ppm_slow``: 2 ms sweeps with the ADC clock 100 ppm off, no overflow, no lost word, model match
   * - R2
     - The host reads a spectrum buffer while the split pass writes it on every cycle. SPI mode 0 cannot wait, and a full read (1.64 ms at 20 MHz) outlasts the 0.5 ms between sweeps, so a read mixed sweeps within one word.
     - serious
     - Host read first, write held in a four-entry buffer. A freeze bit stops magnitude writes while distances are still computed, and the sweep number of the held spectrum is readable.
     - bench run ``spectrum``: reads during the split pass and a frozen spectrum read across a later sweep, against the model and ``SPEC_SWEEP``
   * - R3
     - BIST is started 30 us after processing ends and finishes 873 cycles after the next ``sweep_start``, which was accepted. The first 27 points went to macros in BIST mode, and four distances came out wrong without a flag.
     - serious
     - ``sweep_start`` during BIST is refused (``SWEEP_REFUSED``). BIST starts only with acquisition disabled and no processing, and leaves the buffers cleared.
     - bench run ``events``: ``sweep_start`` during BIST, BIST start during acquisition and during processing
   * - R4
     - A sweep with 1,016 usable crossings never reaches 1,024 points, so there is no transform, no trailer and no defined outcome for the next ``sweep_start``.
     - serious
     - ``sweep_start`` during acquisition ends the sweep short: sticky flag, no transform, trailer marked invalid, and the new sweep starts.
     - bench run ``events``: a short sweep followed by a full one
   * - R5
     - In scan capture (``test_mode`` 1, ``scan_en`` 0) the ADC-to-core, SPI-to-core and core-to-east paths become same-clock paths with about 0.2 ns of data delay. No mode timed them, so hold failed with ordinary skew.
     - serious
     - The ``shift`` constraints leave ``scan_en`` free, so shift and capture are both timed at 25 MHz at both corners and repaired.
     - sign-off timing in ``shift`` at both corners; the scan shift and capture simulation on the routed netlist
   * - R6
     - The SPI reset was released by SCLK edges and lost two bits of the first transaction, and a transaction aborted mid-byte misframed every later one.
     - minor
     - The SPI state is cleared asynchronously while ``spi_cs_n`` is high.
     - bench run ``spi``: the first transaction after reset, and an aborted transaction followed by a full one
   * - R7
     - Registers drive the SRAM address and data pins directly, with hold slack of about -0.62 ns (slow) and -0.27 ns (fast) on 730 pins, because the macros' hold times exceed a register's clock-to-output. Repair with delay cells would put about 1,100 cells into pin channels that are already 77 to 97% full.
     - serious
     - The macro clock pins are fed about 0.7 ns early at the slow corner. The remaining hold is repaired outside the pin channels, and the area estimate holds 1,000 hold cells.
     - sign-off hold at both corners in every mode; the project's SRAM path report (setup slack at least 0.43 ns, hold met)
   * - R8
     - The floorplan table did not fit: 1,512 um of columns in a 1,500 um core, the spectrum row ending above the core, overlapping regions and a record channel closed on its east side. Metal5 is horizontal, so no signal crosses a macro from north to south.
     - serious
     - Table redrawn with a 240 um front end, corridors of 60 and 57 um, halos of 10 um facing corridors, the spectrum row inside the core and the record channels open to the east.
     - floorplan check in CI (macros inside the core, halos, channels, orientation, pin sides); placement and global route without overflow
   * - R9
     - The first FFT stage needs two words of one single-port record macro for each butterfly, and the split pass writes two bins into one single-port spectrum macro, so neither runs at one operation a cycle. The budget assumed 12,000 cycles.
     - minor
     - Both passes run at half rate. The budget is 3,200 cycles a transform and 12,900 for four.
     - bench figure ``distance_cycles`` at most 24,000
   * - R10
     - At 20 MHz, 25 ns lie between the last address bit and the first data bit, against 26 to 43 ns to synchronize the request and read a register or a spectrum word.
     - minor
     - An 8-bit dummy field (400 ns at 20 MHz) lies between address and data.
     - bench run ``spi``: back-to-back register and spectrum reads at 20 MHz
   * - R11
     - Into 10 pF only ``sg13g2_IOPadOut30mA`` keeps its transition within 2.5 ns (the 16 mA cell takes 3.75 ns). The east margins left out uncertainty and derate; about 1.9 ns (setup) and 3.5 ns (hold) remain.
     - minor
     - ``sg13g2_IOPadOut30mA`` on every east output, the clock included, and the margins restated.
     - sign-off electrical and port timing at the chip
   * - R12
     - After 12,900 cycles of processing only about 1,700 cycles of the 24,883-cycle flyback remain, so a BIST run cannot follow processing in the same flyback.
     - minor
     - BIST is run with the chip idle, and its 10,300 cycles fit one flyback.
     - bench figure ``bist_cycles`` at most 20,000
   * - R13
     - An SPI write can be lost when ``spi_cs_n`` rises right after the last bit. At 20 MHz the last bit is sampled at 0 ns and ``spi_cs_n`` may rise at 25 ns, while a two-flop synchronizer and the register write take the word on the third core edge, 17.4 to 26.0 ns later. In about 12% of clock phases the word was already cleared.
     - serious
     - Each completed write word and its request toggle are copied into holding registers that ``spi_cs_n`` does not clear, and stay stable until the core has taken them.
     - bench run ``spi``: a write with ``spi_cs_n`` rising right after the last bit, over many SCLK-to-core phases
   * - R14
     - The host sets the freeze bit 7,000 cycles after a sweep ends, while processing runs. Channels 0 and 1 of the new sweep are already written and channels 2 and 3 still hold the old sweep, so the single sweep number is wrong for half the data, and a freeze during a split pass mixes bins of one channel. About 22% of freezes at random times failed.
     - serious
     - A change of the freeze bit takes effect only while no sweep is processed, and ``STATUS.FROZEN`` shows when the freeze is in effect.
     - bench run ``spectrum``: freeze set and cleared during processing
   * - R15
     - A ``sweep_start`` arrives after channel 3's first stage has read its record and before the trailer's last word has left. The records are free by then, but a sweep begun there would send stream words while the trailer leaves, and the host would lose the trailer's framing.
     - serious
     - Processing lasts until the trailer's last word has left, and a ``sweep_start`` during processing is refused with ``SWEEP_REFUSED``. The 12 trailer words leave in consecutive slots with no stream word between them.
     - bench run ``events``: ``sweep_start`` 11,000 cycles after the last stream word and again while the trailer leaves, both refused with ``SWEEP_COUNT`` unchanged; the east monitor's check of 12 consecutive trailer words
   * - R16
     - A sweep that ends short has no transform. Unless its trailer is marked, the host cannot tell it from that of a processed sweep with invalid distances, and would take stale ``SPAN`` and ``DIST`` values for the short sweep.
     - minor
     - The short trailer carries its own sweep number, ``SHORT`` 1 and every other bit 0, with zero span and distances. A short sweep leaves ``SPAN``, ``DIST`` and the spectrum buffers unchanged and sets ``SHORT_SWEEP``.
     - bench runs ``events`` (a sweep cut by the next start, and 67 short sweeps on idle frames whose numbers pass 64) and ``resets`` (a sweep cut by ``ADC_RESET``): every short trailer word and the result registers
   * - R17
     - ``rst_n`` falls in the middle of an SPI frame and rises before ``spi_cs_n`` does. If the port resumed with a cleared bit counter, a later data bit would be taken as a command or address bit, and a write could land on another register.
     - serious
     - The SPI domain is reset with the core, and a frame in progress or begun while the core is in reset is ignored until ``spi_cs_n`` rises. The port counts as out of reset once ``spi_cs_n`` has been seen high after the core reset ends.
     - bench run ``resets``: a burst write and a burst read cut by ``rst_n`` (no register written, ``spi_miso`` low for the rest of the frame) and a frame begun in reset
   * - R18
     - A ``sweep_start`` whose frame word is popped two cycles before the sweep's last record write. The restart ends the sweep short, but the record writer still takes the words that reach it up to a cycle after the abort, and the last record write then counted as the full end of the new sweep. The old sweep was transformed, its short trailer took the new sweep's number, and the chip stayed in processing until the next reset, since the aborted sweep's gas lines never became ready. It needs two empty FIFO slots just before the last record write, which an ADC at 36% of its rate for two cycles gives.
     - serious
     - The sweep controller takes no full end in the two cycles after a sweep ended short, since a record completed there is the old sweep's. The sweep ends short as the specification gives, and the new sweep acquires.
     - bench run ``restart_end`` (``make restart_end``, run in ``make signoff``), and ``restart_end_early`` with the frame word four cycles earlier
   * - R19
     - A synchronized ``sweep_start`` edge comes in the cycle in which the idle rule pops the frame word, and the ADC phase puts idle pops off the east slots. The word begins the sweep in the next cycle, but the sample delay takes words only on slot cycles, so the frame word and its first-sample flag were lost. The interpolator never restarted, no record was written and the sweep never ended: the chip stayed in acquisition until the next ``sweep_start`` or reset, while stream words still left. By this reasoning about one sweep in 32 started at a random time is lost.
     - serious
     - The slot rule holds from the cycle of the synchronized start edge, so the frame word that begins a sweep is always popped on a slot. The specification says so.
     - bench run ``start_edge_pop`` (``make start_edge_pop``, run in ``make signoff``); the RTL before the fix fails it, and with ``+unchecked=1`` it ends at the watchdog

Checked and found sound
-----------------------

The east port's quarter-phase scheme, the point schedule with four taps, one east slot for each completing capture, the use of both ports of the work banks, the SRAM read-path setup (1.1 to 1.3 ns before the 0.43 ns kept), the ADC and SPI port budgets, the single-cycle phase loop (about 6.5 ns with derate), the pad counts against the die, and the split of the IR-drop limit (an estimate from activity, not from a workload run).
