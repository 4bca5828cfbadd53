# radome-fsi

radome-fsi is the signal processor of a swept-laser absolute-distance sensor, built in IHP SG13G2. An external ADC delivers eight interleaved 12-bit streams at 7.2 MS/s. The chip unwraps the reference interferometer's phase with a pipelined CORDIC, resamples the gas-cell channel and four measurement channels at every crossing of a uniform phase grid, and streams the resampled words to the host FPGA with a fixed latency of 32 core cycles. During the laser flyback one FFT engine transforms each channel's 1,024 points, finds the spectral peak and turns it into a distance, scaled by the sweep's frequency span from two gas absorption lines. The core runs at 115.2 MHz at the slow corner. It holds about 32,000 cells and eight 512x32 SRAMs, with memory BIST and full scan, inside a 58-pad ring.

![radome_fsi layout](doc/radome_fsi_layout.png)

The picture shows the sealed chip with the routed partition at the 52% outline: the eight SRAMs in their columns and the spectrum row, the core ring and straps, and the 58 pads with their bond pads (chip run radome_fsi_07, commit e8b0b72).

## Targets and results

The RTL is frozen (*RTL freeze* in `runs/`). Both levels give SIGNOFF PASS in `func`, `shift` and `bist` at the slow, typical and fast corners, from one `make signoff` on a clean checkout of commit 8337d0f (runs fsi_core_11 and radome_fsi_08). The chip is timed through the partition's Liberty views, and its own flat timing check through the partition's netlist. The figures come from sign-off runs on the extracted layout unless a row says otherwise. The one row left in `signoff/pending` notes that a locked limit misstates the specification's cell count. The RTL has one known fault outside sign-off's bench runs: a `sweep_start` whose frame word is popped two cycles before a sweep's last record write, which needs two empty FIFO slots just before, leaves the chip in processing until the next reset (bench run `restart_end`, run radome_fsi_14). The SRAM timing rests on the kit's Liberty views, whose fast corner is 1.32 V at -55 C.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 115.2 MHz (8.68 ns) | routed partition: worst setup +0.337 ns in func and bist, +4.49 ns in shift | fsi_core_07, 0e32a3a |
| hold, fast corner | met in every mode | routed partition: worst hold +0.124 ns | fsi_core_07, 0e32a3a |
| size | about 32,000 cells | 31,981 cells after synthesis (`TAPS` = 4) | fsi_core_01, 994537f |
| throughput | one sample per stream every 16 cycles | 16 cycles a frame (bench figure `frame_cycles`) | fsi_core_09, a752fc4 |
| sweep end to fourth distance | at most 24,000 cycles | 12,766 cycles (`distance_cycles`) | fsi_core_09, a752fc4 |
| resampled word latency | at most 40 cycles, identical for every word | 32 cycles for every word (`resample_latency_cycles`), also on the synthesized and routed netlists | fsi_core_09, a752fc4 |
| BIST run | at most 20,000 cycles | 10,253 cycles (`bist_cycles`) | fsi_core_09, a752fc4 |
| functional SRAM path setup slack | at least 0.43 ns | 1.87 ns (worst read, `u_spec1`), extracted | fsi_core_07, 0e32a3a |
| core utilization at RTL freeze | 52% | 52.0% placed, 52.9% routed | fsi_core_07, 0e32a3a |
| core aspect ratio | about 1.3 tall to 1 wide | 1.300 (1450.56 x 1886.22 um) | fsi_core_07, 0e32a3a |
| scan chains | 8, within 5% | 736 to 737 flops (0.1%) | fsi_core_07, 0e32a3a |
| static IR drop, partition | 1.5% per rail | 0.070% (VDD), 0.050% (VSS) at the workload's 27.5 mW | fsi_core_07, 0e32a3a |
| DRC, LVS of the partition | clean, no waiver | clean, with the kit's extra rules | fsi_core_09, a752fc4 |
| chip: sign-off timing through the partition's views, every mode, three corners | met | worst setup +2.018 ns, hold +0.178 ns | radome_fsi_08, 8337d0f |
| chip: flat timing, every mode, both corners | met | worst setup +0.477 ns, hold +0.132 ns; east port +2.13 ns setup, +2.89 ns hold | radome_fsi_08, 8337d0f |
| chip: IR, DRC, LVS, seal ring, fill | 1.5% per rail, clean | drop 0.067% (VDD), 0.120% (VSS), fed at the pads, at 44.2 mW; DRC clean with the kit's extra rules; LVS clean | radome_fsi_08, 8337d0f |
| chip: sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `make signoff` from a clean checkout in 70 minutes | radome_fsi_08, 8337d0f |

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutation checks, the partition's flow through detailed placement, the equivalence check of that netlist against the RTL, the early constraint checks of both levels and the floorplan and scan check. `.ci/run` installs what it needs and calls it.

`make signoff` builds both levels from the RTL to GDS and signs them off: the partition's flow and views, its whole sign-off run, the chip assembly, the chip's whole run (each with `--record`, so that `runs/signoff.csv` holds the figures of the build), then the project's own checks on the routed design and their faulty cases. From a clean checkout it took 70 minutes with 8 threads (`SIGNOFF_THREADS`, run radome_fsi_08).

Other targets: `make place` (partition from RTL to detailed placement), `make gds views` (partition to GDS and its timing views), `make timing_modes` (placed timing of every mode), `make checks` and `make checks_bad` (the project's own checks and their faulty cases, described in *radome-fsi project checks*), `make results` and `make results_bad` (BIST faults, scan and test-mode clocking, and the fixed latencies on the built design, in the same document), `make flat_timing` (the chip timed flat through the partition's netlist), `make fill_timing` (the partition timed with the chip's metal fill in its parasitics), `make power_modes` (power and static drop of the routed design in every mode at both levels, about 40 minutes, described in *radome-fsi project checks*), `make chip_gds` (the chip assembly), `make formal_proofs` and `make formal_proofs_bad` (proofs by induction that mutant survivors change no output of their unit, runs radome_fsi_14 and radome_fsi_18, with the cone check of `fft_engine.v:288`; the equivalence checker's proofs of mutants are described in `tools/README.rst`), `make restart_end` (a bench run outside sign-off's configuration, a `sweep_start` two cycles before a sweep's last record write, which the RTL fails: see run radome_fsi_14).

The project needs the `signoff` command, which is its sign-off, and the tools listed with their versions and steps in `tools/README.rst`, together with Verilator, OpenROAD, KLayout, Yosys and Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/files.f` lists it |
| `tb/` | chip testbench, macro and pad models, unit benches, check benches |
| `model/` | bit-exact reference model and the generators of the test cases and ROM tables |
| `tests/cases/` | stimulus and expected results written by the model |
| `sdc/` | constraints by level and mode |
| `flow/`, `Makefile`, `*.mk` | the layout flow, one script a stage |
| `tools/` | synthesis script, tool include, hooks and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, pads, integration, checks |
| `runs/` | run table and run records |
