# Run 18: delay-line outputs registered, MDIO start-up end registered

We placed and routed the full board on seeds 1 to 4 (static placer, one thread each, `make seeds`) at commit 9aa5279. The run shared the machine with the CI testbench cases and the lane unit tests. Commit 9f4de26 differs from it in a comment of `lane_receiver.v` and in the benches, and the release run places it again.

## Cause and fix

In the release 1.2.1 run the worst core path of seeds 1 and 4 ran through the sweep and lock control of neighbor lane 24, and in run 16 that of lane 26 failed three seeds. Each path left the lane's state machine in the middle of the die, went to lookup tables at X90 to X100 and came back, with 6.5 to 7.2 ns of routing. The lookup tables at the right were the tap compare and direction logic in front of the lane's MOVE and DIRECTION registers, which the region right_edge holds beside the pads. The compare pulled the tap, the target and the state machine's tap action towards the region, while the rest of the lane stayed near the trigger path.

Commit 9aa5279 keeps the tap count, the compare and the step control in the lane as `tap_move` and `tap_direction`, and registers them once more into `delay_move` and `delay_direction`. The only connection from the lane to right_edge is now one flip-flop to flip-flop route per control. The delay line now steps on the same edge as the tap count, one cycle later than before, and the lane bench's new tap check compares the DELAYF tap with the count in every settled cycle (rtl/lanes/README.rst). The same commit takes the MDIO start-up compare of cbd9b12 into a register again, which cleared seed 3's system path in run 16, and the two simplifications of the early pointer and the grid slot, which compute the same values.

## Result

Every clock, hold check and crossing row passes on all four seeds. The region right_edge holds 20 receiver cells instead of 85, and its missed count is 0. The bodies of lanes 24 to 28 sit at X45 to X74 on every seed (5 % to 95 % of their cells), and none of their logic is at the right edge.

```
pass     core_clock       nextpnr  125.38 MHz at  120.28 MHz, plan 120.250 MHz, our bound  125.38 MHz   (seed 1)
pass     system_clock     nextpnr  138.47 MHz at  125.02 MHz, plan 125.007 MHz, our bound  138.47 MHz   (seed 3)
pass     core_clock -> sclk_right right delay-line MOVE and DIRECTION: 10 endpoints, delay  2.91 ns (bound 4.15)   (seed 1)
signoff: 0 failed
```

## Worst paths

```
core    seed 1  core reset -> lane 15 rescan                     1.12 ns logic, 6.86 ns routing (core_reset 4.80 ns, X68 to X5)
core    seed 2  core reset -> lane 17 rescan                     1.12 ns logic, 6.70 ns routing
core    seed 3  core reset -> lane 17 rescan                     1.12 ns logic, 6.29 ns routing
core    seed 4  timing.reference_crossing -> transmitters.later  1.50 ns logic, 5.68 ns routing
system  seeds 1 to 4  bus.address -> bus target and read-held registers, 1.48 to 2.27 ns logic, 4.94 to 5.75 ns routing
```

No worst path runs through a neighbor lane's sweep control or the MDIO master. On seeds 1 to 3 the core reset leaves its synchronizer near the bridge and reaches the left lanes' rescan logic in one net of 4.5 to 5.0 ns. Seed 1 keeps 4.2 % on it. A local copy of the reset in each lane group would shorten it, and we have not made one.

## Figures

| Item | Seed 1 (release 1.2.1 run, run 18) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 124.41, 125.38 | 136.65, 128.01 | 128.21, 135.12 | 121.34, 139.33 |
| system_clock, MHz (125.02) | 131.60, 138.60 | 145.31, 132.89 | 118.89 fail, 138.47 | 131.35, 139.47 |
| sclk_right, MHz (120.28) | 177.30, 183.92 | 184.81, 181.09 | 179.82, 190.84 | 186.95, 184.60 |
| worst hold slack, ns | 0.41, 0.41 | 0.41, 0.41 | 0.41, 0.20 | 0.41, 0.41 |
| transmit groups, ns (4.15) | 3.16, 3.01 | 3.20, 3.17 | 3.04, 3.03 | 3.06, 3.02 |
| right delay-line MOVE and DIRECTION, ns (4.15) | 3.19, 2.91 | 2.93, 2.79 | 3.04, 2.35 | 3.05, 2.48 |
| board reset into the power-up reset, ns (7.99) | 4.05, 3.65 | 4.00, 3.82 | 3.98, 3.84 | 3.84, 4.18 |
| place and route, s | 3,706, 2,845 | 3,621, 2,477 | 3,440, 2,730 | 3,660, 2,778 |

The hold slack of 0.20 ns on seed 3 is at the MOVE input of front-end lane 4's I/O logic, from the new output register. Each seed wrote its bitstream. The placement picture of seed 2 is runs/pnr-18-placement.png, with the colour key of the release 1.2 record.

## What failed or went unchecked

- Only the worst path of each clock was read, and the floorplan report was run on seed 2 only.
- The core reset path of seeds 1 to 3 was left as it is.
- The hold slack at an I/O logic MOVE input is a figure of nextpnr's model, which gives the clock network zero delay.
