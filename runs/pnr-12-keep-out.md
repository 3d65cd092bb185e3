# Full-size place and route, run 12: the flip-flop keep-out and the core and system clocks

Run 12 places and routes the netlist of commit 79dd42b, which holds the charge-dependent windows with the trigger path closure of b58c50f, the unframed burst counter, SEARCH_CONTROL and the floorplan of run 11. Run 12c repeats it with one change to flow/floorplan.py, the region flip_flops taken out. Both runs use the same synthesized netlist (synthesis key db856d9932cccd7f), the static placer, the committed LPF and `make seeds`, seeds 1 to 4 side by side.

## Cause

Run 11 pinned both reference_sample registers beside the crossing PLL and added a region flip_flops that held every other flip-flop, about 41,500 cells, out of the two pinned tiles. On the release netlist it cost nothing that four seeds could show. On the grown netlist of run 12 two seeds failed. Seed 2, the committed seed, missed the core clock at 112.70 MHz on lane 10's orbit-end compare, whose last lookup table the placer put at X32/Y7, 26 columns from the lane:

```
Info:    routing  2.29  6.21 Net receivers.lanes[10].receiver.count_orbit_end_LUT4_C_2_Z_LUT4_C_Z[6] (6,31) -> (32,7)
Info:    routing  2.47  8.87 Net receivers.lanes[10].receiver.count_orbit_end_TRELLIS_FF_Q_DI (32,7) -> (9,30)
Info: 1.96 ns logic, 6.92 ns routing
```

Seed 1 missed the system clock at 113.82 MHz in the register bus's address decode, which went out to the MDIO busy flags at X118 and back. The same netlist with run 11's floorplan and no other change gave 106.92 to 119.32 MHz on the core clock in a trial run on 526bf31. The paths differ from seed to seed, and every one of them runs between logic that sits in one place on the passing seeds, so we read the loss as placement quality and tried the floorplan without the keep-out.

## Fix

Run 12c keeps the two pins and drops flip_flops. All four seeds pass every clock, hold and crossing row, and the core clock gains 1.2 to 17.2 MHz on seeds 1 and 2 while seeds 3 and 4 stay within 3.5 MHz.

The keep-out guarded against the legaliser evicting a pinned register, which only a flip-flop of the same clock and LSR net can do. The right register is the only sclk_right flip-flop outside right_edge, so nothing can take its place. The left register shares tile X2/Y6 with sweep-tracker flip-flops on core_clock on seed 2 of run 12c and stays on its site on all four seeds. The floorplan report now fails on a register off its site and on a flip-flop of another clock in a pinned tile, where it used to fail on any other flip-flop there.

| Seed | Run 12 core clock | Run 12c core clock | Run 12 system clock | Run 12c system clock | Run 12c worst hold | Run 12c wall time |
|---|---|---|---|---|---|---|
| 1 | 131.08 | 131.18 | 113.82 (fail) | 128.60 | 0.33 ns | 1,166 s |
| 2 | 112.70 (fail) | 129.94 | 135.81 | 126.04 | 0.20 ns | 1,144 s |
| 3 | 133.58 | 130.09 | 133.53 | 129.75 | 0.41 ns | 1,097 s |
| 4 | 130.99 | 134.50 | 140.39 | 136.44 | 0.41 ns | 1,139 s |

Frequencies are nextpnr's in MHz against 120.28 MHz for the core clock and 125.02 MHz for the system clock. On run 12c sclk_right gives 167.79 to 181.72 MHz and the PHY receive clocks 176.68 to 221.98 MHz.

## What failed or went unchecked

- Two runs of four seeds cannot separate the keep-out's cost from seed noise with certainty. The same netlist and seeds gave two failures with it and none without.
- The system clock keeps only 0.8 % on seed 2 of run 12c, and the sign-off's own bound from the routed delays gives 124.78 MHz there, below the plan's 125.007 MHz. nextpnr's figure is the gate. The register bus decode that failed seed 1 of run 12 is not changed.
- The worst hold slack of seed 2 is 0.20 ns at the MOVE input of front-end lane 2.
- The netlist of the release commit differs from this one in the trigger engines, so its seeds are run again in the release run.
