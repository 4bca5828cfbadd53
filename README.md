# radome-fsi

radome-fsi is the signal processor of a swept-laser absolute-distance sensor, built in IHP SG13G2. An external ADC delivers eight interleaved 12-bit streams at 7.2 MS/s. The chip unwraps the reference interferometer's phase with a pipelined CORDIC, resamples the gas-cell channel and four measurement channels at every crossing of a uniform phase grid, and streams the resampled words to the host FPGA with a fixed latency of 32 core cycles. During the laser flyback one FFT engine transforms each channel's 1,024 points, finds the spectral peak and turns it into a distance, scaled by the sweep's frequency span from two gas absorption lines. The core runs at 115.2 MHz at the slow corner. It holds about 32,000 cells and eight 512x32 SRAMs, with memory BIST and full scan, inside a 58-pad ring.

![radome_fsi layout](doc/radome_fsi_layout.png)

The sealed chip, drawn before fill: the routed partition at the 52% outline with its eight SRAMs, the core ring and straps, and the 58 pads with their bond pads (release 1.0, run radome_fsi_19, commit 2280cf0).

## Release 1.1

Version 1.1 is commit 0d531ec (tag v1.1). `make release` built it from a clean checkout on a new machine and ended with exit status 0: SIGNOFF PASS at both levels in `func`, `shift` and `bist` at three corners, in the whole runs and under the release bars, with `make results`, `make power_modes`, `make handoff` and every faulty case as planned (runs fsi_core_14 and radome_fsi_20, *radome_fsi 20: release 1.1* in `runs/`). Worst slack: partition setup +1.518 ns and hold +0.132 ns; chip through the views setup +1.865 ns and hold +0.532 ns; chip flat setup +1.175 ns and hold +0.123 ns; partition with the chip's fill, setup +0.991 ns. Power for the workload: 27.7 mW (partition), 44.2 mW (chip). The table below still gives release 1.0's figures.

Since release 1.0, one RTL change went in with a failing bench run as its reason: a synchronized `sweep_start` edge in the cycle of the frame word's idle pop began a sweep on an off-slot word and hung it (design review R19, bench run `start_edge_pop`, `make start_edge_pop`). The partition's shift-mode budget for the tester inputs and its bound on the ADC inputs now follow the chip's constraints. `gas_lines.v:77` still has neither a test nor a proof (two more tries undecided, run radome_fsi_20). CI fails on this release: the floorplan check reads 52.003% utilization at detailed placement against its ceiling of 52% (run radome_fsi_20, *Open items*).

## Release 1.0

Version 1.0 is commit 2280cf0. The design is signed off: both levels give SIGNOFF PASS in `func`, `shift` and `bist` at the slow, typical and fast corners, in their whole sign-off runs and under the release bars. `make release` built it from a clean checkout on a new machine: both levels from the RTL to GDS, each level's whole sign-off, the project's own checks with their faulty cases, then each level's sign-off under the release bars in a run of its own, the results of every mode and the hand-off views (runs fsi_core_13 and radome_fsi_19, *radome_fsi 19: release 1.0* in `runs/`). CI passed on the same commit.

Since the RTL freeze, one RTL change went in, with a failing bench run as its reason: a `sweep_start` popped two cycles before a sweep's last record write left the chip in processing until the next reset (design review R18, bench run `restart_end`, fixed in commit 10e5307). The new netlist then missed the partition's timing under the chip's fill by 0.035 ns, so the ECO stage now repairs setup with 0.3 ns to spare (run radome_fsi_17).

What is open:

- `signoff/pending` holds one row: the locked limit of 64,000 cells is twice the specification's planned 32,000, so sign-off's size check would pass up to 96,000 cells. The project's own count holds synthesis to 1.5 times 32,000.
- One mutant survivor, `gas_lines.v:77` at the chip, has neither a test nor a proof. The equivalence checker's proof on the whole partition was undecided (run radome_fsi_18). `fft_engine.v:288` is proved at the macro pins and rests on the macro ignoring its address while `MEN` is low, which only the macro models show.
- The kit's extra DRC rules are left out of the release runs above 10,000 cells. The whole runs before them ran with the extra rules and found no marker. Density and the kit's own run of the full rule deck on the final GDS were not run. What an integrator must know that was not analyzed (simultaneous switching on the east port, crosstalk, dynamic drop and more) is listed in *radome-fsi chip integration*, *Not analyzed*.

## Targets and results

