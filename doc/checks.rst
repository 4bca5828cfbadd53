radome-fsi project checks
=========================

Sign-off proves the partition's timing, layout and function against its limits, but it does not flush the scan chains, look for unknown outputs after reset or single out the SRAM paths that the memory plan depends on. Four checks of the project's own cover these, a fifth times the whole chip flat across the partition's edge, a sixth times the partition with the chip's metal fill in its parasitics, a seventh gives the power and static drop of every mode, where sign-off computes them for the workload alone, and two more hold the partition's timing views to their corners and to the flat timing. Each is a make target, writes its report under ``build/checks/``, and exits non-zero when it finds a fault or cannot run (a missing input, a crash, a time-out after 900 s or a line it cannot read). The checks read the flow's outputs and never start a flow stage themselves.

=============== ============================= ================================= ====================
target          input                         report                            faulty case
=============== ============================= ================================= ====================
``xcheck``      RTL and ``1_synth.v``         ``build/checks/xcheck.rpt``       ``xcheck_bad``
``scan_sim``    netlist of the latest layout  ``build/checks/scan_sim.rpt``     ``scan_sim_bad``
``sram_paths``  database of the latest layout ``build/checks/sram_paths.rpt``   ``sram_paths_bad``
``chains``      DEF of the latest layout      ``build/checks/chains.rpt``       ``chains_bad``
``flat_timing`` routed chip and partition     ``build/checks/flat_timing.rpt``  ``flat_timing_bad``
``view_delays`` the partition's timing views  ``build/checks/view_delays.rpt``  ``view_delays_bad``
``view_flat``   chip sign-off and flat rows   ``build/checks/view_flat.rpt``    ``view_flat_bad``
``fill_timing`` filled chip, routed partition ``build/checks/fill_timing.rpt``  ``fill_timing_bad``
``power_modes`` routed chip and partition     ``build/checks/power_modes.rpt``  ``power_modes_bad``
=============== ============================= ================================= ====================

``make checks`` runs the first four and ``view_delays``, ``make signoff`` runs ``flat_timing``, ``view_flat``, ``fill_timing`` and the bench runs ``restart_end``, ``restart_end_early``, ``start_edge_pop``, ``full_end_edge``, ``short_trailers`` and ``spi_reset_frame`` (*radome-fsi testbench*), with the faulty cases of the first, of ``fill_timing`` and of ``start_edge_pop`` (``make start_edge_pop_bad``, the sweep controller of release 1.0, which must end at the watchdog) and of the last three bench runs, after the chip's sign-off run, and ``make checks_bad`` runs their faulty cases and that of the east launch phase (below). ``power_modes`` and its faulty case run on their own, or in ``make release``, since their simulations take about 30 minutes. A faulty case passes only when its check fails for the planted reason. The layout is named by ``CHECKS_STAGE`` (``8_place_detail`` until the flow is routed), or file by file by ``CHECKS_NETLIST``, ``CHECKS_DB`` and ``CHECKS_DEF``. The timing check reads each corner's extracted parasitics, ``CHECKS_STAGE`` followed by ``_slow.spef`` and ``_fast.spef`` when the stage has them, or the files named by ``CHECKS_SPEF_SLOW`` and ``CHECKS_SPEF_FAST`` (``CHECKS_SPEF`` names one file for both). It fails when a SPEF leaves a driver unannotated. A driver with no load, such as a spare cell's output, has no net to extract and is counted apart (``scripts/annotation.tcl``). The checks use three threads (``CHECKS_THREADS``). The tools that run each step are listed in *Tools*.

Before these checks ``make signoff`` runs ``make signoff-proofs``, the proofs by induction that the mutant survivors change no output of their units (``make formal_proofs``, in ``proofs.mk``) with their faulty cases (``make formal_proofs_bad``) on ``rtl/``. ``FORMAL_RTL`` names the RTL folder that stands for ``rtl/`` in the units and mutants, so that an ECO's copy in ``build/eco_src/rtl`` can be proved with its own ``FORMAL_DIR`` and ``CONE_DIR``. A proof that ends other than proved, or a faulty case that ends proved, stops the sign-off.

