# radome-fsi

radome-fsi is the signal processor of a swept-laser absolute-distance sensor, built in IHP SG13G2. An external ADC delivers eight interleaved 12-bit streams at 7.2 MS/s. The chip unwraps the reference interferometer's phase with a pipelined CORDIC, resamples the gas-cell channel and four measurement channels at every crossing of a uniform phase grid, and streams the resampled words to the host FPGA with a fixed latency of 32 core cycles. During the laser flyback one FFT engine transforms each channel's 1,024 points, finds the spectral peak and turns it into a distance, scaled by the sweep's frequency span from two gas absorption lines. The core runs at 115.2 MHz at the slow corner. It holds about 32,000 cells and eight 512x32 SRAMs, with memory BIST and full scan, inside a 58-pad ring.

![radome_fsi layout](doc/radome_fsi_layout.png)

The sealed chip of release 1.3, drawn before fill: the routed partition at the 52% outline with its eight SRAMs, the core ring and straps, and the 58 pads with their bond pads (run radome_fsi_23, code of commit 84251fa).

## Release 1.3

Version 1.3 adds the `SPAN_BAD` event, so that the host can take an interrupt when a processed sweep's span is bad instead of reading `SPAN` after every sweep (*radome-fsi interface*, *Registers*). `ID` reads 0x46534932 in 1.3 and 0x46534931 in 1.2. The change came after the hand-off of release 1.2 and is made as a functional ECO on its routed partition: `rtl/`, the stage scripts and the constraints stay as in release 1.2, and the RTL, model and bench changes are patches in `eco/`, which `make eco_sources` applies to a copy under `build/`. The code of version 1.3 is commit 84251fa (tag v1.3). Runs fsi_core_16 and radome_fsi_23 (*radome_fsi 23: release 1.3* in `runs/`) record it, and run radome_fsi_25 records `make signoff` of all four configurations from one clean checkout of commit 42da2ad.

The ECO copies 174 gates of four changed cones and adds two scan registers, which join the chains of their neighbours. It removes 79 dead gates and moves no cell. 543 nets are routed again. The chip keeps its release 1.2 database and wires around the new partition. Both ECO configurations, `signoff/fsi_core_eco.toml` and `signoff/radome_fsi_eco.toml`, give SIGNOFF PASS with their `[frozen]` tables and goals (`cells_added` 198 of at most 240, `cells_moved` 0, `nets_rerouted` 543 of at most 800), in the whole runs and under the release bars. CI passed on commit 22aa629, whose code is that of 84251fa, and on 1531bc7, which adds bench checks for the survivors of a second mutant draw. The routed ECO netlist is proved equivalent to the patched RTL, and the bench's `events` run checks the new event from a case that the model writes.

## What is open

- `signoff/pending` holds one row: the locked limit of 64,000 cells is twice the specification's planned 32,000, so sign-off's size check would pass up to 96,000 cells. The project's own count holds synthesis to 1.5 times 32,000.
- `make signoff` from a clean checkout of commit 42da2ad ended with exit status 0 in 3 h 22 min on 8 threads: SIGNOFF PASS for release 1.2's two configurations and both ECO configurations, with every project check, proof and faulty case as planned (run radome_fsi_25). `make release` was not run in one invocation: its release runs were not repeated on the patched bench (those of run radome_fsi_23 ran on the bench before it), and `make release-results` for both revisions ran and passed in the build folder of run radome_fsi_24. A first clean `make release`, on 66109f3, had stopped in the ECO's netlist stage, which 42da2ad mends.
- The chip's ECO DEF is release 1.2's with a comment line naming the revision, since sign-off refuses a frozen start that is the same file as the final layout. Frozen finds no other change.
- The ECO's goals were written from the patch estimate after the ECO stage had been tried once while its script was written.
- The proof of `gas_lines.v:77` holds one copy of the front of its unit and rests on an argument outside the tool that one copy serves for both (run radome_fsi_22). `fft_engine.v:288` is proved at the macro pins and rests on the macro ignoring its address while `MEN` is low, which only the macro models show. Sign-off's own mutation check still lists both as survivors. The miters' lists of registers held equal in both copies are kept by hand. `make signoff` runs the proofs on release 1.2's RTL and on the ECO's copy (`make signoff-proofs`), but `make ci` runs none of them.
- A second draw of mutants (seed 2) left six survivors that release 1.2's bench does not kill. The 1.3 bench kills five: `reg_file.v:122` (register aliases), `mbist_ctrl.v:213` (a second stuck cell in `u_wb0`), `reset_mux.v:8` and `adc_capture.v:71` (writes and resets in test mode) and `gas_lines.v:55` (the case `window_end`), each shown by `make eco_mutants` (run radome_fsi_24). `sync_2ff.v:13`, a synchronizer's first stage without reset, has neither a test nor a proof: its only effect is a write of 0 to the read-only `ID`. Release 1.2's bench keeps these gaps. The patched bench's twelve runs take 38 s of the 40 s that sign-off allows.
- The kit's extra DRC rules are left out of the partition's release runs, which are above 10,000 cells. The whole runs at both levels and the chip's release runs ran them and found no marker. Sign-off checks density at the chip, whose locked limits set `[decks] density`, and the chip's DRC ran the kit's 37 density rules on the filled GDS with no marker (runs radome_fsi_21 and radome_fsi_23). The partition's runs leave density out, since it carries no metal fill of its own. The kit's own run of the full rule deck on the final GDS was not made. What an integrator must know that was not analyzed (simultaneous switching on the east port, crosstalk, dynamic drop and more) is listed in *radome-fsi chip integration*, *Not analyzed*.

