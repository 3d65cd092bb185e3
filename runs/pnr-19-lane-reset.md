# Run 19: a core reset copy in each lane

We placed and routed the full board on seeds 1 to 4 (static placer, one thread each, `make seeds`) with one RTL change on top of release 1.2.2 (9f4de26), which we did not merge. The thirty lanes were also run out of context on three seeds. The run shared the machine with the release run's netlist and coverage parts.

## Cause and fix

In the release 1.2.2 run the worst core path of seeds 1 to 3 ran from the core reset synchronizer near the bridge into a left lane's rescan logic, 4.5 to 5.0 ns of it on the core_reset net, and the same path made seed 3 of the thirty lanes out of context miss 160 MHz at 158.23 MHz. The change gave each lane a `local_copy` of core_reset in `lane_receivers.v`, so the reset's route across the die ends in a flip-flop and the lane sees its reset one cycle late.

## Result

The reset left the worst paths. The lane, timing and top unit benches passed. Every clock and hold check passed on all four seeds, but the sign-off failed on every seed on one crossing endpoint.

```
FAIL     1 crossing endpoints in no listed group, clock pairs system_clock -> core_clock
         system_clock -> core_clock at receivers.lanes[0].reset_copy.shared_TRELLIS_FF_Q.LSR
```

Yosys names the last stage of the core reset synchronizer after one of the nets it drives, and with the new copies that net became lane 0's copy input. The row for the core reset names the old register, so the check no longer finds the stage in its group. The structure is unchanged, and the row would need the new name.

The worst core path of every seed now runs from the crossing counter into the transmitters' later group, as on seed 4 of release 1.2.2. The lowest core figure barely moves, 124.33 MHz by our bound on seed 1 against 125.38 MHz in the release run. Out of context the thirty lanes reached 176.74, 178.44 and 157.55 MHz, and seed 3 still misses, now on the left sweep tracker's run update from its taken_first register, with 2.27 ns on one net.

| Item | Seed 1 (release 1.2.2, run 19) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, our bound, MHz (120.28) | 125.38, 124.33 | 128.01, 131.79 | 135.12, 125.52 | 136.65, 129.55 |
| system_clock, MHz (125.02) | 138.60, 144.22 | 132.89, 138.85 | 138.47, 133.46 | 139.47, 146.24 |
| worst hold slack, ns | 0.41, 0.20 | 0.41, 0.41 | 0.20, 0.41 | 0.41, 0.41 |
| sign-off | pass, fail (crossing name) | pass, fail | pass, fail | pass, fail |
| place and route, s | 3,147, 2,311 | 2,610, 2,538 | 2,906, 2,548 | 3,067, 2,480 |

| Thirty lanes out of context, MHz (160) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| release 1.2.2 | 174.61 | 164.07 | 158.23 |
| run 19 | 176.74 | 178.44 | 157.55 |

We did not merge the change. It trades the reset path for others of the same length on the full device, and it does not bring seed 3 of the lanes out of context to 160 MHz.

## What failed or went unchecked

- The sign-off failed on every seed on the renamed synchronizer stage. We did not update the crossing row, so no seed of this run passed its sign-off.
- The top-level testbench cases were not run on the change.
- Only the worst path of each clock was read.