Every figure comes from the release build of commit 2280cf0 (runs fsi_core_13 and radome_fsi_19) unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 115.2 MHz (8.68 ns) | partition: worst setup +0.140 ns in func and bist, +4.319 ns in shift | fsi_core_13 |
| hold, every corner | met in every mode | partition: worst hold +0.125 ns (fast corner) | fsi_core_13 |
| chip timing through the partition's views, every mode, three corners | met | worst setup +2.224 ns, hold +0.123 ns | radome_fsi_19 |
| chip timing flat through the partition's netlist | met | worst setup +0.743 ns, hold +0.117 ns | radome_fsi_19 |
| partition timing with the chip's metal fill over it, every mode | met | worst setup +0.093 ns, hold +0.093 ns | radome_fsi_19 |
| functional SRAM path setup slack | at least 0.43 ns | 1.927 ns (worst read) | radome_fsi_19 |
| size | about 32,000 cells | 31,884 (30,957 logic cells) cells after synthesis | fsi_core_13 |
| throughput | one sample per stream every 16 cycles | 16 cycles a frame | fsi_core_13 |
| sweep end to fourth distance | at most 24,000 cycles | 12,766 cycles | fsi_core_13 |
| resampled word latency | at most 40 cycles, identical for every word | 32 cycles for every word, in the RTL and on the routed chip netlist | radome_fsi_19 |
| phase accumulation and grid index | one cycle | matches the one-cycle reference on the routed netlist over 1,024 crossings | radome_fsi_19 |
| BIST run | at most 20,000 cycles | 10,253 cycles; a stuck cell in each macro and port found in that macro alone, in the RTL and on the routed netlist | radome_fsi_19 |
| scan chains | 8, within 5% | 736 to 737 flops, 5,893 in all (spread 0.1%); shift and capture through every chain on the routed netlist | radome_fsi_19 |
| static IR drop, every mode | 1.5% per rail at each level | partition 0.073% (VDD, func and bist); chip 0.233% (VSS, bist) | radome_fsi_19 |
| power, workload | | partition 28.1 mW; chip 44.2 mW | radome_fsi_19 |
| core utilization and outline | 52%, 1.3 tall to 1 wide | 1450.56 x 1886.22 um (ratio 1.300), 53.5% routed | fsi_core_13 |
| die | at most 6,249,100 um2 | 2290.56 x 2728.18 um, 6,249,060 um2 | radome_fsi_19 |
| DRC, LVS, antennas | clean, no waiver | clean at both levels, DRC with the kit's extra rules in the whole runs | radome_fsi_19 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, in the whole runs (29 and 30 checks) and the release runs (30 and 31 checks) | radome_fsi_19 |

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutation checks, the partition's flow through detailed placement, the equivalence check of that netlist against the RTL, the early constraint checks of both levels and the floorplan and scan check. `.ci/run` installs what it needs and calls it (11 minutes on 4 threads, run radome_fsi_19).

`make release` is the whole release, about an hour on 8 threads (`SIGNOFF_THREADS`). It runs `make signoff`, which builds both levels from the RTL to GDS and signs them off (the partition's flow and views, its whole sign-off run, the chip assembly, the chip's whole run, each with `--record` so that `runs/signoff.csv` holds the build's figures, then the project's own checks on the routed design and their faulty cases), and then each level's run under the release bars beside `make results`, `make power_modes` and `make handoff` with their faulty cases.

`make handoff` copies the views that an integrator needs into `build/handoff/fsi_core` and `build/handoff/radome_fsi` and opens each one again: GDS (the chip's sealed and filled), the partition's abstract LEF, Liberty per mode and corner, netlists with and without physical cells, SPEF per corner and SDC per mode. The files are listed in *radome-fsi chip integration*, *Hand-off*.

Other targets: `make place` (partition from RTL to detailed placement), `make gds views` (partition to GDS and its timing views), `make chip_gds` (the chip assembly), `make timing_modes` (placed timing of every mode), `make checks` and `make checks_bad` (the project's own checks and their faulty cases, described in *radome-fsi project checks*), `make results` and `make results_bad` (BIST faults, scan and test-mode clocking, the fixed latencies), `make flat_timing`, `make view_flat` (the chip timed flat, and against the views), `make fill_timing` (the partition timed with the chip's metal fill in its parasitics), `make power_modes` (power and static drop in every mode at both levels, about 35 minutes), `make restart_end` (the bench run of design review R18, outside sign-off's 12 runs), `make formal_proofs` and `make formal_proofs_bad` (proofs by induction that mutant survivors change no output of their unit, runs radome_fsi_14 and radome_fsi_18; the equivalence checker's proofs of mutants are described in `tools/README.rst`).

The project needs the `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed with their versions and steps in `tools/README.rst`, together with Verilator, OpenROAD, KLayout, Yosys, SymbiYosys and Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/files.f` lists it |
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
