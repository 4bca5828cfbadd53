run,date,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
radome_fsi_01,2026-12-21,0269eb0,detailed route,,,,0,0,6552000,early abstract of the placed partition; N and S pins reached after the obstructions were opened at the edge pins; router markers 263 then 0
radome_fsi_02,2026-12-21,eea9fd0,gds and kit drc,-18.24,-274.94,1.06,0,785,6552000,early views; ring 25 um and straps 20 um; drop 1.62/1.56 % at 150 mW; drc 772 recommended Pad.fR + 12 offgrid in kit clamps + GFil.g; east_clk has no arc in the early view so the east port reads -18.24 ns
