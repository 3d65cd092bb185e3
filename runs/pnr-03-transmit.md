# Full-size place and route, run 3a

We placed and routed the whole board at commit 5368cef with `make -C flow pnr-seeds SEEDS="1 2 3"`, three seeds side by side with one thread each. Two fixes went in after run 2.

- The register block registers its address decode, lane select and write strobe, and acts one core cycle after `core_request`. The path from `bridge.core_address` into the relock reset of the lanes is cut by these registers.
- The transmitters hold every group in a register next to the gearboxes (`transmitters.first`, `later`, `last`). The quiet gate sits in front of them, so the crossing to sclk_right is a register, the group select and the ODDRX2F input. This costs a sixth transmit cycle, and the sorter load slot moves from r + 1 to r.

Seed 2 meets every clock and every crossing bound and wrote a bitstream. Seed 3 misses the core clock by 0.26 %. Seed 1 meets the core clock at 128.2 MHz but fails the transmit crossing.

## Cause

The crossing failure of seed 1 is the right delay lines' LOADN. Synthesis merged the LOADN registers of all 30 lanes into the one of lane 0, which drives the right-side IOLOGIC from the middle of the chip:

```
Info:   clk-to-q  0.40  0.40 Source receivers.lanes[0].receiver.delay_loadn_TRELLIS_FF_Q.Q
Info:    routing  4.24  4.64 Net receivers.delay_loadn[0] (53,41) -> (126,14)
Info:                          Sink neighbor_lane[0]$tr_io$IOL.LOADN
FAIL         core_clock -> sclk_right       4.74 ns  bound 4.20
```

The same register is the worst crossing path of seed 2 at 4.04 ns. On seed 3 the worst crossing is the new transmit hop, 4.11 ns, because the group select LUT was placed 10 tiles from the pad:

```
Info:   clk-to-q  0.40  0.40 Source transmitters.first_TRELLIS_FF_Q_33.Q
Info:      logic  0.31  2.35 Source transmitters.output_pads[8].bits_PFUMX_Z_BLUT_LUT4_Z.OFX
Info:      setup  0.10  4.11 Source sorter_out[3]$tr_io$IOL.TXDATA2
```

The core clock of seeds 2 and 3 ends inside one lane receiver, from the input stage through the marker parity, the lock control and its next step into `tick_seen`, 8.30 and 8.35 ns with about 6.1 ns of routing. This is the path that the out-of-context run of the thirty lanes already showed.

## Results

| Item | Run 2, 140e969 | Run 3a seed 1 | Run 3a seed 2 | Run 3a seed 3 |
|---|---|---|---|---|
| core_clock, target 120.02 MHz | 110.36 / 111.89 / 108.93 MHz | 128.24 MHz | 120.44 MHz | 119.77 MHz, FAIL |
| system_clock, target 125 MHz | 164.72 / 169.98 / 169.41 MHz | 154.37 MHz | 157.80 MHz | 140.35 MHz |
| sclk_right, target 120.02 MHz | 161.08 / 157.36 / 156.13 MHz | 169.35 MHz | 164.72 MHz | 167.48 MHz |
| core_clock to sclk_right, bound 4.2 ns | 6.25 / 7.50 / 6.47 ns | 4.74 ns, FAIL | 4.04 ns | 4.11 ns |
| sclk_right to core_clock, bound 4.2 ns | not recorded | 2.44 ns | 2.24 ns | 2.86 ns |
| Crossing check | 1 failed on each seed | 1 failed | 10 passed | 10 passed |
| Wall time | 932 / 811 / 902 s | 882 s | 869 s | 871 s |

| Resource | Run 2 | Run 3a |
|---|---|---|
| TRELLIS_COMB | 49,385 | 49,343 (58 %) |
| TRELLIS_FF | 28,467 | 28,554 (34 %) |
| DP16KD | 64 | 64 |

![placement, seed 2](pnr-03-transmit.png)

## What failed or went unchecked

- This netlist loads the border words from the trigger path's border register at R + 6. With six transmit cycles our last border bit ends at R + 12, and the top-level testbench fired its border check in 13 of 14 cases, 2.05 UI late. The following commit loads them from the early tap, and run 3b uses it. The bitstream of seed 2 is therefore not a usable image.
- nextpnr-ecp5 does not report hold, so hold was not checked.
- nextpnr reports one path per clock pair, so the MOVE and DIRECTION controls of lanes 24 to 28 are hidden behind LOADN and were not measured.
- The skew between core_clock and sclk_right, which the 4.2 ns bound assumes to be below about 2 ns, is not measured.
