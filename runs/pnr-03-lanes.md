# Full-size place and route, run 3b

We placed and routed the whole board at commit 36fb117 with `make -C flow pnr-seeds SEEDS="1 2 3"`, three seeds side by side with one thread each. Three changes went in after run 3a.

- The transmitters load the border words straight from the early tap at R + 5, so our last border bit stays at R + 11 with six transmit cycles. The top-level testbench passes all 14 cases with this netlist's RTL.
- The marker check of each lane adds only the one to four new group bits to a parity of the older bits that is registered one cycle early. `tick_seen` is cleared from the present step instead of the next one, so the lock attempt's word checks no longer reach it.
- The right delay lines take LOADN from one register on sclk_right instead of the merged lane register on the left.

The core clock now meets 120.02 MHz on all three seeds, from 123.6 to 129.1 MHz, and the system and right clocks keep a wide margin. The transmit crossing fails its 4.2 ns bound on all three seeds by 0.10 to 0.15 ns, so no seed of this run gives a usable image.

## Cause

The lane paths of run 3a are gone. The worst core paths are now routing from the register block and from a lane's state into registers far away, with about 6.8 ns of routing each:

```
Info:   clk-to-q  0.40  0.40 Source registers.output_delay_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.75 Source trigger.sorter_delay.delayed_TRELLIS_FF_Q_32.DI
Info:   clk-to-q  0.40  0.40 Source receivers.lanes[19].receiver.state_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  8.09 Source transmitters.later_TRELLIS_FF_Q_19.DI
```

The second one runs through the lane's active gate and the deskew read of the early tap, which is not registered, into the parity of a neighbor word.

The transmit crossing fails because the placer put the whole transmitter, with its group select registers and the right grid, near column 78, while the pads sit at column 126. The held register and the select LUT are close together, and the 2.7 ns route from the select LUT to the pad is the problem:

```
Info:   clk-to-q  0.40  0.40 Source transmitters.first_TRELLIS_FF_Q_13.Q
Info:      logic  0.31  1.55 Source transmitters.output_pads[3].bits_PFUMX_Z_3_BLUT_LUT4_Z.OFX
Info:    routing  2.68  4.23 Net transmitters.output_pads[3].bits[2] (78,29) -> (126,35)
Info:      setup  0.10  4.33 Source neighbor_out[3]$tr_io$IOL.TXDATA2
FAIL         core_clock -> sclk_right       4.33 ns  bound 4.20
```

nextpnr does not time paths between core_clock and sclk_right, so nothing pulls these cells toward the pads. The early tap's nets already span the middle of the chip, and a register anywhere along the line to the pad costs the placer the same wire length. In run 3a seed 2, where the held registers were fed from the trigger path's border register, the select LUTs of the transmitters sat at a median column of 110. In run 3b seed 2 they sit at column 81.

## Results

| Item | Run 3a seed 1 / 2 / 3 | Run 3b seed 1 | Run 3b seed 2 | Run 3b seed 3 |
|---|---|---|---|---|
| core_clock, target 120.02 MHz | 128.24 / 120.44 / 119.77 MHz | 129.05 MHz | 123.55 MHz | 126.15 MHz |
| system_clock, target 125 MHz | 154.37 / 157.80 / 140.35 MHz | 167.11 MHz | 182.38 MHz | 182.45 MHz |
| sclk_right, target 120.02 MHz | 169.35 / 164.72 / 167.48 MHz | 181.26 MHz | 180.51 MHz | 178.54 MHz |
| core_clock to sclk_right, bound 4.2 ns | 4.74 / 4.04 / 4.11 ns | 4.33 ns, FAIL | 4.30 ns, FAIL | 4.35 ns, FAIL |
| sclk_right to core_clock, bound 4.2 ns | 2.44 / 2.24 / 2.86 ns | 2.55 ns | 2.35 ns | 2.35 ns |
| Crossing check | 1 failed / 10 passed / 10 passed | 1 failed | 1 failed | 1 failed |
| Wall time | 882 / 869 / 871 s | 893 s | 885 s | 908 s |

| Resource | Run 3a | Run 3b |
|---|---|---|
| TRELLIS_COMB | 49,343 | 49,273 (58 %) |
| TRELLIS_FF | 28,554 | 28,509 (34 %) |
| DP16KD | 64 | 64 |

![placement, seed 2](pnr-03-lanes.png)

## Next fixes

- Fix the place of the transmitters' held registers and select LUTs next to their pads. Run 3c fixed the flip-flops with `BEL` attributes, and nextpnr aborted in its refinement. A routed-delay constraint on the crossing would be the cleaner way, if nextpnr's SDC reader accepts one.
- Register the early tap's active gate inside each lane, or take the border words one slot later into `later` only, so the neighbor parity does not start from a lane's state register.

## What failed or went unchecked

- The transmit crossing fails on every seed of this run. No seed of any run so far meets every clock and crossing with RTL that also passes the top-level testbench.
- nextpnr-ecp5 does not report hold, so hold was not checked.
- The MOVE and DIRECTION controls of lanes 24 to 28 are hidden behind the transmit paths in the per-pair report and were not measured.
- Seeds beyond 3 were not run.
