fsi_core 04: clock tree and early macro clocks
==============================================

The tree was built on the placed design of run 03 with the functional and shift constraints loaded together, so that the test-mode branches behind the clock multiplexers join the core tree. The macros' clock pins were taken off the core clock net first, one net per macro, and hung on an earlier point of the tree afterwards. The core clock's tree has 1,120 buffers for 5,891 sinks and 118 mm of wire. Its latency at the slow corner is 0.92 to 1.42 ns, where the early end is the clock gates' own pins, which the tree reaches early on purpose. At the registers the skew is 0.30 ns.

Three problems came up on the way.

Legalizing eight new macro clock buffers with the router's default legalizer moved nearly every cell of the die::

    total displacement    1359461.5 u
    average displacement       37.5 u
    max displacement          420.5 u
    delta HPWL                   34 %

The router's other legalizer, which moves only the cells that must give way, moved the same cells 72 um in all. Every legalization after the tree now uses it (see the tools README).

A buffer on a tree net beside the macro pins, as first tried, put the long wire on the tree net and delayed its other loads, and the macros landed 0.09 to 0.65 ns ahead of their registers. Each macro is now fed by a chain of ``sg13g2_buf_16`` from a tree net, the first at the tap and the last at the pins, and the chain is chosen by the input hold slack it gives at both corners.

The placement estimates from setRC's averages put the clock tree late against the routed layout, so the macro advance chosen at the tree was not the one that came out of routing. Mean arrival at the rising-edge registers of the core clock, slow corner, on one routed database:

========================================== ================
parasitics                                 mean arrival (ns)
========================================== ================
placement estimate, setRC                  1.742
global-route estimate, setRC               1.629
extracted, kit rules                       1.533
placement estimate, kit rules              1.564
global-route estimate, kit rules           1.562
========================================== ================

The estimates now come from the kit's extraction rules (the router's estimates hook).

The chains brought the macros to these points, slow corner, estimated:

============ ============== ============= ============ ==================
macro        macro clock    its registers advance      input hold, fast
============ ============== ============= ============ ==================
``u_rec0``   0.670 ns       1.440 ns      0.770 ns     0.085 ns
``u_rec1``   0.666 ns       1.454 ns      0.788 ns     0.097 ns
``u_rec2``   0.572 ns       1.470 ns      0.898 ns     0.121 ns
``u_rec3``   0.465 ns       1.482 ns      1.017 ns     0.160 ns
``u_spec0``  0.759 ns       1.488 ns      0.729 ns     0.017 ns
``u_spec1``  0.941 ns       1.500 ns      0.560 ns     -0.043 ns
``u_wb0``    0.666 ns       1.505 ns      0.839 ns     0.038 ns
``u_wb1``    0.603 ns       1.582 ns      0.980 ns     0.061 ns
============ ============== ============= ============ ==================

An advance target of 0.95 ns in place of 0.8 ns gave the same chains. The record macros sit as early as a chain from the root can reach (about 0.55 ns), and the spectrum macros, 1.8 mm from the clock pin, cannot come earlier than about 0.75 ns with chains that keep a sharp edge. The rest of the hold margin into the macros is left to delay cells.
