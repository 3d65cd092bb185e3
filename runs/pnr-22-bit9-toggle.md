# Run 22: late-twin refusal by the alignment one bit earlier, register bus decode

We placed and routed the full board on seeds 1 to 4 (static placer, one thread each, `make seeds`) three times and the 30 lanes out of context on seeds 1 to 3 once. Run 22a took commit 2b18866, the lane mend. Run 22b took commit 9cfb388, which added a DECODE state to the register bus, and was stopped during placement. Run 22c took commit 51d75f0, which compares the bus's upper address bits as the request is taken. Later commits change only documents.

## Cause and fix

Release 1.2.4 refused a lock unless payload bit 9 kept its value from one word to the next on at least eight words of the orbit, because a lane aligned one bit late reads the toggling frame bit there. A front-end lane whose payload bit 9 toggled on every crossing was refused at its true alignment as well. It tried the alignment one bit earlier, which failed on parity, came back and was refused again, so it never locked and its pads were lost.

The lane now reads its own words one bit earlier and counts, up to eight, the words that fail there. Read so, the frame bit is payload bit 9 and the parity is the word's parity over bits 0 to 10 with the parity bit of the word before. A completed lock with fewer than eight such words is refused. The late twin of a clean lane shows the true words there, which fail only on their BC0 marker. A true lane with random pads fails about three words in four, and with payload bit 9 toggling on every word where the parity of payload bits 0 to 8 changes. Each lane gains two flip-flops.

In run 22a every core and hold figure met, but seeds 1 and 2 missed the system clock by our bound (122.20 and 111.91 MHz against 125.02). Both worst paths ran from the register bus's address through the upper-address compare, the system read multiplexer and its zero case into the LSR of `system_read_held`, seven logic levels with 6.8 ns of routing across X63 to X104. Run 21b had the same path class as the worst system path of every seed, with 1.3 % left on seed 2. Commit 9cfb388 moved the compare into a DECODE state a cycle ahead of LOCAL. The top-level cases then showed that one more system cycle on every local write moves the divider phase that the restart loop holds when the host's scan-mode write lands. `reference_trim_moved_arrival` failed `phase_scan`, and `reference_trim_late_other` passed without running its move. We stopped run 22b. Commit 51d75f0 registers the two block flags beside the address when the bus takes the request, from the same selected host address as the BRIDGE or LOCAL choice, so the multiplexers start from registers and a five-bit index and every access keeps its cycle count.

## Result

Run 22c passes every clock, hold check and crossing row on all four seeds, and each seed wrote its bitstream. The floorplan report passes on all four seeds with 355 cells in right_edge and none missed. The 30 lanes meet 160 MHz out of context on all three seeds at 2b18866, whose lane RTL 51d75f0 keeps.

```
pass     core_clock       nextpnr  120.44 MHz at  120.28 MHz, plan 120.250 MHz, our bound  120.44 MHz   (seed 1)
pass     core_clock       nextpnr  122.62 MHz at  120.28 MHz, plan 120.250 MHz, our bound  122.62 MHz   (seed 2)
pass     system_clock     nextpnr  138.91 MHz at  125.02 MHz, plan 125.007 MHz, our bound  137.32 MHz   (seed 1)
seed 2: 165.07 MHz, nextpnr status 0, met   (30 lanes out of context)
right_edge 116-125 0-95 none 355 147 208 0 5,359 of 6,120 (87.6 %) 3,602 of 6,120 (58.9 %) 7 of 12 24   (seed 2)
```

## Worst paths of run 22c

```
core    seeds 1, 2, 3  core reset (receivers.reset_stage_1) -> lane 17, 18 or 15 rescan or tick_seen  1.04 to 1.12 ns logic, 7.04 to 7.19 ns routing
core    seed 4         lane 26 side buffer read data -> lane 26 check_failed                        1.49 ns logic, 6.18 ns routing
system  seed 1         port A packet receiver l4_remaining -> receive buffer write enable              1.44 ns logic, 5.76 ns routing
system  seeds 2, 3     bus address -> write target or read hold                                       1.29 to 1.76 ns logic, 5.33 to 5.56 ns routing
system  seed 4         bridge timer -> bridge system read data                                        1.50 ns logic, 5.40 ns routing
```

