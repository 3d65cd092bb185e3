# Full-size place and route, run 1

We placed and routed the whole board at commit 50e275a on the LFE5U-85F, speed grade 8, CABGA554, with the committed LPF and no allow-unconstrained or allow-fail option. The command was `make -C flow pnr-seeds SEEDS="1 2"` (nextpnr-ecp5 0.11.1, `--placer static`, one thread per seed, two seeds side by side). Both seeds failed on the core clock, so no bitstream was written. The system and right-side clocks met.

## Results

| Item | Seed 1 | Seed 2 |
|---|---|---|
| core_clock, target 120.02 MHz | 89.94 MHz, FAIL | 91.42 MHz, FAIL |
| system_clock, target 125 MHz | 164.72 MHz | 163.83 MHz |
| sclk_right, target 120.02 MHz | 205.68 MHz | 221.34 MHz |
| Wall time, synthesis excluded | 893 s | 865 s |
| Routed crossing check | 1 over bound | 1 over bound |

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 48,516 | 83,640 (58 %) |
| TRELLIS_FF | 29,668 | 83,640 (35 %) |
| TRELLIS_RAMW | 216 | 10,455 |
| DP16KD | 64 | 208 |
| EHXPLLL, CLKDIVF, ECLKBRIDGECS | 2, 2, 1 | 4, 4, 2 |
| IOLOGIC (DELAYF with IDDRX2F or ODDRX2F) | 39 | 224 |

![placement, seed 1](pnr-01-placement.png)

The picture colours tiles by unit: receivers orange, search slices blue, duplicate removal purple, transmitters red, timing green, register blocks grey and olive.

## Cause

The worst core-clock path on seed 1 runs from the ORBIT_LENGTH register through a lane's orbit-end compare into another lane's scan control, 11.12 ns with 8.33 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source registers.orbit_length_TRELLIS_FF_Q_3.Q
Info:    routing  1.70  2.10 Net orbit_length[3] (39,45) -> (19,47)
Info:    routing  3.10  6.04 Net receivers.lanes[21].receiver.step_..._SD[2] (20,47) -> (56,20)
Info:      setup  0.29 11.12 Source receivers.lanes[25].receiver.count_TRELLIS_FF_Q_9.LSR
Info: 2.79 ns logic, 8.33 ns routing
```

Broadcast control (orbit length, the crossing counter and its lag, the grid slot) reaches all 30 lanes combinationally, and the lanes share logic that synthesis merged across them, so single nets span the receiver region. The crossing check also fails on core_clock to sclk_right:

```
Info:   clk-to-q  0.40  0.40 Source receivers.lanes[0].receiver.delay_loadn_TRELLIS_FF_Q.Q
Info:    routing  6.05  6.44 Net receivers.delay_loadn[0] (25,53) -> (126,14)
Info:                          Sink neighbor_lane[0]$tr_io$IOL.LOADN
```

Synthesis merged the identical LOADN registers of all 30 lanes into one, which then drives the right-side delay lines from the left edge. The 4.2 ns bound belongs to the side buffers. This path is a static control and would need its own bound or a local register on the right side.

## Fix for the next run

- Register the broadcast timing signals near each group of lanes and keep the orbit-end compare in one place.
- Keep the right-side delay-line controls local to the right side.
- The trigger path's slice tables get their output registers (its out-of-context run reached 139 MHz on an unregistered block output).

## Not checked

- Hold was not reported separately by nextpnr in this run beyond its own checks.
- The sampling margin of the 40 MHz phase reference is not in the crossing check, because nextpnr does not report it as a clock pair.
- Seeds 3 and 4 were not run.