The survivor ``sync_2ff.v:13`` takes the asynchronous reset from the first stage of ``u_spi.u_write_sync``, the synchronizer of the SPI write strobe. Its edit gives ``sync_2ff`` the parameter ``STAGE1_RESET``, 1 by default, and the miter of ``sync_2ff_13`` sets it to 0 in that instance alone. The unit ``tests/cases/mutants/host_interface_unit.v`` holds the SPI slave and the register file behind the clock mux, reset synchronizer and reset muxes of ``fsi_core``, so that ``test_mode`` chooses between the synchronized resets and the ``rst_n`` pin. The miter's one assumption is ``rst_n`` low in the first step, which sets every other register without a clock edge. All pins are free after that, ``test_mode`` included, so a reset may begin and end between two clock edges in either mode. The proof compares ``spi_miso``, ``rd_data``, ``rd_ack`` and every output of the register file. The write strobe inside the unit does differ. After a reset in test mode that meets no edge of ``clk_core``, the mutant gives two more strobes, which carry the cleared holding registers and so write 0 to the read-only ``ID``. The invariants state this, and that the SPI side stays in reset or in its header until the second strobe. The faulty case ``sync_2ff_13_bad`` takes the first-stage reset from every ``sync_2ff`` of the unit. The synchronizer of the read request then fetches ``ID`` after such a reset, and ``rd_data`` differs at step 6.

Sign-off's own bench check does not read the bench's ``seconds`` in the design files. It adds up the runs' processor time as ``rtl_simulation_s`` and notes a total over 40 s without failing, and it stops a run only after 10 minutes of wall time, or 20 in coverage and gate-level simulation, so a loaded machine makes no run time out. The 12 runs took 25.1 s of processor time together in sign-off run ``cov_after``, and 40.6 s with the previous bench in ``cov_before``. *radome-fsi testbench*, *Run time*, gives the experiments and the times of each run under load.

Unknown outputs after reset
---------------------------

``xcheck`` simulates ``fsi_core`` in four states, once from the RTL and once from the synthesized netlist with the kit's cell and SRAM models. The testbench ``tb/checks/xcheck_tb.sv`` runs ``clk_core`` at 8.68 ns and ``adc_clk`` at 17.36 ns with a frame of ADC words, holds ``rst_n`` low for ten core cycles and then reads the ``ID`` register over SPI. From the second cycle of reset, for 500 core cycles, every falling edge of ``clk_core`` looks at the control outputs:

* ``east_valid`` and ``east_clk``
* ``irq``, ``bist_done`` and ``bist_fail``
* ``spi_miso``

The check fails on any X or Z among them, or when the ``ID`` read does not return 0x46534930. It shows that every register behind these outputs is reset or is loaded from reset values, and that synthesis dropped no reset. It does not cover ``east_data``, the X that a sweep or a BIST run could bring out of the memories, or a start from other than all X.

The faulty case ``tests/cases/xcheck_bad.tie`` ties the reset pin of the BIST done flag high in a copy of the netlist. ``bist_done`` then stays X from the first cycle, and the check reports 500 of 500 cycles unknown.

Scan shift and capture
----------------------

``scan_sim`` first traces the chains in the netlist with ``scripts/scan_chains.py``. From each scan input ``adc_data[i]`` it follows the scan data pins (``SCD``) through any buffers and inverters to the next scan cell, until no cell follows, and requires that the last one drives ``east_data[i]``. It follows each cell's clock back through buffers, inverters, clock gates and the test-mode side of the clock muxes to ``clk_core``, to find the falling-edge cells. The length of each chain, its shift latency and the cells that capture read data of a macro come from this trace and are never given by hand.

