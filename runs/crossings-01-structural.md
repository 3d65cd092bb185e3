# Structural crossing check, run 1: the narrowed table on the board's netlist

The crossing table used to bound delays without showing synchronization. Six rows captured a whole unit (`port_a\.mac\.`, `readout\.events\.`, `bridge\.`), thirteen took any launch register, and the static-input row also took any capture on the system clock. Together their capture patterns matched 37,718 of the 37,758 registers, block RAMs and I/O registers of the netlist, so an unsynchronized path almost anywhere would have passed "every crossing endpoint belongs to a listed group", and only after routing.

We narrowed every row to the registers that the clock plan names and ran the new structural check (`make -C flow crossings`) on the synthesis of the whole board, Yosys 0.69 synth_ecp5.

## Cause and fix

- The first run failed on the frame FIFO pointers. Yosys had named the handshake's destination_value registers after nearby LUT nets (`port_a.mac.fifo.fetch_LUT4_Z_D_..._TRELLIS_FF_Q`, `port_b.mac.fifo.write_next_CCU2C_...`), which is why the old rows took all of `port_x\.mac\.`. A keep attribute on destination_value, and on the restart controllers' grid_good, gives them their own names. The frame FIFO alone synthesizes to 392 cells with and without it.
- With the names in place the check found a gate in front of a synchronizer. grid_sync sampled `grid_good && right_grid_good`, two system registers combined in a LUT, which can pass a glitch when one verdict rises as the other falls. The verdicts are now combined in the system register both_grids_good, and grid_sync samples that register.
- Every other row passed on the first run.

Before the fix, with the launch group set to the two grid_good registers:

```
FAIL     system_clock -> core_clock both grids good: grid_sync.meta_sync_TRELLIS_FF_Q takes D through LUT4 grid_sync.level_LUT4_Z, not straight from the launch register
```

After it:

```
pass     system_clock -> core_clock both grids good: level, 1 captures from 1 launches
pass     phy_a_rx_clock -> system_clock port A commit pointer: data, 13 captures from 13 launches
pass     phy_a_rx_clock -> system_clock port A frame FIFO words: memory, 2 captures from 2 launches
pass     0 crossing paths outside every row
untimed  clocks.left_divider.RST from clocks.left_restart.divider_reset_TRELLIS_FF_Q (system_clock), clock-tree control
crossing_check: 52 rows, 0 failed
```

## Results

| Item | Old table (177b88a) | Narrowed table |
|---|---|---|
| Rows | 27 | 52 |
| Rows with a launch or capture of `.*` | 13 | 0 |
| Registers matched by a capture pattern | 37,718 | 339 |
| Check before routing | none | 52 rows pass, 0 paths outside every row, 8 s |
| Planted cases in `make -C flow test` | none | 6 planted netlists, 3 altered tables and an unknown cell type, each failing for its own reason, flow self-test 9 s before and 20 s after |

The two new planted faults were drawn by `flow/mutation.py` (seeds 6 and 7) and run with their baseline and M07 on three processes, while one place-and-route seed ran beside them.

| Row | Fault | Check | Time | Verdict |
|---|---|---|---|---|
| baseline | unchanged copy | `make -C flow crossings` | 459 s | passes |
| M13 | `request_stable_sync <= request;` in the frame FIFO handshake | `make -C flow crossings` | 443 s | caught, 38 failures, among them `unlisted crossing phy_a_rx_clock -> system_clock: port_a.mac.fifo.commit_crossing.request_TRELLIS_FF_Q -> ...` |
| M14 | `core_running <= (!core_reset && run) ^ geographic_address[0];` | `make -C flow crossings` | 448 s | caught, `unlisted crossing <async> -> core_clock: geographic_address[0]$tr_io -> core_running_TRELLIS_FF_Q.DI` |
| M07 | transmit bound raised by 1 ns, re-anchored | `make -C flow test` | 3 s | caught |

