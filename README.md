# radome-fsi

radome-fsi is the signal processor of a swept-laser absolute-distance sensor, built in IHP SG13G2. An external ADC delivers eight interleaved 12-bit streams at 7.2 MS/s. The chip unwraps the reference interferometer's phase with a pipelined CORDIC, resamples the gas-cell channel and four measurement channels at every crossing of a uniform phase grid, and streams the resampled words to the host FPGA with a fixed latency of 32 core cycles. During the laser flyback one FFT engine transforms each channel's 1,024 points, finds the spectral peak and turns it into a distance, scaled by the sweep's frequency span from two gas absorption lines. The core runs at 115.2 MHz at the slow corner. It holds about 32,000 cells and eight 512x32 SRAMs, with memory BIST and full scan, inside a 58-pad ring.

![radome_fsi layout](doc/radome_fsi_layout.png)

The sealed chip of release 2.0, drawn before fill: the routed partition at the 52% outline with its eight SRAMs, the core ring and straps, and the 58 pads with their bond pads (run radome_fsi_26, code of commit 38a3680).

## Release 2.0

Version 2.0 is a new base revision. It carries the function of release 1.3 in the RTL, so `make` builds it directly, together with spare cells and a metal revision field, so that the next small change can be made in the metal layers alone. `ID` reads 0x46534920: product code in bits 31:8, base revision 2 in bits 7:4, and a metal revision in bits 3:0 that four pairs of tie cells set and that a metal-only change can rewire (*radome-fsi specification*, *Revisions*). The code of version 2.0 is commit 38a3680. Run radome_fsi_26 (*radome_fsi 26: release 2.0* in `runs/`) records one `make release` of that commit from a clean checkout, which built both levels from the RTL and signed them off: SIGNOFF PASS for `fsi_core` (29 checks) and `radome_fsi` (30 checks) in the whole runs, and 30 and 31 checks under the release bars. `make release` stopped once, in the project's SRAM path check, which counted the free outputs of the spare cells as drivers without parasitics. After the fix (commit da36aac) its remaining steps ran by hand in the same build folder, on that commit, and the hand-off's open check stopped on the same count and was fixed too (commits 82d7048 and 9f959b6). So release 2.0 was not made in one invocation.

Twenty groups of spare cells are placed after global placement, each one scan flop and nine gates with every input on a tie cell of the group and every output free: three at the register file and its event logic, two at the sweep control, five at the east port and ten over the rest of the partition (*fsi_core layout*, *Spare cells*). The mix is sized from the hand count of the 1.3 patch, two flops and ten gates, which two groups hold. The spares take 3,411 um2 with their ties. To fit them in the 52% outline, the design's constant pins share 408 tie cells where repair had given them 901, and cells with more than 0.5 ns of setup slack are sized down before the clock tree. The partition places at 51.96%, against 52.02% for the same RTL without these changes. The floorplan check in CI holds the spares to the plan, and the `chains` check holds them on the final layout.

The survivor `sync_2ff.v:13`, a synchronizer's first stage without reset, is now proved by induction over the SPI slave and the register file with the reset free to start and end between clock edges in either mode (`make formal_proofs`, run radome_fsi_26). The bench's twelve runs take 21 to 25 s of processor time in place of 37 to 41 s, and sign-off reads no time limit from the design files (*radome-fsi testbench*, *Run time*).

## What is open

- `make release` did not run in one invocation (above). The design, the flow and the sign-off configurations are the same at 38a3680 and 9f959b6; the later commits change the bench's waits, the project's checks and the documents.
- The bench's waits were made cheaper after the release commit (commit 43f045c): the twelve runs take 21 to 25 s of processor time in place of 37 to 41 s, with the same lines printed and the same coverage. The whole runs used the earlier bench, the release runs the new one, and on commit 6fd0df2 the function checks were repeated on the release's build (the partition's bench, coverage, mutants, gate-level simulation and power, and the chip's bench, gate-level simulation and power, all passing). With the new bench sign-off's draw leaves `adc_capture.v:28` alive, which the earlier bench had caught; its proof by induction (`adc_capture_28`) shows that it changes no output of its unit.
- The area recovery that made room for the spares leaves many partition paths near the ECO stage's 0.45 ns margin after routing (+0.439 ns in the flow's extraction, against +0.709 ns for release 1.3 and +1.073 ns for the same RTL without spares). Sign-off reads +0.787 ns on its own extraction, the flat chip +0.439 ns, and the partition under the chip's fill +0.303 ns.
- The proof of `gas_lines.v:77` holds one copy of the front of its unit and rests on an argument outside the tool that one copy serves for both (run radome_fsi_22). `fft_engine.v:288` is proved at the macro pins and rests on the macro ignoring its address while `MEN` is low, which only the macro models show. Sign-off's own mutation check still lists both, with `slot_reader.v:24` and `phase_grid.v:82`, whose proofs run in `make signoff`. The miters' lists of registers held equal in both copies are kept by hand, and `make ci` runs no proofs.
- The kit's extra DRC rules are left out of the partition's release run, which is above 10,000 cells. The whole runs at both levels and the chip's release run ran them. Sign-off checks density at the chip, whose locked limits set `[decks] density`. The partition's runs leave density out, since it carries no metal fill of its own. The kit's own run of the full rule deck on the final GDS was not made. What an integrator must know that was not analyzed (simultaneous switching on the east port, crosstalk, dynamic drop and more) is listed in *radome-fsi chip integration*, *Not analyzed*.
- The ECO stage stays in the flow for the next change, but it was not run on release 2.0, which holds no change. Its checks `eco_frozen_check` and `eco_equiv` and their faulty cases need a built change.

