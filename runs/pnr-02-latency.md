# Full-size place and route, run 2

We placed and routed the whole board again at commit 140e969 with `make -C flow pnr-seeds SEEDS="1 2 3"`, three seeds side by side with one thread each. Between the runs the receive and transmit paths were cut for latency (processing grid one cycle after the fast-command capture, early tap at D = 0, five-cycle transmitters) and the broadcast timing signals got a kept copy in every lane, as the lane note describes. The trigger path lost three cycles and its momentum blocks now read through their output registers (runs/ooc-trigger-path.md).

All three seeds still fail the core clock, by about 8 %. The lane paths of run 1 are gone. The worst path on every seed now runs from the bridge's core address through the register block's decode into the synchronous reset of a lane's relock register:

```
Info:   clk-to-q  0.40  0.40 Source bridge.core_address_TRELLIS_FF_Q_13.Q
Info:      setup  0.29  9.06 Source receivers.lanes[16].receiver.relock_TRELLIS_FF_Q.LSR
Info: 2.89 ns logic, 6.17 ns routing
ERROR: Max frequency for clock '$glbnet$core_clock': 110.36 MHz (FAIL at 120.02 MHz)
```

The transmit crossing also fails its bound on every seed. The path runs from the sorter delay register in the middle of the chip through the quiet gate and group select to an ODDRX2F input on the right edge.

## Results

| Item | Run 1, 50e275a | Run 2 seed 1 | Run 2 seed 2 | Run 2 seed 3 |
|---|---|---|---|---|
| core_clock, target 120.02 MHz | 89.94 / 91.42 MHz | 110.36 MHz | 111.89 MHz | 108.93 MHz |
| system_clock, target 125 MHz | 164.72 / 163.83 MHz | 164.72 MHz | 169.98 MHz | 169.41 MHz |
| sclk_right, target 120.02 MHz | 205.68 / 221.34 MHz | 161.08 MHz | 157.36 MHz | 156.13 MHz |
| core_clock to sclk_right, bound 4.2 ns | 6.54 / 4.91 ns | 6.25 ns | 7.50 ns | 6.47 ns |
| Wall time | 893 / 865 s | 932 s | 811 s | 902 s |

| Resource | Run 1 | Run 2 |
|---|---|---|
| TRELLIS_COMB | 48,516 | 49,385 (59 %) |
| TRELLIS_FF | 29,668 | 28,467 (34 %) |
| DP16KD | 64 | 64 |

![placement, seed 2](pnr-02-placement.png)

## Next fixes

- Register the register block's address decode and write strobes, so no access path reaches the lanes' control registers in one cycle.
- Put a core-side register next to the transmit gearboxes, so the crossing to sclk_right is a short hop. This costs one transmit cycle, which the latency budget absorbs.

## Not checked

- Hold slack was not read from these runs.
- No bitstream was packed, because nextpnr failed on timing.
