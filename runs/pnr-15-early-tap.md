# Run 15: the early tap as a register

We placed and routed the full board on seeds 1 to 4 (static placer, one thread each, `make seeds`) at commit 34377b1, and a second time with a placement region that we did not keep. Both runs shared the machine with the CI testbench cases and a testbench run of another branch, so their place-and-route times are longer than those of run 14.

## Cause and fix

In run 14 the worst core path of every seed ran from a left front-end lane's deskew memory through the border select into a transmitter's held register at the right edge, in the cycle in which the transmitters load. Seed 4 missed the core clock at 117.19 MHz with 7.11 ns of routing against 1.42 ns of logic. The latency budget has no cycle to give this path, because the border words load in the first cycle in which the early tap holds them.

The early tap is now a register, `early_held`, in each front-end lane. It reads the deskew entry one cycle ahead from `pointer_early`, takes the word being written when the capture writes that entry, and applies the next cycle's gate, so it holds in every cycle what the gated read of the buffer gave before. The memory read and the gate now sit in the first cycle and the route to the right edge starts from a flip-flop. No cycle is added, the transmitters load in the same slot and the latency stays 45 cycles. A simulation check in `lane_receiver` compares the register with the gated read in every cycle.

The netlist of run 15 takes the next grid slot from the present one. The top-level cases then showed that this is wrong for one cycle when the fast-command read slot moves the grid, and three cases stopped on the check. The final RTL takes `grid_slot_next` from the timing unit. That changes only the early pointer's input logic, and the release run places and routes it again.

## Region or none

We first let the placer set the 50 registers where it liked. It put them at X31 to X51 on all four seeds, near the lanes, and every seed met every clock. A second run kept the registers and their input lookup tables in a band from X62 to X84 over the whole height. Every seed met there too, but the core clock came out lower on three seeds of four, so we keep the placement free.

| Seed | core_clock, no region, MHz | core_clock, X62 to X84, MHz | early_held columns, no region |
|---|---|---|---|
| 1 | 137.68 | 129.50 | 31 to 51 |
| 2 | 131.58 | 132.87 | 37 to 50 |
| 3 | 136.11 | 129.02 | 36 to 51 |
| 4 | 130.34 | 122.59 | 34 to 46 |

## Worst core paths

```
seed 1  timing.reference_crossing -> transmitters.later            1.50 ns logic, 5.76 ns routing
seed 2  neighbor side buffer 24 -> lane 24 alignment_errors CE      1.29 ns logic, 6.30 ns routing
seed 3  lane 25 tries -> lane 25 tap_ready                          1.48 ns logic, 5.87 ns routing
seed 4  slice 4 m1_search -> slice 4 m1_nearest below_place         1.67 ns logic, 6.00 ns routing
```

No seed's worst path starts at a deskew memory any more. On seed 1 the worst path is the BC0 flag of the border words, which the transmitters take from the crossing counter into the parity of their later group, and it keeps 14 % margin.

## Figures

| Item | Seed 1 (run 14, run 15) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 121.14, 137.68 | 130.38, 131.58 | 124.66, 136.11 | 117.19 fail, 130.34 |
| system_clock, MHz (125.02) | 137.04, 137.40 | 132.86, 143.49 | 139.33, 135.08 | 138.22, 130.63 |
| sclk_right, MHz (120.28) | 179.82, 205.76 | 195.47, 201.78 | 187.06, 187.06 | 191.90, 177.21 |
| worst hold slack, ns | 0.41, 0.41 | 0.33, 0.41 | 0.41, 0.41 | 0.41, 0.41 |
| transmit groups, ns (4.15) | 3.07, 3.04 | 3.38, 3.07 | 3.20, 3.04 | 3.34, 3.16 |
| board reset into the power-up reset, ns (7.99) | 3.84, 3.82 | 3.68, 4.07 | 3.84, 3.68 | 4.01, 3.65 |
| place and route, s | 2,334, 2,638 | 2,148, 3,065 | 2,323, 2,728 | 2,389, 3,001 |

```
pass     core_clock       nextpnr  130.34 MHz at  120.28 MHz, plan 120.250 MHz, our bound  130.34 MHz   (seed 4)
pass     core_clock -> sclk_right transmit groups into the gearboxes: 36 endpoints, delay  3.16 ns (bound 4.15)
signoff: 0 failed
```

Every crossing row and every hold check passes on all four seeds in both runs, and each seed wrote its bitstream. The placement picture of seed 4 is runs/pnr-15-placement.png, with the colour key of the release 1.2 record.

## What failed or went unchecked

- The final netlist, with `grid_slot_next`, was not placed in this run. The release run places it on all four seeds.
- Only the worst path of each clock was read. We did not measure the two halves of the border route on their own.
- The region band was tried once, at one size.