## Earlier releases

Version 1.2 (commit e766564, tag v1.2) stays buildable and signed off. `make release` built it from a clean checkout and ended with exit status 0: SIGNOFF PASS at both levels in `func`, `shift` and `bist` at three corners, in the whole runs and under the release bars, with `make results`, `make power_modes`, `make handoff` and every faulty case as planned (runs fsi_core_15 and radome_fsi_21, *radome_fsi 21: release 1.2* in `runs/`). CI passed on the same commit.

Release 1.1 failed CI: after the R19 fix, the placed partition came to 52.003% utilization, over the 52% of its locked outline. Synthesis now runs at high effort, which gives 31,535 cells in place of 31,997 and 51.93% at placement. The RTL, the constraints, the outline and the floorplan check are unchanged. The last mutant survivor without a proof, `gas_lines.v:77`, is now proved by induction on the stream path from the FIFO pops to the east port (run radome_fsi_22, after the release commit, with no change to the design).

Version 1.1 (commit 0d531ec, runs fsi_core_14 and radome_fsi_20) took in one RTL change with a failing bench run as its reason: a synchronized `sweep_start` edge in the cycle of the frame word's idle pop began a sweep on an off-slot word and hung it (design review R19, bench run `start_edge_pop`). The partition's shift-mode budget for the tester inputs and its bound on the ADC inputs now follow the chip's constraints. It signed off at both levels, but CI failed on it at the floorplan check.

Version 1.0 (commit 2280cf0, runs fsi_core_13 and radome_fsi_19) was the first signed-off release. Since the RTL freeze it took in one RTL change, with a failing bench run as its reason: a `sweep_start` popped two cycles before a sweep's last record write left the chip in processing until the next reset (design review R18, bench run `restart_end`, fixed in commit 10e5307). The ECO stage repairs setup with 0.3 ns to spare, since that netlist missed the partition's timing under the chip's fill by 0.035 ns (run radome_fsi_17).

## Targets and results

Every figure comes from the ECO build of release 1.3 (runs fsi_core_16 and radome_fsi_23, code of commit 84251fa) unless a row names another run. Release 1.2's figures are in run radome_fsi_21.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 115.2 MHz (8.68 ns) | partition: worst setup +0.757 ns in func and bist, +4.080 ns in shift | fsi_core_16 |
| hold, every corner | met in every mode | partition: worst hold +0.137 ns (fast corner) | fsi_core_16 |
| chip timing through the partition's views, every mode, three corners | met | worst setup +2.046 ns, hold +0.484 ns | radome_fsi_23 |
| chip timing flat through the partition's netlist | met | worst setup +0.718 ns, hold +0.121 ns | radome_fsi_23 |
| partition timing with the chip's metal fill over it, every mode | met | worst setup +0.543 ns, hold +0.127 ns | radome_fsi_23 |
| functional SRAM path setup slack | at least 0.43 ns | 1.976 ns (worst read) | radome_fsi_23 |
| size | about 32,000 cells | 31,535 cells after synthesis in release 1.2 (30,137 logic cells); 31,609 for the ECO's netlist | fsi_core_15, fsi_core_16 |
| throughput | one sample per stream every 16 cycles | 16 cycles a frame | fsi_core_16 |
| sweep end to fourth distance | at most 24,000 cycles | 12,766 cycles | fsi_core_16 |
| resampled word latency | at most 40 cycles, identical for every word | 32 cycles for every word, in the RTL and on the routed chip netlist | radome_fsi_23 |
| phase accumulation and grid index | one cycle | matches the one-cycle reference on the routed netlist over 1,024 crossings | radome_fsi_23 |
| BIST run | at most 20,000 cycles | 10,253 cycles; a stuck cell in each macro and port found in that macro alone, in the RTL and on the routed netlist | radome_fsi_23 |
| scan chains | 8, within 5% | 736 to 738 flops, 5,895 in all (spread 0.3%); shift and capture through every chain on the routed netlist | radome_fsi_23 |
| static IR drop, every mode | 1.5% per rail at each level | partition 0.061% (VDD, func and bist); chip 0.2305% (VSS, bist) | radome_fsi_23 |
| power, workload | | partition 27.4 mW; chip 44.2 mW | radome_fsi_23 |
| core utilization and outline | 52%, 1.3 tall to 1 wide | 1450.56 x 1886.22 um (ratio 1.300), 51.93% placed, 52.9% routed; the ECO keeps the outline | fsi_core_15 |
| die | at most 6,249,100 um2 | 2290.56 x 2728.18 um, 6,249,060 um2 | radome_fsi_23 |
| DRC, LVS, antennas | clean, no waiver | clean at both levels, DRC with the kit's extra rules in the whole runs and the kit's density rules at the chip (0 markers) | radome_fsi_23 |
| ECO, frozen and goals | ports, pins, outline, placement and clock tree kept | 198 cells added (at most 240), 0 moved, 79 removed, 543 nets rerouted (at most 800); frozen passes at both levels | fsi_core_16, radome_fsi_23 |
| sign-off | SIGNOFF PASS at both levels | release 1.3: SIGNOFF PASS at both levels in the whole runs (30 and 31 checks) and the release runs (31 and 32 checks); all four configurations from one clean `make signoff` in run radome_fsi_25; release 1.2 in run radome_fsi_21 | fsi_core_16, radome_fsi_23, radome_fsi_25 |

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutation checks, the lock, design and bench checks of the partition's ECO configuration on the patched sources, the bench runs that kill the second mutant draw's survivors (`make eco_mutants`), the partition's flow through detailed placement, the equivalence check of that netlist against the RTL, the early constraint checks of both levels and the floorplan and scan check. `.ci/run` installs what it needs and calls it (27 minutes on 4 threads beside a sign-off run, commit 1531bc7, run radome_fsi_24).

