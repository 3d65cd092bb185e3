# Full-size place and route, run 4

We placed and routed the whole board at commit a4a1ef8 with `make -C flow pnr-seeds SEEDS="1 2 3"`, three seeds side by side with one thread each, nextpnr-ecp5 0.11.1 with `--placer static` and the committed LPF. Two changes went in after run 3b.

- The transmitters are kept in the ten columns beside the right-edge pads by a placement region (flow/floorplan.py, run with `--pre-place`). In run 3b the placer had moved them to column 78, because nextpnr does not time the hand-off from core_clock to sclk_right and nothing pulled them toward the pads.
- Each lane registers its service gate (locked, in time, no margin error, not masked). A trial of the region alone (seeds 1 and 2) met the crossing bound at 3.98 and 4.05 ns but dropped the core clock to 112.6 and 110.9 MHz, because the border words then ran from a lane's state register through the gate and the deskew read across the die into the transmitters in one cycle. With the gate registered the border path starts from a flip-flop. A lane now enters or leaves service one core cycle after its state changes, which the top-level testbench accepts in all 14 cases.

Every clock meets its target on all three seeds. Seeds 1 and 3 also meet every crossing bound and wrote a bitstream. Seed 2 misses the core_clock to sclk_right bound by 0.06 ns on the delay-line direction control of neighbor lane 28, a static level that leaves the core 3.76 ns of route away from its pad:

```
Info:   clk-to-q  0.40  0.40 Source receivers.lanes[28].receiver.delay_direction_TRELLIS_FF_Q.Q
Info:    routing  3.76  4.16 Net receivers.delay_direction[28] (73,15) -> (126,38)
Info:      setup  0.10  4.26 Source neighbor_lane[4]$tr_io$IOL.DIRECTION
FAIL         core_clock -> sclk_right       4.26 ns  bound 4.20
```

The worst core-clock path of seeds 1 and 3 is now the border word from a lane's deskew read address into the transmitters' held register, 8.05 ns with 6.76 ns of routing on seed 1:

```
Info:   clk-to-q  0.40  0.40 Source receivers.lanes[19].receiver.deskew.0.1_RAD_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  8.05 Source transmitters.later_TRELLIS_FF_Q_19.DI
Info: 1.29 ns logic, 6.76 ns routing
Info: Max frequency for clock '$glbnet$core_clock': 124.19 MHz (PASS at 120.02 MHz)
```

## Results

| Item | Run 3b, seeds 1 / 2 / 3 | Run 4 seed 1 | Run 4 seed 2 | Run 4 seed 3 |
|---|---|---|---|---|
| core_clock, target 120.02 MHz | 129.05 / 123.55 / 126.15 MHz | 124.19 MHz | 132.82 MHz | 133.78 MHz |
| system_clock, target 125 MHz | 167.11 / 182.38 / 182.45 MHz | 156.74 MHz | 176.62 MHz | 165.40 MHz |
| sclk_right, target 120.02 MHz | 181.26 / 180.51 / 178.54 MHz | 235.85 MHz | 194.67 MHz | 218.05 MHz |
| core_clock to sclk_right, bound 4.2 ns | 4.33 / 4.30 / 4.35 ns, FAIL | 3.79 ns | 4.26 ns, FAIL | 3.74 ns |
| sclk_right to core_clock, bound 4.2 ns | 2.55 / 2.35 / 2.35 ns | 2.59 ns | 2.42 ns | 2.52 ns |
| Crossing check | 1 failed on each | 10 passed | 1 failed | 10 passed |
| Bitstream | none | packed | not usable | packed |
| Wall time | 893 / 885 / 908 s | 751 s | 771 s | 759 s |

| Resource | Run 4 | Device |
|---|---|---|
| TRELLIS_COMB | 48,966 | 83,640 (58 %) |
| TRELLIS_FF | 28,539 | 83,640 (34 %) |
| TRELLIS_RAMW | 216 | 10,455 |
| DP16KD | 64 | 208 (31 %) |
| TRELLIS_IO | 81 | 365 |

![placement, seed 1](pnr-04-placement.png)

The committed seed is 1. It meets every clock and every listed crossing.

## What failed or went unchecked

- Seed 2 fails the crossing bound on a delay-line control. The next step keeps the neighbor lanes' MOVE and DIRECTION registers in the same right-edge region.
- nextpnr-ecp5 does not report hold, so hold was not checked.
- The crossing check reads the worst delay per clock pair only, so the transmit hand-off and the delay-line controls share one figure.
- The skew between core_clock and sclk_right was not measured. The 4.2 ns bound assumes it stays within the other half of the core cycle.
- The bitstreams were packed but not loaded into any device.
