radome_fsi 06: the east port through the partition's view, feed fingers and the chip's draw of mutants
======================================================================================================

Run 05 left the chip's sign-off open on the east port, on shift-mode constraints and on 61 DRC markers. This run mends the partition's timing view and the chip's supply feeds and rows, and runs sign-off's timing, DRC, LVS, coverage and mutation checks on the chip in runs of their own (commits f81969b to ebe8524).

East port
---------

The timing model gave the forwarded clock ``east_clk`` no arc, so the chip saw it with no latency, and it launched the east outputs on rising ``clk_core`` edges while their delays counted from the falling edge that clocks ``east_q90``. The views stage now measures the forwarded clock's arrival at the port over a grid of input transitions and loads (``flow/clock_arcs.tcl``), adds it as a ``rising_edge`` arc from ``clk_core``, and retypes the arcs of the 15 outputs that ``east_q90`` launches to ``falling_edge``. The chip's constraints, with the view only, add a multicycle path from ``clk_core`` to ``east_clk`` (setup 2, hold 1, both from the launch clock), because only one falling edge in two starts a word. The testbench asserts that rule, and ``make east_phase_bad`` shows it failing when the east registers launch on the rising edge.

=========================== ================= ================= ==================
east port, slow corner      run 05 (view)     this run (view)   flat (run 04)
=========================== ================= ================= ==================
setup                       -8.65 ns          +1.94 ns          +2.13 ns
hold                        (not timed)       +2.74 ns          +2.89 ns
=========================== ================= ================= ==================

Sign-off's chip timing then passes 54 of 54 slack items (``setup_slack_ns`` 2.02, ``hold_slack_ns`` 0.178). The four clock-level bounds from ``clk_core`` into the ADC and SPI domains are now read only with the partition's netlist, where those paths lie. In shift mode the view still shows ``adc_clk`` and ``spi_sclk`` as clock pins, since sign-off reads one view a corner for every mode; that row stays open as a tool row, and the flat timing covers shift mode.

DRC
---

The six slot markers lay on the 60 um supply feeds, which met the 25 um ring in shapes wider than 30 um. Feeds are now fingers of at most 20 um. With 4 um between fingers, the TopMetal2 of the feed vias, which stands about 0.9 um out of a finger, broke the 2 um space rule (TM2.b, 28 markers in the kit's deck), so the gap is 6 um. The three NW.b1 markers lay between the wells of antenna diodes, which are on their signal nets, and the partition's edge row; the top's rows now stop 4 um from the partition instead of 2 um.

::

    PASS  lvs          25 of 25 items passed, 578 s
    OPEN  drc          3 of 10 items passed, 2115 s
            fail rule/M1.j: 1     fail rule/M1Fil.h: 4    fail rule/M2.j: 1
            fail rule/M2Fil.h: 25 fail rule/M3Fil.h: 8    fail rule/M4Fil.h: 7
            fail rule/M5Fil.h: 12

Only the metal density rules remain, with the fill unchanged.

Coverage and mutants at the chip
--------------------------------

Coverage passes at the chip. The chip's draw of mutants differs from the partition's, and caught 25 of 30 in all modules, below the bar of 85%. Three of the five survivors had a test added: the bench now checks that the east port and ``irq`` are in reset right after ``rst_n`` falls (a reset synchronizer's second stage without reset), and runs ``bist_fault`` on a port-A cell of ``u_wb1`` (the ``BIST_ADDR5`` decode) and on a cell of ``u_spec0`` (an inverted BIST address bit). The draw then caught 28 of 30 in all modules and 16 of 20 in control logic.

Survivors that stay without a test, each a miss of the bench:

================================================================================== =============
mutant                                                                             draw
================================================================================== =============
``mbist_ctrl.v:104``, a constant bit inverted in the ``march_last`` branch         all modules
``gas_lines.v:77``, bit 9 of ``index0`` inverted at ``sweep_begin``                all modules
``sweep_ctrl.v:73``, ``sweep_number[6]`` stuck at 0                                control logic
``slot_reader.v:24``, ``adc_reset`` stuck at 0 in the pop logic                    control logic
``phase_grid.v:82``, ``!index[10]`` stuck at 1 in the grid's stop                  control logic
``sram_tp_512x32.v:114``, ``bist_req`` stuck at 1 for port A of ``u_wb1``          control logic
================================================================================== =============

Why each escapes has not been worked out.