The testbench ``tb/checks/scan_sim_tb.sv`` then runs the netlist in four states with ``test_mode`` at 1 and ``clk_core`` at 40 ns, the 25 MHz shift clock. It loads a random pattern into all eight chains with ``scan_en`` at 1, lowers ``scan_en`` for one capture edge, and unloads with a second pattern behind the captured state. The standard cells are modelled from the slow Liberty view (Yosys ``read_liberty``). The clock gate ``sg13g2_slgcp_1`` and the two SRAM macros have models of their own under ``tb/checks/models/``, because the Liberty view describes neither.

A chain passes when:

* every bit of the load pattern leaves ``east_data[i]`` exactly one shift latency after it entered, and likewise for the unload pattern
* every captured bit is 0 or 1, except the read data of a macro

The shift latency equals the chain length when every cell shifts on the rising edge. A chain with falling-edge cells at its head is one cycle shorter, because the scan input is taken half a cycle after it is driven. The read data of a macro is not known after a load, since shifting writes unknown words into the memories, so those bits are counted apart (column ``macro``). The column ``changed`` counts captured bits that differ from what further shifting would have shown, which shows that the capture edge took the functional inputs.

The check proves the connection and order of every chain, the scan enable at every cell, and that capture leaves a known state. It does not prove that the captured values are right (that is the equivalence check's part in functional mode), and it runs without delays, so it says nothing of shift timing.

The faulty case ``tests/cases/scan_sim_bad.tie`` ties the scan enable of the output register of chain 3 low, so that the register keeps capturing its functional input during shift. Chain 3 then fails its load and unload.

Functional SRAM paths
---------------------

``sram_paths`` times every functional path of the eight macros with ``scripts/sram_paths.tcl``, in two sessions on a copy of the layout database. The slow session (1.08 V, 125 C) reports setup and the fast one (``sg13g2_stdcell_fast_1p32V_m40C`` with the macros' ``fast_1p32V_m55C`` views) reports hold, each with the functional constraints. Clocks are propagated once the clock port no longer drives flops directly, that is after the tree is built. Without ``CHECKS_SPEF`` the parasitics are estimated from placement.

=================== ==================================================================
path kind           paths
=================== ==================================================================
``A inputs``        wrapper registers to ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``,
                    ``A_DIN`` and ``A_BM`` (setup and hold at the macro pins)
``A_DOUT``          ``A_DOUT`` to the wrapper's capture registers
``B inputs``        as ``A inputs``, on the second port of a work bank
``B_DOUT``          as ``A_DOUT``, on the second port of a work bank
=================== ==================================================================

``scripts/sram_paths_table.py`` prints one row for each macro and path kind with its worst setup and hold slack. The check fails when a setup slack is below 0.43 ns, a hold slack is negative, a path kind has no timed path, or a path starts or ends outside the macro's own wrapper. The BIST pins are left out, because the BIST enable is held at 0 in functional mode.

Before the clock tree is built the check fails on hold at the macro inputs, by about 0.25 ns at the fast corner. With ideal clocks nothing yet offsets the macros' input hold time, which the earlier macro clock and the hold repair after the tree are planned to cover (*radome-fsi specification*, *Memories*). The check is meant to pass from the clock tree on.

The faulty case ``tests/cases/sram_paths_bad.sdc`` raises the setup uncertainty of ``clk_core`` by 2.2 ns, which leaves every read path below its 0.43 ns margin. At 1.1 ns the routed layout, whose read paths keep 1.8 to 2.3 ns, still passed.

Floorplan and chains
--------------------

The floorplan check (``scripts/check_floorplan.tcl``, ``make check_floorplan`` on ``8_place_detail.def``) holds the placed partition to its plan: the core outline and aspect ratio, the utilization, the place, orientation and halo of each macro, the pin sides, the routing layers, the scan chains, the spare cells and the revision ties. Utilization is the area of the cells and macros, spares included, without fill and decap cells, over the core. It must lie between 50% and 52%. The upper bound is the specification's 52% at RTL freeze, for which the outline was set. The lower bound lies 2 points below, since the change of synthesis effort in release 1.2 moved the placed figure by only 0.07 point, while 2 points are about 55,000 um2, some 8% of the cell area, which only a lost unit or an outline that no longer fits the design would explain. Its faulty case ``tests/cases/floorplan_bad.def`` (``make check_floorplan_bad``) must fail the utilization line, at 26.6%, among its other faults.

The floorplan check also traces the chains from the layout. It requires eight chains within 5% of each other, each from ``adc_data[i]`` to ``east_data[i]``, with its falling-edge flops ahead of the rising-edge ones, no chain ending on a synchronizer's first stage (``u_stage1``) and every scan cell stitched. ``chains`` runs that check on the DEF of the latest layout and keeps its lines on the chains, the spares and the revision ties, so that these rules follow the layout past placement, where repair, the clock tree and the router must have left every spare as placed. The faulty case is the floorplan check's own ``tests/cases/floorplan_bad.def``, whose three flops form chains of 2, 1 and 0.

The spare groups are held to the plan of *fsi_core layout*, *Spare cells*: the number of groups and the mix of each, every input of a spare on a tie cell of its own group with no more than eight pins on a tie, ``RESET_B`` of a spare flop on a high tie, no load on any output, no spare flop on a scan chain, every spare fixed in place and no group in a pin channel. The registers of each unit that the plan names must lie within its unit distance of a group, and every other cell within the cover distance, both measured from the centre of the group's cells. The spare flops are left out of the chains' count. Each of the four revision bits must have its low tie, which holds exactly one pin, and beside it in the same row its high tie, with no load. The faulty DEF holds one spare group that is short of cells, with an input on a scan cell's output, a gate output that drives a register, a flop that is not fixed and a reset on a low tie, a unit register far from it, and no revision ties. It must fail each of these rules.

The floorplan check finds falling-edge flops through buffers and inverters only. The trace of ``scan_sim`` also passes clock gates and clock muxes, and its table gives the count for each chain.

Flat chip timing
----------------

``flat_timing`` times ``radome_fsi`` with the partition as its routed netlist rather than its timing view, so that the pad paths, the top's wires and the paths inside ``u_core`` are timed together. Its inputs are the chip's routed database and netlist, the partition's final netlist and its slow, typical and fast SPEF. They are copied to ``build/flat/flat_timing`` first, because the flows may rewrite them during the run. ``FLAT_CHIP_DB``, ``FLAT_CHIP_NETLIST``, ``FLAT_CORE_NETLIST``, ``FLAT_CORE_SPEF_SLOW``, ``FLAT_CORE_SPEF_TYP`` and ``FLAT_CORE_SPEF_FAST`` name other files.

The chip flow writes no SPEF, so ``scripts/chip_parasitics.tcl`` extracts the top from its routed database with the kit's extraction rules and scales the capacitance for each corner as the partition's flow does (1.12 slow, 1.0 typical, 0.88 fast). The 42 port nets join a pad pin to its bond pad pin by touching shapes alone, and extraction reports them as opens. They are accepted, and any other signal net without a wire stops the run. No Liberty view is read during extraction, because with the views loaded each port net was given 1.6 pF in place of 27 fF of metal.

``scripts/flat_timing.tcl`` then runs one session for each mode (``func``, ``bist``, ``shift``) and corner. It links ``radome_fsi`` hierarchically over the partition's module, reads the chip's constraints for the mode, propagates all clocks, reads the top's SPEF and the partition's SPEF under ``u_core``, and writes rows that ``scripts/flat_timing_table.py`` turns into tables.

=================== =====================================================================
table               content
=================== =====================================================================
design slack        setup and hold WNS and TNS, drivers without parasitics
port paths          worst setup and hold of the east outputs against ``east_clk``, of the
                    ADC inputs, of ``spi_mosi`` and ``spi_cs_n`` and of ``spi_miso``
SRAM paths          the path kinds of ``sram_paths`` for each macro, ``func`` mode, both
                    checks at every corner
=================== =====================================================================

The check fails on any negative slack, on an SRAM setup slack below 0.43 ns at the slow corner, on a driver whose net is not or only partly annotated, on a port group without a timed path, and when a session cannot read its netlists, constraints or SPEF. The worst path of every group in every session follows the tables in the report.

The slow corner uses the cells' and macros' 1.08 V, 125 C views with the pads' ``slow_1p08V_3p0V_125C`` view, the typical corner the 1.2 V, 25 C views with ``typ_1p2V_3p3V_25C``, and the fast corner the 1.32 V, -40 C views with ``fast_1p32V_3p6V_m40C``. Note that the chip's constraints name the partition's inner clock pins only when its netlist is linked, so the check stops when ``u_core/u_east_div_buf.u_cell/X`` is missing.

The faulty case ``tests/cases/flat_timing_bad.sed`` deletes the first net from the chip's SPEF (the wire from the partition to the ``bist_done`` pad). Every session then reports one partly annotated driver.

Timing views
------------

``view_delays`` reads every Liberty view of the partition (``build/fsi_core/views/fsi_core_MODE_CORNER.lib``) and takes the first table entry of each delay arc. Every arc of a mode must be present at all three corners and be slower at the slow corner than at the typical one, and slower there than at the fast one. A view written with several corners loaded gets the slow clock-to-output at every corner, and this is what the check finds. Its faulty case gives the fast ``shift`` view the slow view's delays.

``view_flat`` compares, for each group of the partition's pins (ADC, east data and clock, SPI, ``spi_miso``, status outputs, asynchronous and test inputs, scan inputs and outputs), the worst setup and hold slack of the chip's sign-off run, which times the partition by its views, with that of ``flat_timing``, for every mode at the slow and fast corners. It fails when a group has paths in one run only, when a report or a row is missing, or when a line cannot be read, and it marks differences over 50 ps. Its faulty case removes the status outputs from the flat rows. The reasons for the marked differences are given in run radome_fsi_09.

Timing with the chip's fill
---------------------------

The partition's SPEF is extracted from its own database, which holds no metal fill, while the chip fills Metal1 to Metal5 and TopMetal1 over it. ``fill_timing`` shows what that fill costs. It reads the fill (datatype 22) that lies inside the partition's die area from the chip's filled GDS (``scripts/fill_shapes.py``), draws it into a copy of ``final.odb`` as one special net of use ``GROUND``, and extracts the copy with the kit's rules and the flow's corner spread of 1.12 and 0.88 (``scripts/fill_extract.tcl``). ``scripts/fill_timing.tcl`` then times ``func``, ``shift`` and ``bist`` at the slow and fast corners twice, with the flow's ``final_slow.spef`` and ``final_fast.spef`` and with the SPEF that includes the fill, and ``scripts/fill_timing_table.py`` writes both into ``build/checks/fill_timing.rpt``.

Grounded fill gives the most capacitance that the fill can add. Floating fill lies between the two runs, so the lower slack of each pair is the one to meet. The inputs are ``FILL_CHIP_GDS`` (the chip's ``final.gds``), ``FILL_CORE_DB`` and ``FILL_CORE_DEF`` (the partition's ``final``), and ``FILL_SPEF_BEFORE`` with its ``_SLOW`` and ``_FAST`` forms. The fill follows the partition's wires, so the check must run again after each ``make chip_gds``.

The check fails on a negative slack in either run, on a mode, corner or path group without a timed path, on a driver without parasitics, on a line of the rows it cannot read, and when the fill, the extraction or a timing session cannot run. The faulty case ``make fill_timing_bad`` reads ``tests/cases/fill_timing_bad.sdc``, which raises the setup uncertainty of ``clk_core`` by 2.0 ns, and must fail on the setup of ``func`` at the slow corner.

East launch phase
-----------------

The chip is signed off with the partition's timing view, which launches the east outputs on the falling edges of ``clk_core`` but cannot show that only one falling edge in two starts a word. The chip's constraints add this by a multicycle path from ``clk_core`` to ``east_clk``, used only with the view. The testbench asserts what the exception rests on: after reset and outside test mode, ``east_data`` and ``east_valid`` change only while ``east_clk`` is high and ``clk_core`` is low, that is on the falling edge a quarter of the forwarded period after ``east_clk`` rises.

The faulty case ``make east_phase_bad`` runs the bench through sign-off on a copy of the design whose east registers take ``east_div`` in place of ``east_q90``. Every run then fails with the outputs changing while both clocks are high. It takes about two minutes.

Test results on the built design
--------------------------------

The specification's exit asks for the BIST and scan results and for both fixed latencies in netlist simulation. ``results.mk`` holds five checks for these, which read the final layouts of both levels and never start a flow stage. ``make results`` runs them all, each even when one before it fails, and writes ``build/results/results.rpt`` with one line for each. ``make results_bad`` runs their faulty cases. The inputs are ``build/fsi_core/final.v`` and ``final.def`` and ``build/radome_fsi/final.v``, or the files named by ``RESULTS_CORE_NETLIST``, ``RESULTS_CORE_DEF`` and ``RESULTS_CHIP_NETLIST``, so that a release build can be checked in its own folder. The simulations use two threads (``RESULTS_THREADS``) and stop after 900 s.

================ ===================================== ====================================== ======================
target           input                                 report                                 faulty case
================ ===================================== ====================================== ======================
``bist_faults``  RTL and routed chip                   ``build/results/bist_faults.rpt``      ``bist_faults_bad``
``scan_results`` routed partition, DEF and netlist     ``build/results/chains.rpt``,          ``chains_bad``,
                                                       ``build/results/scan_sim.rpt``         ``scan_sim_bad``
``test_clocks``  routed partition netlist              ``build/results/test_clocks.rpt``      ``test_clocks_bad``
``grid_check``   RTL and routed chip                   ``build/results/grid_check.rpt``       ``grid_check_bad``
``latency``      RTL and routed chip                   ``build/results/latency.rpt``          ``latency_bad``
================ ===================================== ====================================== ======================

In the netlist runs the chip is its routed netlist with the partition's routed netlist inside, simulated with the kit's cell models, the pad models of ``tb/models`` and the fault-injectable SRAM models described in *radome-fsi testbench*, *Models*.

BIST faults
~~~~~~~~~~~

``tb/checks/bist_faults_tb.sv`` drives the chip at its pins. It resets the chip, writes ``CTRL.BIST_START`` over SPI and waits for ``bist_done``, then reads ``BIST_FAIL``, ``BIST_ADDR0`` to ``BIST_ADDR7``, ``STATUS`` and ``EVENTS``. The cases in ``tests/cases/bist_faults.txt`` are a run without a fault and one stuck cell in each of the eight macros on every port that BIST tests, which is port A of every macro and port B of ``u_wb0`` and ``u_wb1``. Each case gives the fault (``+fault``) and the expected result (``+expect``) separately.

A run passes when:

* ``bist_done`` rises within 20,000 core cycles of the write
* ``BIST_FAIL`` has the faulty macro's bit alone, or no bit for the clean run
* that macro's ``BIST_ADDR`` holds the stuck cell's address with its port and bit 31, and every other ``BIST_ADDR`` is 0
* the ``bist_fail`` pin, ``STATUS.BIST_DONE``, ``STATUS.BIST_FAIL`` and ``EVENTS.BIST_END`` agree

With one stuck cell only the reads of its own address can fail, so the expected first failing address is the cell's. A fault on a work bank is placed on the read path of one port alone (``:A`` or ``:B``), so a port-B fault passes phase A and is found only in phase B. The report gives the cycles from the SPI edge that samples the last bit of the write to ``bist_done``.

The faulty case ``tests/cases/bist_faults_bad.txt`` expects a clean run for a stuck cell, a first address one higher, port A for a port-B fault, and a run limit of 5,000 cycles (``+bist_limit``). Each must fail for its own reason in both views.

Scan chains on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_results`` runs ``chains`` on ``final.def`` and ``scan_sim`` on ``final.v``, with their reports in ``build/results``. Both are described above. ``scan_sim`` shifts at least 64 bits through the whole of every chain in each direction, so the order and connection of every cell are exercised, and checks that the capture edge leaves every cell known. The spare flops (``spare_*``) are counted apart and must be in no chain.

Test-mode clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/test_clocks.py`` traces the clock pin of every flop and every clock pin of the macros, and the reset pin of every flop, back through the netlist with ``test_mode`` at 1. A gate on the way is evaluated from its Liberty function with the constants that test mode sets, and the trace follows the one input that the gate then passes. A mux is followed on the input that its select takes in test mode, and a clock gate on its clock input, once its ``SCE`` has been traced to ``scan_en``. The spare cells (``spare_*``), whose clock and reset pins are tied, are counted and left out. The check fails when a clock pin reaches anything but ``clk_core``, when a reset pin reaches anything but ``rst_n`` without inversion or a tie-high cell, and on a select that test mode does not fix. The report counts the pins by edge, clock gate, test-mode mux and reset source.

The faulty case ``tests/cases/test_clocks_bad.tie`` ties the selects of ``u_clk_adc_mux`` and ``u_core_reset_mux`` to 0 in a copy of the netlist. The ADC domain then reaches ``adc_clk`` and the core's resets the reset synchronizer.

Phase accumulation and grid update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/checks/grid_check_tb.sv`` plays the ADC words of the ``smoke`` case into the chip and raises ``sweep_start`` in frame 8. On every falling edge of ``clk_core`` it samples ``phase_grid``'s inputs (``phase_valid``, ``phase_first``, ``phase_step`` and the local ``step`` register) and its state (``acc``, ``grid`` and ``index``), and predicts the state after the next rising edge from the rules of *radome-fsi specification*, *Unwrapped phase and grid*. The state read at each falling edge must equal the prediction made one cycle before, so an accumulation or grid update that took a second cycle would fail. ``scripts/grid_probes.py`` writes the module that reads these signals, by their RTL names or by the flop output nets of the netlist, and fails when the netlist lacks one of them.

The comparison runs from reset to the sweep's 1,024th crossing. It fails on any mismatch or unknown value, or when fewer than 1,000 crossings were compared. It does not cover the frames after point 1,023, where the reference stops. The smoke case has no interval with a second grid point, so that rule is not exercised (the report counts grid restarts).

The faulty case ``tests/cases/grid_check_bad.tie`` ties the D input of accumulator bit 12 low in a copy of the partition's netlist.

Resampled latency
~~~~~~~~~~~~~~~~~

``latency`` runs the chip bench ``tb/radome_fsi_tb.sv`` as it is, with the runs ``workload``, ``ppm_fast`` and ``ppm_slow``, in the RTL and in the routed chip. The bench predicts the core edge of each word's completing pop from the pins (*radome-fsi testbench*, *Resampled latency*) and takes the edge at which the east slot register loaded the word from the host's sample. It prints ``FIGURE resample_latency_cycles`` only when every word shows the same count. The check requires exit status 0, ``BENCH PASS`` and that figure at 32 (``RESAMPLE_LATENCY``) in every run. The SRAM models check their enable pins in these runs too, and a report there ends the run with status 1.

The faulty case ``latency_bad`` expects 33 cycles and must fail. It shows only that the figure is compared, since no tie in the netlist moves the latency by a whole cycle.

Power and drop per mode
-----------------------

Sign-off computes power and static drop for the workload only, while BIST drives all eight memories on every cycle and scan shift toggles every flop. ``make power_modes`` computes both for each mode at both levels, with the activity of that mode on the routed netlists:

======= ====================================================== ==========================================
mode    run                                                    window
======= ====================================================== ==========================================
func    the chip testbench, run ``workload``                   the bench's power window, 17,879 to 968,122 ns
bist    the chip testbench, run ``bist``                       the first march, from the BIST enable to its release
shift   ``tb/checks/scan_sim_tb.sv`` on the partition          load, capture and unload of every chain at 40 ns
======= ====================================================== ==========================================

The testbenches run under wrappers in ``tb/checks/`` that start the SAIF dump at the start of the window and end the run at its end. The chip testbench runs the chip's routed netlist with the partition's inside, and the scan testbench the partition's. Both run two-state, with the cells modelled from the typical Liberty view. Each session reads the typical views, the layout's DEF, the partition's ``final_typ.spef`` and the mode's constraints, annotates the SAIF and runs ``report_power`` and ``analyze_power_grid`` at 1.2 V. Each rail is fed over its own pins, as at sign-off: the partition's on TopMetal1 and the chip's at its core supply pads. At the chip the partition is one instance with its own power in the same mode, and the pads' own current is left out of the drop, as at sign-off. The chip has no shift bench, so its pads take the partition's port activity from the shift run (``scripts/port_saif.py``). The shift run turns off the SRAM models' enable checks with ``+memory_pins_unchecked``, because shifting puts chain data on the enable pins. OpenROAD computes the partition's power and the drop at both levels, and the router the chip's pad power (*Tools*).

The check fails on a drop above 1.5% of the supply on either rail (``POWER_LIMIT_PCT``), on activity that reaches fewer than 95% of the pins from the SAIF, a clock or a constant (``POWER_MIN_ACTIVITY_PCT``), on a session without a complete report, on a figure it cannot read, when the workload's window differs from the one the bench reports, and when the shift run fails its own scan check.

The faulty case replaces the BIST activity with ``tests/cases/power_modes_bad.saif``, which holds the chip's clock and reset pins alone, and lowers the limit to 0.06%, below the partition's drop at the workload. The partition's BIST session then fails on its activity and its ``func`` session on the drop.

Checks of the ECO stage
-----------------------

The functional ECO stage stays in the flow for the next change (*fsi_core layout*, *Functional ECO*), with two checks of its own that run once a change is built. ``eco_frozen_check`` holds the exceptions of the change's ``[frozen]`` table to the removed cells and added registers of the ECO just built, and ``eco_equiv`` proves the ECO's routed netlist equal to the patched RTL, with ``scan_en`` and ``test_mode`` at 0. Their faulty cases, ``eco_frozen_check_bad`` (one removed cell left out of the table) and ``eco_equiv_bad`` (the ECO's netlist against the released RTL), need a built ECO too. Revision 3.0 holds no change, so none of them was run on it.

Bench runs outside sign-off's twelve
------------------------------------

=========================== ============================================================ ===============================================
target                      what it shows                                                faulty case
=========================== ============================================================ ===============================================
``span_bad_event_bad``      the bench's ``events`` run catches an RTL whose              ``tests/cases/span_bad_event_bad.sed``; the run
                            ``SPAN_BAD`` event is never set                              must fail at a ``SPAN_BAD`` check
``survivor_mutants``        the bench passes the run of each survivor of sign-off's      the survivors, sed edits in
                            second mutant draw outside ``reg_file.v`` on the RTL         ``tests/cases/mutants``: each run must fail at
                            (``survivor_clean_NAME``, in ``survivor_bench.mk``)          its named first error (``survivor_NAME``)
=========================== ============================================================ ===============================================

``make ci`` and ``make signoff`` run both.
