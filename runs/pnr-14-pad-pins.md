# Run 14: output selects pinned beside their pads

We placed and routed the full board on seeds 1 to 4 (static placer, one thread each, `make seeds`) at commit e04ed67. Its netlist equals that of run 13 cell for cell, since the later RTL commits change only a coverage pragma and the source lines that synthesis records. The run shared the machine with the planted-fault table and a coverage run, so its place-and-route times are not comparable with run 13.

## Cause and fix

Seed 2, the committed seed, missed the transmit group row in run 13 by 0.07 ns. The output select of sorter_out[2] bit 3 sat at X121/Y42, 29 rows from its gearbox at X126/Y71, and its last route took 2.32 ns. The right-edge region bounds the columns of the transmitters but not their rows. We tried three ways of keeping each select beside its pad.

- A box of seven rows around each pad for its four select pairs and the eleven held group registers that feed them alone (43a2d4c). All four seeds stayed in the static placer's strict legalisation for more than 10 minutes with no output, as the phase-reference box did in run 10, and we stopped them.
- A box of nine rows around each pad for the eight select lookup tables only (446a2c2). Seeds 1 and 4 stayed in strict legalisation for 26 minutes and were stopped. Seeds 2 and 3 passed it with the transmit group row at 3.15 and 3.27 ns, but missed the core clock at 120.26 and 118.16 MHz.
- Pins (e04ed67). Data bit n of each gearbox takes slice n of the logic tile beside its pad, X124 on the pad's row, with the lookup table that carries the PFUMX on K0 and the one that feeds its F1 on K1. The 72 pinned cells are fixed before placement and never legalised. The held group registers stay in right_edge and follow their selects.

With the pins every seed passes legalisation and the transmit group row falls to 3.07 to 3.38 ns on all four seeds. Seeds 1, 2 and 3 meet every clock, hold and crossing row. Seed 4 misses the core clock at 117.19 MHz.

```
pass     core_clock -> sclk_right transmit groups into the gearboxes: 36 endpoints, delay  3.38 ns (bound 4.15), skew -0.15 to -0.15 ns (limit 4.15), with skew  3.23 ns, hold side  1.21 ns
pass     core_clock       nextpnr  130.38 MHz at  120.28 MHz, plan 120.250 MHz, our bound  129.25 MHz
FAIL     core_clock       nextpnr  117.19 MHz at  120.28 MHz, plan 120.250 MHz, our bound  116.28 MHz   (seed 4)
```

## Worst core paths

On all four seeds the worst core_clock path runs from a front-end lane's deskew memory on the left (lane 19 on seeds 1, 3 and 4, lane 7 on seed 2) through the border select into the transmitters' held register later bit 1 at the right edge. It is the border path, which loads the transmitters from the early tap in the same cycle and crosses the device.

| Seed | Logic, ns | Routing, ns | Longest route, ns |
|---|---|---|---|
| 1 | 1.42 | 6.83 | 4.57, X30/Y52 to X119/Y37 |
| 2 | 1.42 | 6.25 | 3.16, X43/Y31 to X118/Y31 |
| 3 | 1.42 | 6.60 | 4.16, X28/Y54 to X118/Y40 |
| 4 | 1.42 | 7.11 | 4.51, X29/Y49 to X117/Y37 |

Seed 1's worst path in run 13 was of the same kind. A register between the border select and the transmitters would cut this route in two. The specification's latency budget keeps one spare cycle before the search crossing, and the border path feeds the neighbor's search, so the register would take that cycle and leave the 45 cycles unchanged. We have not made that change.

## Figures

| Item | Seed 1 (run 13, run 14) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 123.27, 121.14 | 123.70, 130.38 | 123.53, 124.66 | 128.14, 117.19 fail |
| system_clock, MHz (125.02) | 142.13, 137.04 | 129.53, 132.86 | 129.60, 139.33 | 138.27, 138.22 |
| sclk_right, MHz (120.28) | 195.08, 179.82 | 180.34, 195.47 | 185.01, 187.06 | 180.44, 191.90 |
| worst hold slack, ns | 0.41, 0.41 | 0.20, 0.33 | 0.41, 0.41 | 0.41, 0.41 |
| transmit groups, ns (4.15) | 3.79, 3.07 | 4.22 fail, 3.38 | 3.69, 3.20 | 3.41, 3.34 |
| board reset into the power-up reset, ns (7.99) | 3.98, 3.84 | 3.68, 3.68 | 4.41, 3.84 | 3.65, 4.01 |
| place and route, s, run 14 | 2,334 | 2,148 | 2,323 | 2,389 |

Every other crossing row and every hold check passes on all four seeds. The floorplan report (`flow/floorplan_report.py`) finds every cell of right_edge in its region and every pinned cell on its site on all four seeds. right_edge holds 448 constrained cells with no missed carry cell, and its box is 85.8 % full of lookup tables on seed 2. The placement picture of seed 2 is runs/pnr-14-placement.png.

## What failed or went unchecked

- Seed 4 misses the core clock by 2.6 % on the border path. We made no attempt at it in this run.
- The core clock keeps 0.7 % on seed 1, 8.4 % on seed 2 and 3.6 % on seed 3.
- Only the worst path of each clock was read.