The system clock keeps 9.8 to 15.8 % on every seed. The core clock keeps 0.13 % on seed 1 and 1.9 % on the committed seed 2, on the core reset's spread from X69 to the left lanes at X3 to X11, the path class of seed 4 in release 1.2.4 and of seeds 1 and 2 in release 1.2.3. As a crossing clock seed 2 holds to 40.87 MHz, inside the crossing clock guard's band of 39.0 to 41.0 MHz.

## Figures

| Item | Seed 1 (22a, 22c) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz, nextpnr / our bound (120.28) | 134.07 / 134.07, 120.44 / 120.44 | 127.44 / 127.44, 122.62 / 122.62 | 130.02 / 129.38, 123.55 / 123.55 | 131.98 / 131.98, 130.43 / 130.43 |
| system_clock, MHz, nextpnr / our bound (125.02) | 123.61 / 122.20 missed, 138.91 / 137.32 | 112.25 / 111.91 missed, 141.04 / 141.04 | 128.85 / 127.53, 145.84 / 142.31 | 133.23 / 131.82, 144.84 / 144.84 |
| sclk_right, MHz (120.28) | 183.62, 184.71 | 183.62, 182.95 | 184.54, 180.28 | 171.20, 184.03 |
| worst hold slack, ns | 0.41, 0.33 | 0.41, 0.41 | 0.41, 0.41 | 0.41, 0.41 |
| transmit groups, ns (4.15) | 3.15, 3.29 | 3.28, 3.04 | 3.26, 3.04 | 3.31, 3.37 |
| transmit load slots, ns (4.15) | 3.76, 3.88 | 3.43, 3.44 | 3.88, 3.28 | 3.50, 3.65 |
| right delay-line MOVE and DIRECTION, ns (4.15) | 3.01, 2.94 | 2.91, 2.65 | 2.66, 2.70 | 2.80, 2.66 |
| board reset into the power-up reset, ns (7.99) | 4.29, 3.65 | 3.76, 3.98 | 3.98, 3.68 | 3.97, 4.09 |
| 30 lanes out of context at 2b18866, MHz (160) | 182.92 | 165.07 | 174.83 | |

With synthesis, run 22a took 35 minutes and run 22c 32 minutes for all four seeds side by side, and the out-of-context run about 5 minutes. The placement picture of seed 2 of run 22c is runs/pnr-22-placement.png, with the colour key of the release 1.2 record.

## Tests of the mend

Each check below fails on the lane receiver of release 1.2.4 (commit b40c303 carries it unchanged) and passes on 2b18866 and later.

| Check | Before the mend |
|---|---|
| case lane_bit9_toggle, lane 2 relocked with payload bit 9 toggling | LANE_STATUS 0x0720490c, state 3, no lock within 1,800 crossings, `lock` fires |
| lane bench `+bit9_toggle`, lanes 16 and 26 from reset, lanes 10 and 25 relocked | never locked, 5,999 word errors on each of lanes 16 and 26 |
| lane bench `+sparse=0`, lanes with four or eight hits per orbit | never locked |

At 2b18866 the case reads lanes 2 and 23 active 39.46 and 44.97 us after the relock request, at their old alignment and arrival, with every crossing compared and no error counted. The late-twin error runs of the lane bench, the case late_twin_link_error and lane 29's lock time (890.96 to 975.63 us against 1 ms) give the same results as in release 1.2.4.

## What failed or went unchecked

- Run 22a missed the system clock on seeds 1 and 2. Run 22b was stopped, so it has no figures.
- The committed seed 2 keeps 1.9 % on the core clock and seed 1 keeps 0.13 %. As crossing clocks their limits of 40.87 and 40.15 MHz lie inside the guard's band, so those images would run between their limit and 41.0 MHz without a trip.
- We read only the worst path of each clock.
- Hold slacks are figures of nextpnr's model, which gives the clock network zero delay.
