# Full-size place and route, run 5

We placed and routed the whole board with the RTL of commit a4a1ef8 and the placement region of flow/floorplan.py extended to the delay-line MOVE and DIRECTION registers of the neighbor lanes 24 to 28, four seeds side by side with `make -C flow pnr-seeds SEEDS="1 2 3 4"` (nextpnr-ecp5 0.11.1, `--placer static`, one thread per seed, committed LPF, no allow-fail or allow-unconstrained option). In run 4 seed 2 had missed the core_clock to sclk_right bound by 0.06 ns on such a control, which left the core 3.76 ns of route away from its pad. The region now keeps those registers in the ten columns beside the right-edge pads, with the transmitters.

All four seeds meet every clock and every listed crossing bound, and each wrote a bitstream. The committed seed is 1.

## Results

| Item | Run 4 seed 1 / 2 / 3 / 4 | Run 5 seed 1 | Run 5 seed 2 | Run 5 seed 3 | Run 5 seed 4 |
|---|---|---|---|---|---|
| core_clock, target 120.02 MHz | 124.19 / 132.82 / 133.78 / 124.61 MHz | 124.30 MHz | 122.22 MHz | 122.16 MHz | 121.01 MHz |
| system_clock, target 125 MHz | 156.74 / 176.62 / 165.40 / 162.42 MHz | 168.35 MHz | 161.26 MHz | 162.79 MHz | 175.96 MHz |
| sclk_right, target 120.02 MHz | 235.85 / 194.67 / 218.05 / 210.75 MHz | 197.04 MHz | 187.27 MHz | 199.48 MHz | 196.31 MHz |
| core_clock to sclk_right, bound 4.2 ns | 3.79 / 4.26 FAIL / 3.74 / 4.01 ns | 3.96 ns | 3.48 ns | 3.58 ns | 3.84 ns |
| sclk_right to core_clock, bound 4.2 ns | 2.59 / 2.42 / 2.52 / 2.62 ns | 2.88 ns | 2.34 ns | 2.64 ns | 2.67 ns |
| Crossing check | 10 / 9 / 10 / 10 passed | 10 passed | 10 passed | 10 passed | 10 passed |
| Wall time | 751 / 771 / 759 / 788 s | 724 s | 676 s | 701 s | 721 s |

Utilization is unchanged from run 4: 48,966 TRELLIS_COMB (58 %), 28,539 TRELLIS_FF (34 %), 216 TRELLIS_RAMW, 64 DP16KD and 81 TRELLIS_IO.

![placement, seed 1](pnr-05-placement.png)

The core clock lost a few MHz against run 4 on seeds 2 and 3. The worst path on seed 4 runs from a neighbor lane's side-buffer output into that lane's counter reset, 8.26 ns with 5.88 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source receivers.input_pads[25].right.neighbor_side_buffer.read_data_TRELLIS_FF_Q.Q
Info:      setup  0.29  8.26 Source receivers.lanes[25].receiver.count_TRELLIS_FF_Q_5.LSR
Info: Max frequency for clock '$glbnet$core_clock': 121.01 MHz (PASS at 120.02 MHz)
```

The margin on the core clock is 0.8 % on the worst of the four seeds, against the third that the out-of-context runs kept. The next release adds the Ethernet ports, readout and spy memory, about 8,100 more LUTs by the customer's estimate, so this margin will not hold without further pipelining of the neighbor lanes' input stage.

## What failed or went unchecked

- nextpnr-ecp5 does not report hold, so hold was not checked.
- The crossing check reads one worst delay per clock pair. The sampling margin of the 40 MHz phase reference is not checked.
- The skew between core_clock and sclk_right was not measured. The 4.2 ns bound assumes it stays within the other half of the core cycle.
- The bitstreams were not loaded into a device.
