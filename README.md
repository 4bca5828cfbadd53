# radome-fsi

radome-fsi is the signal processor of a swept-laser absolute-distance sensor, built in IHP SG13G2. An external ADC delivers eight interleaved 12-bit streams at 7.2 MS/s. The chip unwraps the reference interferometer's phase with a pipelined CORDIC, resamples the gas-cell channel and four measurement channels at every crossing of a uniform phase grid, and streams the resampled words to the host FPGA with a fixed latency of 32 core cycles. During the laser flyback one FFT engine transforms each channel's 1,024 points, finds the spectral peak and turns it into a distance, scaled by the sweep's frequency span from two gas absorption lines. The core runs at 115.2 MHz at the slow corner. It holds about 32,000 cells and eight 512x32 SRAMs, with memory BIST and full scan, inside a 58-pad ring.

![radome_fsi layout](doc/radome_fsi_layout.png)

The sealed chip of revision 3.0, drawn before fill: the routed partition at the 52% outline with its eight SRAMs, the core ring and straps, and the 58 pads with their bond pads (run radome_fsi_27, code of commit 1519f0c).

## Revision 3.0

Version 3.0 is a new base revision. It mends three faults of release 2.0 in the RTL and one in the flow, and is laid out again from the RTL on the outline, pins, macro places and power grid of release 2.0. `ID` reads 0x46534930: product code in bits 31:8, base revision 3 in bits 7:4, and a metal revision in bits 3:0 that four pairs of tie cells set and that a metal-only change can rewire (*radome-fsi specification*, *Revisions*). The code of version 3.0 is commit 1519f0c. Run radome_fsi_27 (*radome_fsi 27: revision 3.0* in `runs/`, fsi_core_19 for the partition) records `make signoff` of that commit from a clean checkout: SIGNOFF PASS for `fsi_core` (29 checks) and `radome_fsi` (30 checks), and every project check, proof and faulty case. `make release-runs` and `make release-results` then ran on the same build: SIGNOFF PASS under the release bars (30 and 31 checks), and `make results`, `make power_modes` and `make handoff` with their faulty cases.

The repairs, each with a run or check that fails on release 2.0 and passes now, and a faulty case:

- A `sweep_start` edge in the cycle in which a sweep ends full was neither taken nor reported. It is now refused with `SWEEP_REFUSED`, as is every edge that cannot start a sweep: one while a start is pending, one with `ADC_RESET` set, and a pending start that `ADC_RESET` cancels (`make full_end_edge`).
- Short sweeps that ended close together lost their trailers or sent another sweep's number. An edge is now refused while a short sweep's trailer is owed or leaving, 59 core cycles from the pop of the new sweep's frame word, and a sweep that ends short by `ACQ_EN` or `ADC_RESET` meanwhile keeps a second trailer with its own number and drain (`make short_trailers`, and `restart_trailers` in `make survivor_mutants`). *radome-fsi specification*, *Sweep control*, gives the outcomes.
- An SPI frame whose `spi_cs_n` fell just before the port left reset was taken one bit late, and could write `CTRL`, `IRQ_EN` or `GRID_STEP`. `spi_cs_n` low now clears the first stage of its synchronizer, so a frame whose `spi_cs_n` falls after the fourth rising edge of `clk_core` after `rst_n` rises is served whole, and an earlier one is ignored until `spi_cs_n` rises (*radome-fsi interface*, *SPI port*; `make spi_reset_frame`).
- Synthesis and the stages to detailed placement did not list the constraints and hooks that their scripts source, so a changed input delay did not rebuild them. Every stage now lists all that its scripts and constraints source, found by `scripts/stage_inputs.py`, and `make stage_inputs_check` holds the 61 stages of both levels and the ECO to it.