The whole table then ran as `make mutation` does, but on three processes while a synthesis ran beside it. All 14 rows were caught and the self-test gave its 4 verdicts, in 8 min 47 s. The two crossing rows took 375 and 370 s after a 366 s baseline, while the longest of the other checks, duplicate removal, took 97 s. With the long checks started first, the same run took 7 min 42 s, with 345 s for the baseline and 353 and 354 s for M13 and M14. The planted-fault stage therefore grows from about 2 to about 8 minutes on three processes, and should take about 6 on the four that CI uses, which we did not time. We did not time a whole `make ci` either, so its new length is an estimate, about 14 minutes from the 8 min 32 s that the README records.

## Routed check

One seed of `make -C flow pnr` (seed 1, nextpnr-ecp5 0.11.1, one thread, 31 min) on the synthesis of commit ec7035c with the narrowed table found every row's groups in the routed design. All 52 rows pass their bounds, the three memory rows find their blocks on the right clocks, and every crossing endpoint belongs to a listed group.

```
pass     phy_a_rx_clock -> system_clock port A commit pointer: 13 endpoints, delay  1.16 ns (bound 7.99), skew - (limit -), with skew  1.26 ns, hold side  0.71 ns
pass     phy_a_rx_clock -> system_clock port A frame FIFO words: 2 block RAMs, words not timed, guarded by the pointer rows
pass     <async> -> system_clock system PLL lock read as CLOCK_STATUS bit 1: 1 endpoints, delay  4.12 ns (bound 7.99), skew - (limit -), with skew  3.97 ns, hold side  3.55 ns
pass     every crossing endpoint belongs to a listed group
FAIL     system_clock     nextpnr  113.65 MHz at  125.02 MHz, plan 125.007 MHz, our bound  113.65 MHz
```

The same seed missed the system clock. The worst path ran from `clocks.lock_sync.stable_sync` beside the crossing PLL at (5,13) through 6.00 ns of routing to the right restart controller at (123,43) and three LUTs into the clock enable of its divider_reset, 8.80 ns in all. Run 7 met 140.37 MHz on this seed with the same logic, so the placement moved with the netlist. Each restart controller now registers the lock before its state logic, which costs one system cycle of reaction to a lost lock. The clocking unit test passes 8 of 8, and its planted reference phase still fails.

Seed 1 on the synthesis of commit 32b53a2, with the fix, meets every clock and hold, passes every crossing row and packs its bitstream (1,245 s).

```
Info: Max frequency for clock                 '$glbnet$system_clock': 141.08 MHz (PASS at 125.02 MHz)
pass     every crossing endpoint belongs to a listed group
signoff: 0 failed
```

| Item, seed 1 | Run 7 (326d7b9) | ec7035c | 32b53a2 |
|---|---|---|---|
| core_clock, target 120.28 MHz | 130.72 MHz | 128.40 MHz | 128.24 MHz |
| system_clock, target 125.02 MHz | 140.37 MHz | 113.65 MHz FAIL | 141.08 MHz |
| sclk_right, target 120.28 MHz | 155.30 MHz | 163.77 MHz | 187.72 MHz |
| phy_a_rx_clock / phy_b_rx_clock, target 125.02 MHz | 215.89 / 187.20 MHz | 208.20 / 194.63 MHz | 207.47 / 188.47 MHz |
| Worst hold slack, every clock | 0.41 ns | 0.41 ns | 0.41 ns |
| Phase reference skew, left / right, limit 1.69 ns | 0.39 / 0.44 ns | 0.33 / 0.21 ns | 0.82 / 0.23 ns |
| Transmit groups, bound 4.15 ns | 3.61 ns | 3.81 ns | 3.77 ns |
| Side buffers, bound 4.15 ns | 2.15 ns | 3.61 ns | 2.20 ns |
| Crossing rows passed | 27 of 27 | 52 of 52 | 52 of 52 |

## What failed or went unchecked

- The check shows structure only. It does not show Gray coding, the hold time of a handshake, that a static value stays constant, or the bound of a timed row.
- A data row only shows that each capture depends on a register of its handshake group, and a memory row that the read address depends on it through one register stage. It does not show that the handshake gates every capture.
- The CLKDIVF RST inputs stay untimed. The check only requires them to come straight from a register.
- Each planted fault of the new operators synthesizes the whole board, and so does their baseline, which makes the planted-fault stage about 7 minutes longer. A whole `make ci` was not timed.
