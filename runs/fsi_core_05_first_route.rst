fsi_core 05: first routed layout and sign-off timing
===================================================

The tree of run 04 was repaired in the functional, BIST and shift modes at the slow and fast corners together (setup margin 0, hold margin 0.1 ns), routed and repaired once more on the extracted parasitics (``make gds views``, 8 threads, about 7 minutes from RTL). Global routing ended with 10 gcell edges over their adjusted capacity, all with free tracks left, and 2.8 m of wire. Detailed routing took 78 s and left no violation and no antenna violation.

The first timing after detailed routing read a hold slack of -0.39 ns into ``u_wb0``, with every register of the core clock arriving at 0.87 ns. The extraction had not reached the timer, which timed the routed nets as ideal wires. The flow now writes the SPEF of each corner and reads it back, and the corners differ by the capacitance of the sign-off's RC spread (1.12, 1.0 and 0.88 times the extracted capacitance).

Slack before and after the ECO, extracted, worst over all path groups:

=========== ============= ============= ============= =============
scene       setup before  hold before   setup after   hold after
=========== ============= ============= ============= =============
func slow   0.354         0.251         0.354         0.346
func fast   1.203         0.074         1.140         0.127
shift slow  4.565         0.138         4.564         0.193
shift fast  5.834         0.074         5.834         0.114
=========== ============= ============= ============= =============

BIST reads as the functional mode. Before the ECO every endpoint met hold, but 51 missed the 0.1 ns margin, and 888 delay cells went in to give it to them. Nearly all are on the macros' data and address inputs (``u_rec1`` ``A_DIN`` 60, ``u_rec0`` ``A_DIN`` 55, ``u_rec3`` ``A_DIN`` 37), and 351 of them had to leave the pin channels for the nearer channel end. The ECO's incremental route closed in seconds with no violation.

The shift mode times the ``east_clk`` port as data against the scan clock at its pin, with a hold requirement of 1.05 ns that the divider's path (register, the two clock buffers, the port) missed by 0.15 ns at the fast corner. The repair could not mend it behind the wrappers' fixed cells, so a ``sg13g2_dlygate4sd3_1`` now stands ahead of ``u_east_clk_buf``. In functional mode it makes the forwarded clock later, which only adds to the east outputs' setup slack.

Sign-off's timing group on this layout (``--only timing``, 8 jobs, 228 s)::

    figures: period_ns=8.68 setup_slack_ns=0.389 hold_slack_ns=0.14402 timed_endpoints=54606

Slack, clocks, corners, constraints and exceptions passed, apart from rows of the pending list that no longer cover a failure. Three items stayed open:

======================================== ========================================================
item                                     cause and fix (run 06)
======================================== ========================================================
parasitics: 12 of 38,234 nets without    the input diodes were named after their ports
parasitics (``adc_data[11:0]``)          (``adc_data[0]_antenna``), and the brackets broke the
                                         SPEF name of the diode's pin; now ``adc_data_0_antenna``
electrical: 7 macro pins over their      hold cells moved out of the ``u_wb1``/``u_wb0`` channel
slew limit, worst ``u_wb0``              drove the long way back as ``sg13g2_buf_1``; slew and
``A_ADDR[2]`` 0.692 ns for 0.595 ns      load are now repaired after every move
electrical: ``sweep_start`` meets logic  inputs that meet logic directly get an ``sg13g2_buf_2``
with no buffer
======================================== ========================================================

Sign-off's power and drop checks stopped on the same diode names. Not run on this layout: the layout group, DRC, LVS and equivalence.