The spare groups now cover every row of the standard-cell area, not only the cells of global placement, since later stages add cells at the input pins and along the macros' clock chains, and there are 24 groups in place of 20 (*fsi_core layout*, *Spare cells*). The delay cell ahead of the `east_clk` port buffer is taken out, since the shift-mode hold requirement that it served no longer exists. The ECO stage now also repairs antennas on the routed nets with the margin of global routing, and routes one net again whose first route the sign-off extraction could not follow (*fsi_core layout*, *Routing*). The locked limits plan the specification's 32,000 cells, so sign-off's size check holds synthesis to 48,000, and `signoff/pending` is gone. No ECO or metal change was made on release 2.0 for these repairs.

## What is open

- Sign-off's mutant draw on the new RTL scores 86.7%, just over its 85% bar (26 of 30), and 85% in control logic. Its three new survivors are killed by the runs above in `make survivor_mutants`, which sign-off's draw does not run.
- The release of a served SPI frame comes at most 12.17 ns after `spi_cs_n` falls on this layout at the slow corner, 2.8 ns ahead of the first `spi_sclk` edge that the port budget allows. Only the measured delays hold this margin; no constraint bounds it below the crossing's one core period.
- The ECO stage routes `_05159_` again, on Metal2 alone, by name. Another synthesis gives other nets, and the stage then only says that the net is absent.
- The figures of *radome-fsi chip integration* that name an earlier commit (the east clock's latency in the views, the pin budgets) were not measured again on revision 3.0.
- The proof of `gas_lines.v:77` holds one copy of the front of its unit and rests on an argument outside the tool that one copy serves for both (run radome_fsi_22). `fft_engine.v:288` is proved at the macro pins and rests on the macro ignoring its address while `MEN` is low, which only the macro models show. Besides the three survivors above, sign-off's draw on revision 3.0 leaves `fft_engine.v:288`, `spi_slave.v:143` and `gas_lines.v:140` alive, whose proofs by induction run in `make signoff`, and `record_writer.v:63`, which the equivalence checker proves (`tools/README.rst`). The miters' lists of registers held equal in both copies are kept by hand, and `make ci` runs no proofs.
- The kit's extra DRC rules are left out of a release run of the partition, which is above 10,000 cells; the whole runs at both levels ran them. Sign-off checks density at the chip. The kit's own run of the full rule deck on the final GDS was not made. What an integrator must know that was not analyzed is listed in *radome-fsi chip integration*, *Not analyzed*.
- The ECO stage stays in the flow for the next change, and its checks `eco_frozen_check` and `eco_equiv` need a built change.

## Earlier releases

Version 2.0 (commit 38a3680, runs fsi_core_18 and radome_fsi_26) carried the 1.3 function in the RTL, with 20 groups of spare cells and the metal revision field. It was signed off at both levels in the whole runs and under the release bars, but its `make release` stopped once in the project's SRAM path check, and the rest ran by hand after fixes to the checks (commits da36aac, 82d7048 and 9f959b6).

Version 1.3 (commit 84251fa) added the `SPAN_BAD` event as a functional ECO on the routed release 1.2 partition: 174 copied gates, two scan registers, 79 removed gates and 543 nets routed again, with both ECO configurations at SIGNOFF PASS (runs fsi_core_16 and radome_fsi_23). Its `make release` stops in the ECO's netlist stage on a clean build folder, so it is rebuilt from commit 42da2ad, whose code is the same with that stage's folder fix. `make signoff` of 42da2ad from a clean checkout passed all four configurations (run radome_fsi_25).

Version 1.2 (commit e766564) is rebuilt with `make release` from a checkout of that commit. It passed at both levels in the whole runs and under the release bars, with every faulty case as planned (runs fsi_core_15 and radome_fsi_21).

Release 1.1 failed CI: after the R19 fix, the placed partition came to 52.003% utilization, over the 52% of its locked outline. Synthesis now runs at high effort. Version 1.1 (commit 0d531ec, runs fsi_core_14 and radome_fsi_20) took in one RTL change with a failing bench run as its reason: a synchronized `sweep_start` edge in the cycle of the frame word's idle pop began a sweep on an off-slot word and hung it (design review R19, bench run `start_edge_pop`).

Version 1.0 (commit 2280cf0, runs fsi_core_13 and radome_fsi_19) was the first signed-off release. Since the RTL freeze it took in one RTL change, with a failing bench run as its reason: a `sweep_start` popped two cycles before a sweep's last record write left the chip in processing until the next reset (design review R18, bench run `restart_end`, fixed in commit 10e5307).

## Targets and results

Every figure comes from the build of revision 3.0 in run radome_fsi_27 (fsi_core_19 for the partition, code of commit 1519f0c) unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 115.2 MHz (8.68 ns) | partition: worst setup +0.476 ns in func and bist, +4.305 ns in shift | fsi_core_19 |
| hold, every corner | met in every mode | partition: worst hold +0.120 ns (fast corner) | fsi_core_19 |
| chip timing through the partition's views, every mode, three corners | met | worst setup +1.575 ns (`east_data[2]`), hold +0.480 ns | radome_fsi_27 |
| chip timing flat through the partition's netlist | met | worst setup +0.477 ns, hold +0.127 ns | radome_fsi_27 |
| partition timing with the chip's metal fill over it, every mode | met | worst setup +0.276 ns, hold +0.125 ns | radome_fsi_27 |
| functional SRAM path setup slack | at least 0.43 ns | 1.675 ns (worst read, `u_wb0`) | radome_fsi_27 |
| size | about 32,000 cells | 31,000 cells after synthesis (30,072 logic cells, at most 48,000); beside them 240 spare cells and their 96 ties | fsi_core_19 |
| throughput | one sample per stream every 16 cycles | 16 cycles a frame | fsi_core_19 |
| sweep end to fourth distance | at most 24,000 cycles | 12,766 cycles | fsi_core_19 |
| resampled word latency | at most 40 cycles, identical for every word | 32 cycles for every word, in the RTL and on the routed chip netlist | radome_fsi_27 |
| phase accumulation and grid index | one cycle | matches the one-cycle reference on the routed netlist over 1,024 crossings | radome_fsi_27 |
| BIST run | at most 20,000 cycles | 10,253 cycles; a stuck cell in each macro and port found in that macro alone, in the RTL and on the routed netlist | radome_fsi_27 |
| scan chains | 8, within 5% | 740 to 741 flops, 5,922 in all (spread 0.1%); shift and capture through every chain on the routed netlist; the 24 spare flops on no chain | radome_fsi_27 |
| static IR drop, every mode | 1.5% per rail at each level | partition 0.1546% (VSS, bist); chip 0.2319% (VSS, bist) | radome_fsi_27 |
| power, workload | | partition 27.7 mW; chip 44.2 mW | radome_fsi_27 |
| core utilization and outline | 52%, 1.3 tall to 1 wide | 1450.56 x 1886.22 um (ratio 1.300), 51.94% placed with the spares, 53.1% routed | fsi_core_19 |
| spare cells | a metal-only change can take the next change | 24 groups of one scan flop and nine gates, 4,093 um2 with their ties; each register of the register file, sweep control and east port within 214 um of a group, every cell of the final layout within 425 um | fsi_core_19 |
| metal revision field | any value settable in metal | 4 bits of `ID` from tie pairs, low tie holding one pin and high tie beside it; checked on the placed and the final layout | fsi_core_19 |
| die | at most 6,249,100 um2 | 2290.56 x 2728.18 um, 6,249,060 um2 | radome_fsi_27 |
| DRC, LVS, antennas | clean, no waiver | clean at both levels, DRC with the kit's extra rules and the kit's density rules at the chip (0 markers) | radome_fsi_27 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels in the whole runs (29 and 30 checks), under the release bars (30 and 31 checks); every project check and faulty case, `make results`, `make power_modes` and `make handoff` | fsi_core_19, radome_fsi_27 |

## Building and testing

The test command is

    make ci

which runs the check that every stage lists all that it reads, with its faulty case, the sign-off command's lock, design, bench, coverage and mutation checks, the bench runs outside sign-off's twelve with their faulty cases (the runs of design reviews R18 and R19, `full_end_edge`, `short_trailers` and `spi_reset_frame`, the faulty `SPAN_BAD` event, and the survivors of sign-off's mutant draws in `make survivor_mutants`), the partition's flow through detailed placement with the spare cells, the equivalence check of that netlist against the RTL, the early constraint checks of both levels and the floorplan, scan and spare check with its faulty case. `.ci/run` installs what it needs and calls it (1,617 s on its default 4 threads beside a sign-off build, commit 1519f0c, run radome_fsi_27).

`make release` is the whole release, about three and a half hours on 10 threads (`SIGNOFF_THREADS`). It runs `make signoff`, which builds both levels from the RTL to GDS and signs them off (the partition's flow and views, its whole sign-off run, the chip assembly, the chip's whole run, each with `--record` so that `runs/signoff.csv` holds the build's figures, then the project's own checks on the routed design with their faulty cases and the mutant proofs), and then each level's run under the release bars beside `make results`, `make power_modes` and `make handoff` with their faulty cases.

`make handoff` copies the views that an integrator needs into `build/handoff/fsi_core` and `build/handoff/radome_fsi` and opens each one again: GDS (the chip's sealed and filled), the partition's abstract LEF, Liberty per mode and corner, netlists with and without physical cells, SPEF per corner and SDC per mode. The files are listed in *radome-fsi chip integration*, *Hand-off*.

The functional ECO stage for the next change (*fsi_core layout*, *Functional ECO*) takes patches in `eco/`: `make eco_sources`, `make eco_gds eco_views` (the ECO partition), `make chip_eco` (the chip around it), `make eco_equiv` and `make eco_frozen_check`.

Other targets: `make place` (partition from RTL to detailed placement, spares included), `make gds views` (partition to GDS and its timing views), `make chip_gds` (the chip assembly), `make timing_modes` (placed timing of every mode), `make checks` and `make checks_bad` (the project's own checks and their faulty cases, described in *radome-fsi project checks*), `make results` and `make results_bad` (BIST faults, scan and test-mode clocking, the fixed latencies), `make flat_timing`, `make view_flat` (the chip timed flat, and against the views), `make fill_timing` (the partition timed with the chip's metal fill in its parasitics), `make power_modes` (power and static drop in every mode at both levels, about 35 minutes), `make restart_end` and `make start_edge_pop` (the bench runs of design reviews R18 and R19), `make full_end_edge`, `make short_trailers`, `make spi_reset_frame` and `make restart_trailers` (the runs of the revision 3.0 repairs), `make stage_inputs_check`, `make span_bad_event_bad`, `make survivor_mutants`, `make pin_budgets` (what the pads add to each port budget, after `make handoff`), `make formal_proofs` and `make formal_proofs_bad` (proofs by induction that mutant survivors change no output of their unit, runs radome_fsi_14, radome_fsi_18, radome_fsi_22, radome_fsi_26 and radome_fsi_27; the equivalence checker's proofs of mutants are described in `tools/README.rst`).

The project needs the `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed with their versions and steps in `tools/README.rst`, together with Verilator, OpenROAD, KLayout, Yosys, SymbiYosys and Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/files.f` lists it |
| `eco/` | the patches of the next functional ECO (none in revision 3.0) |
| `tb/` | chip testbench, macro and pad models, unit benches, check benches |
| `model/` | bit-exact reference model and the generators of the test cases and ROM tables |
| `tests/cases/` | stimulus and expected results written by the model, mutants, proof units and faulty cases |
| `sdc/` | constraints by level and mode |
| `flow/`, `Makefile`, `*.mk` | the layout flow, one script a stage, and the checks |
| `scripts/` | the project's own checks and report tables |
| `tools/` | synthesis script, tool include, hooks and tool notes |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, pads, layout, integration, checks |
| `runs/` | run table, run records and `signoff.csv`, the figures of the last recorded build |
