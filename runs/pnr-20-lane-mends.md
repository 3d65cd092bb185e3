# Run 20: lane mends laid out, register bus busy flags through two registers

We placed and routed the full board on seeds 1 to 4 (static placer, one thread each, `make seeds`) twice. Run 20a took commit 9a7bf9c, the mends of the lane receivers and transmitters. Run 20b took commit a5c4a59, which adds the second busy register of the register bus. Later commits up to the release change only benches, cases and documents, and the release run places the same RTL again.

## Cause and fix

The lane mends add 54 flip-flops of held payload bits and two held BC0 flags to the transmitters, so right_edge now holds 355 cells instead of 286. They also add a per-crossing search gate and a counter flag in each lane and the late-twin flag in the lock control. In run 20a the core clock met on every seed with more margin than release 1.2.2 (130.86 to 137.21 MHz), but the system clock failed all four (108.62 to 123.37 MHz).

On every seed the worst system path ran from the bus address into the write target's reset through the busy register of the MDIO master or the receive delay, which the placer had put at X110 to X120, beside port A's MDIO master near the pins, while the rest of the bus sat at X70 to X90. The path carried 6.0 to 7.1 ns of routing, against 4.9 to 5.8 ns in run 18, where the same class of path was already the worst.

Commit a5c4a59 takes the MDIO, receive-delay and phase busy flags through two registers. The first may sit by its source and the second feeds the decode. A start pulse leaves the bus three cycles before the earliest next decode and the masters raise busy a cycle after it, so the second register holds the flag in time. The bus bench now raises busy as a master does and plants a third stage on port A, which fails its two new checks (rtl/bus/tests).

## Result

Run 20b passes every clock, hold check and crossing row on all four seeds, and each seed wrote its bitstream. The floorplan report passes on all four seeds, with 355 cells in right_edge (335 transmitter, 20 receiver) and none missed.

```
pass     core_clock       nextpnr  125.27 MHz at  120.28 MHz, plan 120.250 MHz, our bound  125.27 MHz   (seed 4)
pass     system_clock     nextpnr  127.26 MHz at  125.02 MHz, plan 125.007 MHz, our bound  126.84 MHz   (seed 2)
pass     core_clock -> sclk_right transmit groups into the gearboxes: 36 endpoints, delay  3.42 ns (bound 4.15)   (seed 1)
right_edge 116-125 0-95 none 355         147  208 0      5,241 of 6,120 (85.6 %) 3,654 of 6,120 (59.7 %) 6 of 12  28   (seed 2)
```

## Worst paths of run 20b

```
core    seeds 1, 2  core reset (receivers.reset_stage_1) -> lane rescan       1.12 ns logic, 6.51 to 6.56 ns routing
core    seeds 3, 4  registers.lane -> registers.core_read_data              1.49 ns logic, 6.22 to 6.49 ns routing
system  seeds 1 to 4  bus address -> bus target reset through the busy decode  1.97 to 2.09 ns logic, 5.09 to 5.89 ns routing
```

On seed 2, the committed seed, the second busy register of port B still sits at X114 and the system clock keeps 1.5 % by our bound (126.84 MHz). The two registers took 0.9 to 1.2 ns of routing off the path but did not keep the decode's register next to the bus.

## Figures

| Item | Seed 1 (20a, 20b) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 132.57, 130.29 | 137.21, 131.15 | 134.88, 129.68 | 130.86, 125.27 |
| system_clock, MHz (125.02) | 108.62 fail, 141.64 | 123.37 fail, 127.26 | 118.29 fail, 130.98 | 118.36 fail, 128.47 |
| sclk_right, MHz (120.28) | 173.58, 181.69 | 180.34, 184.33 | 188.25, 169.95 | 169.95, 191.98 |
| worst hold slack, ns | 0.41, 0.33 | 0.20, 0.41 | 0.41, 0.20 | 0.20, 0.33 |
| transmit groups, ns (4.15) | 3.22, 3.42 | 3.27, 3.23 | 3.07, 3.34 | 3.53, 3.02 |
| transmit load slots, ns (4.15) | 3.50, 3.59 | 3.61, 3.53 | 3.53, 3.68 | 3.45, 3.25 |
| right delay-line MOVE and DIRECTION, ns (4.15) | 2.90, 2.87 | 3.02, 2.69 | 2.58, 2.85 | 2.96, 2.52 |
| board reset into the power-up reset, ns (7.99) | 4.10, 3.85 | 3.68, 3.67 | 3.76, 3.95 | 3.65, 3.67 |
| right_edge tiles without a flip-flop (20b) | 28 | 28 | 53 | 45 |

Each run took about 27 minutes for all four seeds side by side. The placement picture of seed 2 of run 20b is runs/pnr-20-placement.png, with the colour key of the release 1.2 record.

## Tests of the mends

Each new check failed on the RTL before the mends (commit f5e1a0d) and passes on 9a7bf9c and later.

| Check | Before the mends |
|---|---|
| lane bench, quiet lane with payload bit 0 on BC0 | locks at alignment 0, arrival 2, 900 data errors |
| lane bench, fast-command lane at grid unit interval 1 (second run) | locks at alignment 0, no BC0 decoded |
| lane bench, border lanes masked in every slot, neighbor words | 5 of 225 words torn or with wrong parity |
| lane bench, border lanes masked in every slot, search tap | 60 words changed inside their crossing |
| lane bench, resync 1 to 5 crossings after BC0 | search_bc0 set in 0 of 15 cycles, 0 of 20 sorter words even |
| word checks, frame bit flipped before BC0 in two orbits | 4 parity errors and one lock loss on lanes 8 and 26 |
| case fast_command_lock_alignment | LANE_STATUS(29) 0x00205311, arrival 2, the counter never set |
| case frame_flip_before_bc0 | PARITY_ERRORS 4 and LOCK_LOSSES 1 on lanes 6 and 25, lanes masked |
| case border_gate_tear | torn words on tx 0 and tx 4, rows that differ from the pins (`compare`, `output_bc0`, `readout_transmit`) |
| case resync_after_bc0 | 16 sorter words without their marker (`output_bc0`) |

## What failed or went unchecked

- Run 20a failed the system clock on all four seeds, as above.
- Only the worst path of each clock was read.
- The seed 2 system margin of 1.5 % rests on the placement of port B's busy register, which nothing constrains.
- Hold slacks are figures of nextpnr's model, which gives the clock network zero delay.