## Earlier releases

Version 1.3 (commit 84251fa) added the `SPAN_BAD` event as a functional ECO on the routed release 1.2 partition: 174 copied gates, two scan registers, 79 removed gates and 543 nets routed again, with both ECO configurations at SIGNOFF PASS (runs fsi_core_16 and radome_fsi_23). Its `make release` stops in the ECO's netlist stage on a clean build folder, so it is rebuilt from commit 42da2ad, whose code is the same with that stage's folder fix. `make signoff` of 42da2ad from a clean checkout passed all four configurations (run radome_fsi_25).

Version 1.2 (commit e766564) is rebuilt with `make release` from a checkout of that commit. It passed at both levels in the whole runs and under the release bars, with every faulty case as planned (runs fsi_core_15 and radome_fsi_21).

Release 1.1 failed CI: after the R19 fix, the placed partition came to 52.003% utilization, over the 52% of its locked outline. Synthesis now runs at high effort. Version 1.1 (commit 0d531ec, runs fsi_core_14 and radome_fsi_20) took in one RTL change with a failing bench run as its reason: a synchronized `sweep_start` edge in the cycle of the frame word's idle pop began a sweep on an off-slot word and hung it (design review R19, bench run `start_edge_pop`).

Version 1.0 (commit 2280cf0, runs fsi_core_13 and radome_fsi_19) was the first signed-off release. Since the RTL freeze it took in one RTL change, with a failing bench run as its reason: a `sweep_start` popped two cycles before a sweep's last record write left the chip in processing until the next reset (design review R18, bench run `restart_end`, fixed in commit 10e5307).

## Targets and results

