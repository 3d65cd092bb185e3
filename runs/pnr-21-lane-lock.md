# Run 21: late-twin count, failing-word chain, alignment command registered

We placed and routed the full board on seeds 1 to 4 (static placer, one thread each, `make seeds`) twice and the 30 lanes out of context on seeds 1 to 3 twice. Run 21a took commit 045eb26, the two lane mends. Run 21b took commit 58b2ed4, which also registers the alignment command. Later commits up to the release change only benches, cases and documents.

## Cause and fix

Two lane faults were seen at the board's pins on release 1.2.3.

- Lane 29 still locked one bit late when one idle word during the late attempt carried payload bit 9 and the frame bit inverted. The refusal rested on the true alignment staying free of errors, and that word gave it two frame errors while the late alignment read the two bits as its payload bits 8 and 9. The lane now counts the words whose payload bit 9 equals that of the word before, which the late alignment reads from the toggling frame bit, and refuses a lock with fewer than eight of them in the orbit. The fast-command lane also refuses a lock whose closing marker lacks the BC0 command. Neither test looks at the true alignment.
- A lane whose input stuck high delivered its word 0xFFF at its orbit position 0, as ten fired pads or, on lane 29, as every fast command. The word has even parity and passes the marker check there, and its frame bit matches the toggle phase whenever that phase has a 1 at position 0. Since release 1.2.3 judged markers by parity alone, nothing unlocked such a lane below the error limit. A word now also fails when the two words before it failed their own checks.

In run 21a every clock met on every seed, but the 30 lanes missed 160 MHz out of context on seed 1 (154.92 MHz). Its worst path ran from the sweep's last-tap flag through the alignment choice into the reset of lane 1's alignment register, with 4.93 ns of routing between X45 and X77. The lock rule's terms did not lengthen it, since a data lane's refusal is one register as before. Commit 58b2ed4 registers each alignment change as a command and applies it a cycle later, and the choice waits two cycles after an advance so that the registered clean flag follows the new alignment. The lock control then no longer reaches the alignment register's reset.

## Result

Run 21b passes every clock, hold check and crossing row on all four seeds, each seed wrote its bitstream, and the 30 lanes meet 160 MHz out of context on all three seeds. The floorplan report passes on all four seeds with 355 cells in right_edge and none missed.

```
pass     core_clock       nextpnr  122.74 MHz at  120.28 MHz, plan 120.250 MHz, our bound  122.74 MHz   (seed 4)
pass     system_clock     nextpnr  127.96 MHz at  125.02 MHz, plan 125.007 MHz, our bound  126.66 MHz   (seed 2)
seed 3: 161.76 MHz, nextpnr status 0, met   (30 lanes out of context)
right_edge 116-125 0-95 none 355 147 208 0 5,295 of 6,120 (86.5 %) 3,157 of 6,120 (51.6 %) 5 of 12 66   (seed 2)
```

## Worst paths of run 21b

```
core    seed 1      trigger.sorter_delay -> readout.match (spy match trigger)    1.79 ns logic, 5.41 ns routing
core    seed 2      registers.lane -> registers.core_read_data                  1.42 ns logic, 5.68 ns routing
core    seeds 3, 4  core reset (receivers.reset_stage_1) -> lane 17 rescan      1.12 ns logic, 6.44 and 7.03 ns routing
system  seeds 1-4   bus address -> read hold or write target of the bus         1.51 to 2.07 ns logic, 5.13 to 5.93 ns routing
```

Seed 4's core clock keeps 2.0 %, on the core reset's spread to lane 17 at X3, the path class of seeds 1 and 2 of release 1.2.3. The committed seed 2 keeps 1.3 % on the system clock by our bound, on port B's busy decode as before.

## Figures

| Item | Seed 1 (21a, 21b) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz, nextpnr / our bound (120.28) | 138.14 / 136.87, 139.02 / 135.46 | 134.25 / 134.08, 140.92 / 133.60 | 134.17 / 132.98, 132.43 / 132.07 | 129.95 / 128.83, 122.74 / 122.74 |
| system_clock, MHz, nextpnr / our bound (125.02) | 138.58 / 136.43, 138.93 / 138.41 | 136.76 / 136.52, 127.96 / 126.66 | 134.10 / 134.10, 130.68 / 130.68 | 133.23 / 128.09, 134.99 / 134.75 |
| sclk_right, MHz (120.28) | 197.28, 200.04 | 187.09, 180.51 | 184.26, 170.68 | 173.01, 204.16 |
| worst hold slack, ns | 0.41, 0.33 | 0.41, 0.41 | 0.41, 0.20 | 0.20, 0.41 |
| transmit groups, ns (4.15) | 3.24, 2.97 | 3.01, 3.32 | 3.14, 3.12 | 3.27, 3.27 |
| transmit load slots, ns (4.15) | 3.25, 3.25 | 3.01, 3.38 | 3.21, 3.22 | 3.57, 3.38 |
| right delay-line MOVE and DIRECTION, ns (4.15) | 2.92, 2.45 | 2.73, 2.66 | 2.49, 2.70 | 2.98, 2.90 |
| board reset into the power-up reset, ns (7.99) | 3.85, 3.68 | 3.68, 3.92 | 3.68, 3.68 | 3.65, 3.82 |
| 30 lanes out of context, MHz (160) | 154.92 missed, 170.04 | 165.95, 175.04 | 176.15, 161.76 | |

With synthesis, run 21a took 27 minutes and run 21b 29 minutes for all four seeds side by side, and each out-of-context run about 4.5 minutes. The placement picture of seed 2 of run 21b is runs/pnr-21-placement.png, with the colour key of the release 1.2 record.

## Tests of the mends

Each new case fails on the RTL of release 1.2.3 (commit db1c2d9 carries it unchanged) and passes on 58b2ed4.

| Check | Before the mends |
|---|---|
| case late_twin_link_error, lane 29 | LANE_STATUS(29) 0x06205411, arrival 2, ACCEPT_COUNT 0 for five L1As, COMMAND_ERRORS 5, FRAME_ERRORS(29) 5 |
| case late_twin_link_error, lane 0 | LANE_STATUS(0) 0x06205311, arrival 2, the resync never sets the counter |
| case lane_stuck_high, orbit 251 | tx 0 sends 0x3FF at lane 0's position 0 where 0 was due, WORD_ERRORS 752 against 754 |
| case lane_stuck_even_orbit, orbit 250 | the stuck-low lane passes 4 words of its span, a word after the return differs |
| case fast_command_stuck_high, orbit 301 | ACCEPT_COUNT 1 with no L1A sent, every data lane out and back at a resync nobody sent |

With lane 29's late twin the two refusals act together, so the lane 29 part cannot show the payload-bit-9 count alone. Lane 0's part does. After a core reset at EYE_DWELL 64 and ORBIT_LENGTH 3,564, late_twin_link_error reads lane 29 active 38,328 crossings (958 us) after the SOFT_RESET reply, and the wait fails with a limit of 37,000 crossings.

## What failed or went unchecked

- Run 21a missed the 30 lanes' out-of-context target on seed 1, as above.
- Seed 4's core clock limit of 40.91 MHz lies inside the crossing clock guard's band, which ends at 41.0 MHz. The delivered seed 2 holds to 44.53 MHz.
- Only the worst path of each clock was read.
- Hold slacks are figures of nextpnr's model, which gives the clock network zero delay.
