# Run 16: the MDIO start-up compare registered

We placed and routed the full board on seeds 1 to 4 (static placer, one thread each, `make seeds`) at commit cbd9b12. The run shared the machine with the CI testbench cases and the release run's netlist cases.

## Cause and fix

In the release 1.2.1 run of 9046742, seed 3 missed the system clock at 118.89 MHz. Its worst path ran from port B's MDIO start-up counter through the 32-bit compare with STARTUP_CYCLES and the frame launch of the MDIO master into the set input of the management frame register, 1.79 ns of cells and 6.62 ns of routing with a detour to X87. The compare sat in the same cycle as the 64-bit frame load. Commit cbd9b12 registers the end of the wait, so the compare ends in a flip-flop and the first frame starts one system cycle later, 20 ms after the PHY reset as before.

## Result

The system clock passes on all four seeds, seed 3 at 137.68 MHz, and seed 3's worst system path now runs from the bridge's system reset into port B's frame FIFO. The core clock fails on seeds 1, 2 and 3.

```
FAIL     core_clock       nextpnr  114.44 MHz at  120.28 MHz, plan 120.250 MHz, our bound  114.44 MHz   (seed 1)
pass     system_clock     nextpnr  137.68 MHz at  125.02 MHz, plan 125.007 MHz, our bound  137.68 MHz   (seed 3)
```

The worst core path of all four seeds is the eye sweep control of neighbor lane 26. It starts at target_last beside the right edge (X110 to X115), runs through the sweep judgement at X63 to X73, and on seed 2 back to X96 and into the alignment register at X63, with 6.49 to 7.17 ns of routing. The delay-line controls of lanes 24 to 28 sit in right_edge, but the placer put the rest of each of these lanes at X29 to X64 on seed 2, near the trigger path that their search taps feed. The same control of lane 24 was the worst core path of seeds 1 and 4 in the release run, at 124.41 and 121.34 MHz. Run 17 keeps the rest of these lanes beside right_edge.

## Figures

| Item | Seed 1 (release run, run 16) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 124.41, 114.44 fail | 136.65, 118.95 fail | 128.21, 115.70 fail | 121.34, 121.14 |
| system_clock, MHz (125.02) | 131.60, 146.11 | 145.31, 139.08 | 118.89 fail, 137.68 | 131.35, 138.95 |
| sclk_right, MHz (120.28) | 177.30, 168.10 | 184.81, 187.55 | 179.82, 187.72 | 186.95, 171.23 |
| transmit groups, ns (4.15) | 3.16, 3.20 | 3.20, 3.25 | 3.04, 3.08 | 3.06, 3.07 |
| board reset into the power-up reset, ns (7.99) | 4.05, 3.68 | 4.00, 3.68 | 3.98, 3.89 | 3.84, 3.94 |
| place and route, s | 3,706, 3,144 | 3,621, 2,912 | 3,440, 2,948 | 3,660, 3,325 |

Every crossing row and hold check passes on all four seeds.

## What failed or went unchecked

- The core clock fails on seeds 1, 2 and 3 on lane 26's sweep control, a path that the MDIO change does not touch. Its placement moved with the netlist.
- Only the worst path of each clock was read.
