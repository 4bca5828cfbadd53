run,date,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
radome_fsi_01,2026-12-21,0269eb0,detailed route,,,,0,0,6552000,early abstract of the placed partition; N and S pins reached after the obstructions were opened at the edge pins; router markers 263 then 0
radome_fsi_02,2026-12-21,eea9fd0,gds and kit drc,-18.24,-274.94,1.06,0,785,6552000,early views; ring 25 um and straps 20 um; drop 1.62/1.56 % at 150 mW; drc 772 recommended Pad.fR + 12 offgrid in kit clamps + GFil.g; east_clk has no arc in the early view so the east port reads -18.24 ns
fsi_core_01,2026-12-21,994537f,synthesis,,,,,,1315210,31981 cells with TAPS 4; 5891 flops
fsi_core_02,2026-12-21,994537f,global placement,-1.82,-16.32,-0.64,,,,about 10100 repair buffers left by timing-driven placement; stitching stopped at east_data[0]
fsi_core_03,2026-12-21,a0aeb86,detailed placement,0.00,0.00,-0.67,,,1421516,func/bist worst setup +0.49 ns and shift +5.82 ns at the slow corner with ideal clocks; utilization 48.4%
fsi_core_04,2026-12-21,90d6806,clock tree repair,0.00,0.00,0.100,,,1442941,worst setup +0.44 ns (placement estimate); macro clocks on buffer chains 0.56 to 1.02 ns ahead of their registers; estimates from the extraction rules; hold cells kept out of the pin channels
fsi_core_05,2026-12-21,9c260f3,gds and views,0.00,0.00,0.114,0,0,1449688,worst setup +0.35 ns; extracted flow figures after the ECO (888 hold cells on macro inputs); sign-off timing 0.389/0.144 with 12 unannotated input nets; 7 slew misses and sweep_start unbuffered
fsi_core_06,2026-12-21,a2488ac,gds and views,0.00,0.00,0.143,0,0,1449629,worst setup +0.54 ns at sign-off; its timing and layout groups pass but for stale pending rows; drop 0.04% (sign-off) and 0.21% (flow); read paths 1.81 ns setup
fsi_core_07,2026-12-21,0e32a3a,gds and views,0.00,0.00,0.124,1,0,1448749,outline 1450.56 x 1886.22 um at 52.0% placed; pins opposite their pads; sign-off timing and layout pass 0.337/0.124 after buffers on 13 east outputs; drop 0.07/0.05% (sign-off)
fsi_core_08,2026-12-21,a2488ac,whole sign-off,0.541,0.000,0.143,0,0,1449629,first whole sign-off: all design checks pass; crossings entries and stale rows fixed after it; power 27.5 mW
radome_fsi_03,2026-12-21,a1b414b,gds and kit drc,-8.65,-127.9,0.178,0,58,6249100,routed partition views at the 52% outline; die 2290.56 x 2728.18 from the LEF; one Metal5 pin a port; sign-off timing and layout pass 12 checks with slack/constrained/exceptions open (east_clk and scan-data arcs of the view); drc at 52%: 56 metal windows + M1.j M2.j open; GFil.d 441 fixed by GatPoly tiles clear of devices; Pad.fR 772 at the larger outline (not counted by sign-off); drop 0.088/0.113 % at 44.2 mW
radome_fsi_04,2026-12-21,c4539eb,flat timing,0.477,0.000,0.132,0,,6248996,flat chip timing with the 52% partition passes every mode at both corners; east port +2.13/+2.89 ns at slow
fsi_core_09,2026-12-21,a752fc4,whole sign-off,0.337,0.000,0.124,1,0,1448749,SIGNOFF PASS at the 52% outline; power 27.3 mW; drc and lvs clean
radome_fsi_05,2026-12-21,37cb90f,sign-off in two runs,-8.650,,0.132,0,61,6249000,chip checks pass but the east port through the partition view (tool row; flat timing passes) and shift constraints; LVS clean; DRC 61 markers (density over the partition, ring slots, NW.b1)
radome_fsi_06,2026-12-21,ebe8524,sign-off in parts,2.018,0.000,0.178,0,58,6249000,views with the forwarded clock arc and falling-edge east launch: slack 54 of 54; feed fingers and a 4 um row halo clear Slt.c and NW.b1; only metal density left (58 markers); LVS clean; chip coverage passes and mutants 28/30 and 16/20 after three new bench checks
fsi_core_10,2026-12-21,7ea92fd,whole sign-off,0.337,0.000,0.124,0,0,1448749,SIGNOFF PASS with the 12-run bench; a clean clone of 7aa71ad rebuilt the same DEF in about 5 minutes and passed its whole run too
radome_fsi_07,2026-12-21,e8b0b72,whole sign-off,2.018,0.000,0.178,0,0,6249060,first whole chip run: every layout check passes (drc 0 markers with the extra rules, lvs, ir 0.120%); failed on a stale east_clk crossing entry, shift-mode clock pins of the view and two stale pending rows, all fixed in d7702b2 to 8337d0f
fsi_core_11,2026-12-21,8337d0f,whole sign-off,0.337,0.000,0.124,0,0,1448749,make signoff from a clean checkout: SIGNOFF PASS; DEF identical to runs 09 and 10
radome_fsi_08,2026-12-21,8337d0f,whole sign-off,2.018,0.000,0.178,0,0,6249060,make signoff from a clean checkout in 4200 s: SIGNOFF PASS at both levels in func shift and bist at three corners; drop 0.120%; 44.2 mW; own checks and faulty cases pass
radome_fsi_13,2026-12-22,2c5657f,test results,,,,,,,make results on the final layouts in 107 s: BIST flags each stuck cell in its own macro with its address and port (10253 cycles); 8 chains of 736 to 737 shift and capture; every test-mode clock from clk_core and reset from rst_n; latency 32 for every word; phase grid matches its one-cycle reference over 1024 crossings
radome_fsi_09,2026-12-22,c773837,sign-off in parts,2.157,0.000,0.178,0,,6249060,views per mode and corner read by mode at the chip: timing layout power and ir groups pass (slack 54 of 54); shift now times spi_miso and eight inputs the functional view left untimed; forwarded clock arcs no longer derated twice; view_flat within 28 ps at the east port; DRC and LVS not run
fsi_core_12,2026-12-22,b95bb1c,fill timing,0.249,0.000,0.132,,,1448749,layout of 8337d0f extracted with the chip's Metal1-5 and TopMetal1 fill as grounded wires: wire capacitance +15.3%; worst setup 0.331 to 0.249 ns; clk_core 0.477 to 0.299 ns (FFT twiddle decode); hold 0.132 ns unchanged; all modes pass
radome_fsi_10,2026-12-22,55054dc,worst paths,2.018,0.000,0.178,,,6249060,worst setup and hold path of every mode and corner at both levels from runs fsi_core_11 and radome_fsi_08; flat timing with the fill over the partition 0.299/0.103 ns
radome_fsi_12,2026-12-22,ad07997,power per mode,,,,,,,make power_modes on the built layouts: partition 27.5/52.6/25.1 mW and chip 44.1/61.8/39.6 mW in func/bist/shift; worst drop 0.230% (chip VSS in bist); func within 2% of sign-off
radome_fsi_14,2026-12-22,4aa059c,mutant proofs,,,,,,,six survivors outside the memories: spi_slave.v:143 proved by the checker on its unit in 7 s; phase_grid.v:82 adc_capture.v:28 and slot_reader.v:24 undecided there and proved by k-induction in 1/5/98 s; gas_lines.v:140 and :77 undecided at the partition (518/510 s of 600 s); every faulty case fails; bench run restart_end (1eb7fc2) fails on the RTL: a restart two cycles before the last record write leaves it in processing
radome_fsi_15,2026-12-22,a9ffd1e,bench checks,,,,,,,macro enable checks moved from the bench into the SRAM models: design and bench pass at both levels (17 of 17); gatesim 24 of 24 at each level; latency 6 of 6 on synthesized and on final netlists; sign-off mutants 28/30 and 18/20 at the partition and 29/30 and 18/20 at the chip with sram_tp_512x32.v:133 and :114 and sram_sp_512x32.v:28 caught; fft_engine.v:288 stays a miss
radome_fsi_16,2026-12-22,cab32e3,release candidate,2.157,0.000,0.178,0,0,6249060,make release from a clean checkout on a new machine in 3673 s: SIGNOFF PASS at both levels in the whole and the release runs; results power_modes and handoff pass; every figure equal to runs fsi_core_11 radome_fsi_09 12 and 13; not released because restart_end showed an RTL hang (R18)
radome_fsi_17,2026-12-22,af002d6,release build,0.119,0.000,0.124,0,0,1454471,RTL fix for the restart two cycles before the last record write (R18): restart_end passes; SIGNOFF PASS at both levels; fill_timing missed by 0.035 ns (ADC scan input) and 0.020 ns (FFT twiddle decode); the ECO's setup margin for the fill (66f7dd6 and 2280cf0) gives +0.093 ns with the fill
radome_fsi_18,2026-12-22,f9d435d,mutant proofs,,,,,,,last three survivors on the RTL fixed for R18: gas_lines.v:140 proved by the checker on its unit in 21 s and by k-induction in 23 s; fft_engine.v:288 proved by k-induction at the macro pins in 1 s with the datapath outside the cone of write_addr_b and resting on the macro ignoring B_ADDR while B_MEN is low (checker undecided at 542 s); gas_lines.v:77 undecided at the partition (484 s of 600 s) and stays a miss; every new faulty case fails
fsi_core_13,2026-12-22,2280cf0,release 1.0,0.140,0.000,0.125,0,0,1463273,release 1.0 from a clean checkout: SIGNOFF PASS in the whole run and under the release bars; every mode at three corners; 31884 cells after synthesis; 28.1 mW; drop 0.072%; fill-aware setup +0.093 ns; mutants 28/30 and 18/20
radome_fsi_19,2026-12-22,2280cf0,release 1.0,2.224,0.000,0.123,0,0,6249060,make release from a clean checkout in 3527 s: SIGNOFF PASS at both levels in the whole and the release runs; flat 0.743/0.117 ns; power and drop per mode pass (worst 0.233% VSS in bist); results restart_end and hand-off pass; CI 649 s
fsi_core_14,2026-12-22,0d531ec,release 1.1,1.518,0.000,0.132,0,0,2736075,release 1.1 from a clean checkout: SIGNOFF PASS in the whole run and under the release bars; every mode at three corners; 31997 cells after synthesis; 27.7 mW; fill-aware setup +0.991 ns
radome_fsi_20,2026-12-22,0d531ec,release 1.1,1.865,0.000,0.532,0,0,6249060,RTL fix for a sweep_start edge in the cycle of the frame word's idle pop (R19) and the shift tester-input budget: make release from a clean checkout with exit status 0; SIGNOFF PASS at both levels in the whole and the release runs; flat 1.175/0.123 ns; power and drop per mode pass; gas_lines.v:77 still undecided (checker 2214 s; front lemma 900 s)
fsi_core_15,2026-12-22,e766564,release 1.2,0.757,0.000,0.136,0,0,2736075,synthesis at high effort after CI failed on 52.003% placed utilization: 31535 cells after synthesis; 51.928% at placement; SIGNOFF PASS in the whole run and under the release bars; 27.4 mW; fill-aware setup +0.538 ns
radome_fsi_21,2026-12-22,e766564,release 1.2,2.046,0.000,0.484,0,0,6249060,make release from a clean checkout with exit status 0 in about 9000 s; SIGNOFF PASS at both levels in the whole and the release runs; flat 0.709/0.120 ns; power and drop per mode pass (worst 0.230% VSS in bist); CI 1925 s
radome_fsi_22,2026-12-22,2fefe7b,mutant proof,,,,,,,gas_lines.v:77 proved by k-induction on a unit from the pops to the east port (157 s; one copy of the front); faulty case fails the induction at 32 s and the workload at SPAN; every other survivor proof run again: slot_reader_24 had failed since R18 and was mended (162 s)
fsi_core_16,2026-12-23,84251fa,release 1.3 ECO,0.757,0.000,0.137,0,0,2736075,functional ECO for SPAN_BAD on the routed release 1.2 partition: 198 cells added (174 copied gates; 2 scan registers; 22 repair buffers); 79 removed; 0 moved; 543 nets rerouted; SIGNOFF PASS with [frozen] and goals in the whole and the release run; eco_equiv equivalent; fill-aware setup +0.543 ns
radome_fsi_23,2026-12-23,84251fa,release 1.3 ECO,2.046,0.000,0.484,0,0,6249060,release 1.2 chip database around the ECO partition (frozen: 0 changes); GDS merged; sealed and filled again; SIGNOFF PASS in the whole and the release run; CI 1627 s on 22aa629; flat 0.718/0.121 ns; power and drop per mode pass (worst 0.2305% VSS in bist); results and hand-off of the ECO pass
radome_fsi_24,2026-12-23,66109f3,release 1.2 from a clean build; ECO stages,2.046,0.000,0.484,0,0,6249060,make release from a clean checkout: release 1.2 SIGNOFF PASS at both levels (29 and 30 checks) with every check and proof; stopped at the ECO netlist stage (no report folder); mended in 42da2ad; ECO stages then reproduce 198 added 79 removed; patched bench on 1531bc7 kills 4 more seed-2 survivors; ECO partition function checks pass; CI 1617 s
fsi_core_17,2026-12-23,42da2ad,release 1.3 make signoff,0.757,0.000,0.137,0,0,2736075,make signoff from a clean checkout: fsi_core and fsi_core_eco SIGNOFF PASS (29 and 30 checks); ECO patch 198 added 79 removed 543 rerouted; power 27.437 mW with the patched bench
radome_fsi_25,2026-12-23,42da2ad,release 1.3 make signoff,2.046,0.000,0.484,0,0,6249060,make signoff from a clean checkout ended with exit status 0 in 3 h 22 min: radome_fsi and radome_fsi_eco SIGNOFF PASS (30 and 31 checks); flat 0.718/0.121 ns; fill-aware 0.543/0.127 ns; every project check and proof as planned
fsi_core_18,2026-12-23,38a3680,release 2.0,0.787,0.000,0.136,0,0,2736075,release 2.0 base with the 1.3 function in the RTL; 20 spare groups (200 cells and 80 ties; 3411 um2); 408 shared ties in place of 901; area recovery after repair with the reset trees held; placed 51.96% (52.02% without); ID 0x46534920 with a metal revision field from 4 tie pairs; SIGNOFF PASS in the whole run (29) and the release run (30)
radome_fsi_26,2026-12-23,38a3680,release 2.0,1.504,0.000,0.403,0,0,6249060,make release from a clean checkout stopped at sram_paths on the spares' free outputs; checks fixed in da36aac 82d7048 9f959b6 and the rest run by hand; SIGNOFF PASS whole (30) and release (31); flat 0.439/0.133; fill-aware 0.303/0.131; worst drop 0.2306% VSS bist; sync_2ff.v:13 proved; bench 21.7 s in place of 40.6 s; CI 2053 s on 6fd0df2
fsi_core_19,2026-12-24,1519f0c,revision 3.0,0.476,0.000,0.120,0,0,2736075,revision 3.0: sweep_start refusals at the full end and while a short trailer is owed; two owed short trailers; SPI chip select synchronizer cleared by spi_cs_n; stage inputs complete; no east_clk delay cell; ECO antenna repair on routed nets and _05159_ on Metal2; 24 spare groups covering every free row (final reach 425 um); 31000 cells after synthesis; placed 51.94%; SIGNOFF PASS whole run (29)
radome_fsi_27,2026-12-24,1519f0c,revision 3.0,1.575,0.000,0.480,0,0,6249060,make signoff from a clean checkout ended with exit status 0 in 3565 s: SIGNOFF PASS at both levels (29 and 30) with every project check proof and faulty case; flat 0.477/0.127; fill-aware 0.276/0.125; release runs SIGNOFF PASS (30 and 31); results power_modes (worst drop 0.2319% VSS bist) and handoff pass; c940596 had stopped at the chains spare reach (811 um); CI 1617 s on 1519f0c
