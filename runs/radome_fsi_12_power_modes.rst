radome_fsi 12: power and static drop in every mode at both levels
==================================================================

Sign-off computes power and static drop for the workload alone. BIST drives all eight memories on every cycle and scan shift toggles every flop, so ``make power_modes`` now computes both for ``func``, ``bist`` and ``shift`` at both levels, each with its own activity on the routed netlists (*radome-fsi project checks*, *Power and drop per mode*). It ran on the built layouts of commit ad07997, the partition's and the chip's build folders whose sign-off reports hold the figures of run radome_fsi_08, and ended with exit status 0::

    level       mode    power mW  pads mW  VDD drop %  VSS drop % activity %  result
    fsi_core    func       27.46               0.0707      0.0504       99.5  pass
    fsi_core    bist       52.62               0.0707      0.0504       99.5  pass
    fsi_core    shift      25.05               0.0153      0.0142       99.5  pass
    radome_fsi  func       44.12    16.66      0.0672      0.1200      100.0  pass
    radome_fsi  bist       61.76     9.14      0.1287      0.2300      100.0  pass
    radome_fsi  shift      39.61    14.56      0.0612      0.1095      100.0  pass

Every drop is below a sixth of the specification's 1.5%. BIST nearly doubles the partition's power, and the memories alone draw 28.3 mW of it, against 0.7 mW at the workload. The partition's worst node stays at the root of the core clock tree on the south edge (0.85 mV on ``VDD``, beside ``clkbuf_0_clk_core``), whose current is the same in both modes, while the worst memory node rises from 0.34 to 0.38 mV. In shift the clock runs at 40 ns, so the partition's drop falls to a fifth although its power is close to the workload's. At the chip the drop follows the partition's power, and BIST gives the largest, 0.230% on ``VSS``.

Method
------

The activity comes from the simulator on the routed netlists, two-state and without delays, with SAIF of every net over each mode's window:

======= ================================= ====================================== =========
mode    run                               window                                 run time
======= ================================= ====================================== =========
func    chip testbench, ``workload``      17,879 to 968,123 ns                   26 min
bist    chip testbench, ``bist``          8,344 to 97,271 ns (the first march)   2 min
shift   ``scan_sim_tb`` on the partition  62 to 64,182 ns (1,603 cycles)         37 s
======= ================================= ====================================== =========

The workload's window is the bench's own (``FIGURE power_from_ns 17879``, ``power_to_ns 968122``), one nanosecond longer at its end. The BIST window runs from the rise to the fall of the BIST controller's memory enable, 10,245 core cycles. Shift loads a random pattern into all eight chains, captures once and unloads, and the bench passed its own check (``scan_sim: PASS``).

Each partition session reads the typical views, ``final.def``, ``final_typ.spef`` and the mode's constraints, annotates the SAIF, and runs ``report_power`` and ``analyze_power_grid`` at 1.2 V, fed over the partition's TopMetal1 supply pins. Each chip session takes the partition's power in the same mode as one instance, leaves the pads' current out of the drop, as sign-off does, and feeds each rail over its pins at the core supply pads. The chip's pad power comes from the pads' activity, which in shift is the partition's port activity. OpenROAD computes the partition's power and both levels' drop, because the router's power and grid analysis disagreed with sign-off on the same inputs (*Tools*, *Power and drop*). The router gives the chip's pad power.

Against sign-off
----------------

The ``func`` rows against sign-off's figures of run radome_fsi_08:

===================== ============ =============== ===========
figure                this check   sign-off        difference
===================== ============ =============== ===========
partition power       27.46 mW     27.33 mW        +0.5%
partition ``VDD``     0.0707%      0.0697%         +1.4%
partition ``VSS``     0.0504%      0.0495%         +1.9%
chip power            44.12 mW     44.16 mW        -0.1%
chip pads             16.66 mW     16.66 mW        0.0%
chip ``VDD``          0.0672%      0.0673%         -0.1%
chip ``VSS``          0.1200%      0.1203%         -0.2%
===================== ============ =============== ===========

The partition's worst ``VDD`` node lies where sign-off places it, beside the root of the core clock tree, and the partition's power at the chip is within 0.1 mW of sign-off's 27.5 mW. A first run fed the chip at the ring beside each supply pad, where the chip flow's own analysis feeds it. That left out the feed from each pad to the ring, which is longer for ``VSS`` because its ring lies inside the ``VDD`` ring, and gave 36% less ``VSS`` drop than sign-off. Each rail is now fed over its pins at the pads, as sign-off feeds it.

The first run of the check made every session with the router. It gave the partition 20.43 mW at the workload and 0.155% and 0.285% of drop, and traced the lost power to the flops' internal power, a third below OpenROAD's with the same activity.

Not measured
------------

* Glitch power, since the activity comes from a run without delays (as at sign-off), and dynamic drop.
* The typical corner alone, at 1.2 V and 25 C.
* 640 pins of the partition (0.5%), the memories' bus pins, whose activity OpenROAD does not take from the SAIF, so they count without annotation.
* The chip's own wires, which have no parasitics in these sessions (0.6 pF in all against the 10 pF board load of each output).
* Test patterns other than one random load and unload. A tester's patterns can toggle more or fewer flops, and the chip's shift activity at its pads is carried over from the partition's ports with ``adc_clk`` and ``spi_sclk`` held low.
* The BIST runs after the first, and the chip's drop with the partition's current spread over its pins. At the chip the partition is one load here.

``make power_modes_bad`` reran the sessions with the BIST activity of ``tests/cases/power_modes_bad.saif`` and a limit of 0.06%, and the check failed as planned, among other lines::

    FAIL fsi_core func: VDD drop 0.0707 % above 0.06 %
    FAIL fsi_core bist: activity on 3.2 % of 137366 pins, at least 95 % needed
    power_modes: FAIL, 6 of 6 sessions reported

On 2 threads the simulations took 29 minutes from empty folders and the sessions 7 minutes, in a second run of ``make power_modes`` that reused the simulations. A simulation is rerun only when its netlist, bench or models change. ``make power_modes_bad`` reuses the simulations and took 8 minutes. Neither is in the lists of ``make checks``.
