fsi_core 02: repair buffers in global placement
===============================================

The first placement of the real RTL (commit 994537f) stopped in scan stitching::

    Error: scan_stitch.tcl, 81 port east_data[0] is driven by rebuffer3534, not by a flop

Timing-driven global placement repairs and buffers the netlist twice on its way, and its ``rebuffer`` cells stayed in the database (about 10,100 lines of the placed DEF name them or their nets), among them an inverter pair between the output register of ``east_data[0]`` and its port. The chain ends are found through buffers only, and the repair belongs after stitching anyway, where the flow's own repair step runs with the scan nets in place.

Global placement now keeps the netlist as synthesized (``-keep_resize_below_overflow 0``), and repair runs once, after the chains are stitched (commit e35e2a8).

=========================== ========== =====================
figure                      before     after
=========================== ========== =====================
cells after global place    not kept   31,981 (as synthesized)
cells after detailed place  none       35,234
stage reached               gpl        detailed placement
setup WNS, func (ns)        -1.82      -9.49 (one endpoint, run 03)
=========================== ========== =====================