Every figure comes from the build of release 2.0 in run radome_fsi_26 (fsi_core_18 for the partition, code of commit 38a3680) unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 115.2 MHz (8.68 ns) | partition: worst setup +0.787 ns in func and bist, +4.434 ns in shift | fsi_core_18 |
| hold, every corner | met in every mode | partition: worst hold +0.136 ns (fast corner) | fsi_core_18 |
| chip timing through the partition's views, every mode, three corners | met | worst setup +1.504 ns, hold +0.403 ns | radome_fsi_26 |
| chip timing flat through the partition's netlist | met | worst setup +0.439 ns, hold +0.133 ns | radome_fsi_26 |
| partition timing with the chip's metal fill over it, every mode | met | worst setup +0.303 ns, hold +0.131 ns | radome_fsi_26 |
| functional SRAM path setup slack | at least 0.43 ns | 1.883 ns (worst read, `u_spec1`) | radome_fsi_26 |
| size | about 32,000 cells | 31,944 cells after synthesis (30,770 logic cells); beside them 200 spare cells, 80 ties of the spares and 408 shared ties | fsi_core_18 |
| throughput | one sample per stream every 16 cycles | 16 cycles a frame | fsi_core_18 |
| sweep end to fourth distance | at most 24,000 cycles | 12,766 cycles | fsi_core_18 |
| resampled word latency | at most 40 cycles, identical for every word | 32 cycles for every word, in the RTL and on the routed chip netlist | radome_fsi_26 |
| phase accumulation and grid index | one cycle | matches the one-cycle reference on the routed netlist over 1,024 crossings | radome_fsi_26 |
| BIST run | at most 20,000 cycles | 10,253 cycles; a stuck cell in each macro and port found in that macro alone, in the RTL and on the routed netlist | radome_fsi_26 |
| scan chains | 8, within 5% | 736 to 737 flops, 5,895 in all (spread 0.1%); shift and capture through every chain on the routed netlist; the 20 spare flops on no chain | radome_fsi_26 |
| static IR drop, every mode | 1.5% per rail at each level | partition 0.071% (VDD, func); chip 0.2306% (VSS, bist) | radome_fsi_26 |
| power, workload | | partition 27.4 mW; chip 44.2 mW | radome_fsi_26 |
| core utilization and outline | 52%, 1.3 tall to 1 wide | 1450.56 x 1886.22 um (ratio 1.300), 51.96% placed with the spares, 53.0% routed | fsi_core_18 |
| spare cells | a metal-only change can take the next change | 20 groups of one scan flop and nine gates, 3,411 um2 with their ties; each register of the register file, sweep control and east port within 222 um of a group, every cell within 479 um | fsi_core_18 |
| metal revision field | any value settable in metal | 4 bits of `ID` from tie pairs, low tie holding one pin and high tie beside it; checked on the placed and the final layout | fsi_core_18 |
| die | at most 6,249,100 um2 | 2290.56 x 2728.18 um, 6,249,060 um2 | radome_fsi_26 |
| DRC, LVS, antennas | clean, no waiver | clean at both levels, DRC with the kit's extra rules in the whole runs and the kit's density rules at the chip (0 markers) | radome_fsi_26 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels in the whole runs (29 and 30 checks) and under the release bars (30 and 31 checks); `make results`, `make power_modes` and `make handoff` with their faulty cases | fsi_core_18, radome_fsi_26 |

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutation checks, the bench runs outside sign-off's twelve with their faulty cases (the runs of design reviews R18 and R19, the faulty `SPAN_BAD` event, and the survivors of the second mutant draw in `make survivor_mutants`), the partition's flow through detailed placement with the spare cells, the equivalence check of that netlist against the RTL, the early constraint checks of both levels and the floorplan, scan and spare check with its faulty case. `.ci/run` installs what it needs and calls it (2,053 s on 3 threads beside a release run, commit 6fd0df2, run radome_fsi_26).

`make release` is the whole release, about three and a half hours on 10 threads (`SIGNOFF_THREADS`). It runs `make signoff`, which builds both levels from the RTL to GDS and signs them off (the partition's flow and views, its whole sign-off run, the chip assembly, the chip's whole run, each with `--record` so that `runs/signoff.csv` holds the build's figures, then the project's own checks on the routed design with their faulty cases and the mutant proofs), and then each level's run under the release bars beside `make results`, `make power_modes` and `make handoff` with their faulty cases.

`make handoff` copies the views that an integrator needs into `build/handoff/fsi_core` and `build/handoff/radome_fsi` and opens each one again: GDS (the chip's sealed and filled), the partition's abstract LEF, Liberty per mode and corner, netlists with and without physical cells, SPEF per corner and SDC per mode. The files are listed in *radome-fsi chip integration*, *Hand-off*.

The functional ECO stage for the next change (*fsi_core layout*, *Functional ECO*) takes patches in `eco/`: `make eco_sources`, `make eco_gds eco_views` (the ECO partition), `make chip_eco` (the chip around it), `make eco_equiv` and `make eco_frozen_check`.

Other targets: `make place` (partition from RTL to detailed placement, spares included), `make gds views` (partition to GDS and its timing views), `make chip_gds` (the chip assembly), `make timing_modes` (placed timing of every mode), `make checks` and `make checks_bad` (the project's own checks and their faulty cases, described in *radome-fsi project checks*), `make results` and `make results_bad` (BIST faults, scan and test-mode clocking, the fixed latencies), `make flat_timing`, `make view_flat` (the chip timed flat, and against the views), `make fill_timing` (the partition timed with the chip's metal fill in its parasitics), `make power_modes` (power and static drop in every mode at both levels, about 35 minutes), `make restart_end` and `make start_edge_pop` (the bench runs of design reviews R18 and R19), `make span_bad_event_bad`, `make survivor_mutants`, `make pin_budgets` (what the pads add to each port budget, after `make handoff`), `make formal_proofs` and `make formal_proofs_bad` (proofs by induction that mutant survivors change no output of their unit, runs radome_fsi_14, radome_fsi_18, radome_fsi_22 and radome_fsi_26; the equivalence checker's proofs of mutants are described in `tools/README.rst`).

The project needs the `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed with their versions and steps in `tools/README.rst`, together with Verilator, OpenROAD, KLayout, Yosys, SymbiYosys and Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/files.f` lists it |
| `eco/` | the patches of the next functional ECO (none in release 2.0) |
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