`make release` is the whole release, one to two and a half hours on 8 threads (`SIGNOFF_THREADS`). It runs `make signoff`, which builds both levels from the RTL to GDS and signs them off (the partition's flow and views, its whole sign-off run, the chip assembly, the chip's whole run, each with `--record` so that `runs/signoff.csv` holds the build's figures, then the project's own checks on the routed design and their faulty cases and the mutant proofs on both RTLs), then the ECO of release 1.3 at both levels with its whole runs and the same checks, and then each level's run under the release bars, the ECO's included, beside `make results`, `make power_modes` and `make handoff` with their faulty cases for both revisions.

`make handoff` copies the views that an integrator needs into `build/handoff/fsi_core` and `build/handoff/radome_fsi` and opens each one again: GDS (the chip's sealed and filled), the partition's abstract LEF, Liberty per mode and corner, netlists with and without physical cells, SPEF per corner and SDC per mode. The files are listed in *radome-fsi chip integration*, *Hand-off*.

ECO targets (*fsi_core layout*, *Functional ECO*): `make eco_sources`, `make eco_gds eco_views` (the ECO partition), `make chip_eco` (the chip around it), `make eco_equiv`, `make eco_frozen_check`, `make eco_bench_bad`, `make eco_mutants`, and `make results_eco`, `make power_modes_eco` and `make handoff_eco` (into `build/handoff_eco`).

Other targets: `make place` (partition from RTL to detailed placement), `make gds views` (partition to GDS and its timing views), `make chip_gds` (the chip assembly), `make timing_modes` (placed timing of every mode), `make checks` and `make checks_bad` (the project's own checks and their faulty cases, described in *radome-fsi project checks*), `make results` and `make results_bad` (BIST faults, scan and test-mode clocking, the fixed latencies), `make flat_timing`, `make view_flat` (the chip timed flat, and against the views), `make fill_timing` (the partition timed with the chip's metal fill in its parasitics), `make power_modes` (power and static drop in every mode at both levels, about 35 minutes), `make restart_end` and `make start_edge_pop` (the bench runs of design reviews R18 and R19, outside sign-off's 12 runs), `make pin_budgets` (what the pads add to each port budget, after `make handoff`), `make formal_proofs` and `make formal_proofs_bad` (proofs by induction that mutant survivors change no output of their unit, runs radome_fsi_14, radome_fsi_18 and radome_fsi_22; the equivalence checker's proofs of mutants are described in `tools/README.rst`).

The project needs the `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed with their versions and steps in `tools/README.rst`, together with Verilator, OpenROAD, KLayout, Yosys, SymbiYosys and Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/files.f` lists it |
| `eco/` | the patches of release 1.3 to the RTL, the model and the bench |
| `tb/` | chip testbench, macro and pad models, unit benches, check benches |
| `model/` | bit-exact reference model and the generators of the test cases and ROM tables |
| `tests/cases/` | stimulus and expected results written by the model, mutants, proof units and faulty cases |
| `sdc/` | constraints by level and mode |
| `flow/`, `Makefile`, `*.mk` | the layout flow, one script a stage, and the checks |
| `scripts/` | the project's own checks and report tables |
| `tools/` | synthesis script, tool include, hooks and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, pads, layout, integration, checks |
| `runs/` | run table, run records and `signoff.csv`, the figures of the last recorded build |
