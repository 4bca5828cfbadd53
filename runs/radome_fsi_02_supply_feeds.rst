radome_fsi 02: core ring, straps and the chip's share of the drop
=================================================================

The chip's grid is a core ring 5 um inside the pads, horizontal TopMetal2 straps across the partition and one feed from each of the four core supply pads of a rail. The drop was computed from those four feed points to the partition's TopMetal1 pins, with the partition as one load of 150 mW. That is twice the 74.5 mW that the partition's flow estimated at placement with default activity, since no workload power exists yet.

pdngen's own pad connection first joined the ring to the pad ring's rails at every pad. Its TopMetal2 pieces at the ring then kept the straps from reaching the ring, so the straps were trimmed back to the partition's outermost pins and the partition was cut off from the feeds. The pad connection was dropped, and each supply pad now gets a feed of its own.

=============================== ============ ============ ============
ring width, strap width (um)    VDD drop     VSS drop     limit
=============================== ============ ============ ============
10, 10                          2.07 %       2.06 %       1.5 %
25, 10                          1.67 %       1.62 %       1.5 %
25, 20                          1.62 %       1.56 %       1.5 %
=============================== ============ ============ ============

Two more analyses located the drop. With sources all along the ring instead of at the four feeds, ``VDD`` still dropped 1.20 %, and straps of 10 um at half the pitch gave 1.63 %. So about 0.4 % lies between the pads and the ring, and the rest is where the analysis draws the whole partition's current from one node of its TopMetal1 pin, which the top's straps cannot change. At the placed estimate of 74.5 mW the last row scales to about 0.8 %. The chip's share is open until the partition's workload power is known and sign-off computes the drop with the pads as sources and the partition's current spread over its pins.

The GDS of this run (merge, seal ring, fill) was checked with the kit's deck without its extra rules, in 418 s on 4 threads. The partition was an empty cell.

=================================== ======= ===============================================
rule                                count   cause
=================================== ======= ===============================================
``Pad.fR`` (M2 to TopMetal2)        772     recommended rule: 3 um metal exit from the bond
                                            pad into the pad cell's pad pin, against 7 um
``metal1_pin_Offgrid``              12      inside the kit's ``sg13g2_Clamp_N15N15D`` and
                                            ``sg13g2_Clamp_P15N15D`` cells
``GFil.g``                          1       global GatPoly density 0.37 %, against 15 %,
                                            with no partition and no GatPoly fill
=================================== ======= ===============================================

Global densities after fill were Activ 45.1 %, Metal1 to Metal5 38.3 % to 55.0 % and TopMetal1 and TopMetal2 45.4 % and 58.4 %, all within their limits. Not run: the deck's extra rules, the antenna deck, LVS and sign-off's own checks.
