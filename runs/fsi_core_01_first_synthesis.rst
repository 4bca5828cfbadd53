fsi_core 01: first synthesis at full size
=========================================

The first synthesis of the whole partition (commit 994537f, ``TAPS`` = 4, slow corner, 8.68 ns) gave 31,981 cells, of which 5,891 are flops and 8 are the SRAM macros. Standard-cell area is 535,590 um2 and macro area 779,620 um2.

The interpolator's tap count is the sizing parameter. Unit synthesis of the stream path gave about 6,700 cells at two taps, 9,300 at four and 10,800 at six, with the iterative CORDIC of that moment. The pipelined CORDIC that the specification asks for adds about 3,400 cells to each, so the partition would come to about 29,400 cells at two taps and 33,500 at six. Four taps are nearest the planned 32,000 and stay.

============================= ==========
figure                        value
============================= ==========
cells                         31,981
flops                         5,891
standard-cell area (um2)      535,590
macro area (um2)              779,620
============================= ==========

An earlier synthesis (commit ef5a10f) with a CORDIC that ran its 16 iterations on one stage gave about 28,600 cells. That CORDIC was replaced by the pipelined one, because the specification names a pipelined CORDIC.
