# Lane receivers out of context

The full device reached 88.3 MHz on the core clock. Its critical path ran from the grid's `crossing_start` register through `receivers.reference_now` into `reference_lag` and the lag compare of every lane. The 30 receivers placed alone show the same path. `reference_now` was a multiplexer between the live counter and its held copy, and its lag arithmetic fanned out into all 30 lanes.

We now keep the counter fixed through each grid crossing, so the lag reference is a plain shared register. `lane_receivers` holds one shared register per timing signal, one cycle ahead of the value where a lane needs the present value, and every lane copies it into flip-flops of its own. Yosys merged these copies back into one register at first, because they have the same input. `local_copy.v` therefore instantiates kept `TRELLIS_FF` cells for synthesis. Each lane compares its written BC0 two cycles late with a lag reference that is two cycles old.

Three paths then came up in turn and were cut. The status word of every lane was combinational and reached `lane_read_data` through one 30-way multiplexer, so it is now registered in the lane and read through a group of six lanes first. The read takes three cycles, and the top passes `LANE_READ_LATENCY` 3 to the register block. The counter memory read, saturating add and write shared one cycle, so the update is now split over two cycles. The arrival arithmetic of each lane fed the margin and capture registers in one cycle, so the arrival is now registered.

The harness `rtl/lanes/tests/lane_receivers_harness.v` drives the pads from a shift register, runs its own grid and counter and registers every output before folding it into one pin. DELAYF and IDDRX2F become fabric stand-ins from `fabric_primitives.v`, because the real cells need the board's pins and edge clocks. `make ooc-all` in `rtl/lanes/tests` runs it, nextpnr-ecp5 0.11.1 at 160 MHz with seed 1 and unconstrained pins.

```
before  ERROR: Max frequency for clock '$glbnet$clock$TRELLIS_IO_IN': 87.17 MHz (FAIL at 160.00 MHz)
after   ERROR: Max frequency for clock '$glbnet$clock$TRELLIS_IO_IN': 126.01 MHz (FAIL at 160.00 MHz)
one lane  Info: Max frequency for clock '$glbnet$clock$TRELLIS_IO_IN': 164.55 MHz (PASS at 160.00 MHz)
```

| Run | Fmax | Critical path |
|---|---|---|
| 30 lanes, before | 87.17 MHz | grid slot through `crossing_start` and `reference_now` to the lag compare of lane 0 |
| 30 lanes, shared registers copied | 101.67 MHz | alignment through the combinational status word and the 30-way read multiplexer |
| 30 lanes, status registered | 109.05 MHz | counter memory read through the saturating add to the memory write |
| 30 lanes, counter update in two cycles | 114.18 MHz | alignment through the arrival arithmetic to `capture_previous` |
| 30 lanes, arrival registered, copies merged by Yosys | 113.37 MHz | lane 0's slot copy into the word logic of lane 15 |
| 30 lanes, kept copies, committed | 126.01 MHz | lane 5's history through the marker parity and lock control to `tick_mark` |
| one lane, `make ooc`, before | 149.8 MHz | alignment through the lock control to the scan run enables |
| one lane, `make ooc`, committed | 164.55 MHz | not recorded |

Every path of the committed run lies inside one lane. The longest is 7.94 ns, of which 5.4 ns is routing between the marker parity, the alignment multiplexer and the lock state machine of one lane.

The 30 lanes meet the 120 MHz core clock by 5 % in this harness but miss the 160 MHz out-of-context aim. The next step would register the word checks before the lock control. That moves the stored word one cycle later, which the 16 UI left capture cannot absorb, so it needs a separate path for the capture. We have not done it.

The full device (`make -C flow pnr`, static placer, seed 1) went from 88.3 to 110.36 MHz on the core clock. Its critical path now runs from `bridge.core_address` through the register block's address decode to the reset of its `relock` register, 9.06 ns, outside the lane units. The same run's crossing report fails the transmit crossing.

```
ERROR: Max frequency for clock                   '$glbnet$core_clock': 110.36 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock                   '$glbnet$sclk_right': 161.08 MHz (PASS at 120.02 MHz)
FAIL         core_clock -> sclk_right       6.25 ns  bound 4.20
pass         sclk_right -> core_clock       2.44 ns  bound 4.20
```

| Full device, seed 1 | Before | After |
|---|---|---|
| core_clock | 88.3 MHz | 110.36 MHz |
| core_clock to sclk_right | not measured | 6.25 ns, bound 4.2 ns |

The 6.25 ns path runs from `trigger.sorter_delay.delayed` through the quiet gate and the group select into the ODDRX2F input of sorter lane 7, 5.4 ns of it routing from the middle of the chip to the right edge. The setup window is 8.33 ns plus the right-grid phase, so the path fits only if the skew between the two divided clocks stays below about 2 ns, which nobody has measured. A register on the core side next to the gearboxes would meet the bound and cost one transmit cycle, six instead of five. The budget then still closes, with no spare cycle on either side of the search crossing, and we have not built or simulated it.

Not checked: other seeds, the lanes placed with the real I/O cells, the skew between core_clock and sclk_right, and the other lane paths of the full device, which nextpnr does not list behind the critical one.
