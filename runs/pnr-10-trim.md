# Full-size place and route, runs 9 and 10: reference phase trim and narrowed crossings

Runs 9 and 10 place and route the board after the run-time trim of the grid's phase reference, the pairing check between the two grids, one restart controller for both dividers, the register-set RGMII receive delays and the narrowed crossing table. Both use the committed flow (`make -C flow pnr-seeds`, static placer, one thread per seed, four seeds side by side) on LFE5U-85F-8BG554 with nextpnr-ecp5 0.11.1.

## Run 9 (RTL of 5394047)

All four seeds routed in 1,476 to 1,536 s and all four failed the sign-off. The crossing table still had the rows of the two restart controllers, so the new paths (pairing flags, RGMII delay-line controls, LED gate) were crossings outside every row, 38 endpoints on seed 1. Seed 4 also missed the system clock.

```
ERROR: Max frequency for clock '$glbnet$system_clock': 121.43 MHz (FAIL at 125.02 MHz)
Info:   clk-to-q  0.40  0.40 Source bus.address_TRELLIS_FF_Q_3.Q
Info:    routing  2.48  2.88 Net bus.address[3] (79,19) -> (104,4)
Info:                          Sink port_a.mac.management.reading_LUT4_A_C_LUT4_B_Z_...
Info:      setup  0.29  8.23 Source bus.target_TRELLIS_FF_Q_3.LSR
```

The register bus decoded the new busy flags of the MDIO master, the receive delays and the phase controller in the same cycle as the address, so the write target took its reset from port A's MDIO logic at the far edge of the device. Seed 1 took the same path at 126.28 MHz. We registered the three busy flags in the bus before the decode. A start pulse leaves the bus at least three cycles before the next request is decoded, so the registered flag is never late. We also added the crossing rows of the new clocking.

## Run 10 (RTL of 1d6625d)

Seeds 2, 3 and 4 meet every clock, hold and every crossing row, and their bitstreams pack. Seed 1 entered the static placer's strict legalisation after 5 minutes and made no progress for 27 minutes.

```
Info: Strict legalising 61398 cells...
```

We stopped it, enlarged the phase-reference region from 5 by 7 to 8 by 10 tiles and ran seeds 1 and 3 again. Seed 1 stalled at the same step, while seed 3 passed it. The public nextpnr issue "Region constraints are hard to use on a large design" describes a loop of the strict legaliser that samples around a cell's current position and never reaches the cell's region, which fits. We kept the larger region, made seed 2 the committed seed, and gave place and route a limit of 60 minutes, so that a stalled seed fails instead of holding the flow.

| Item | Run 7 (326d7b9) | Run 10 seed 2 | Run 10 seed 3 | Run 10 seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 128.95 to 133.60 | 126.68 | 130.94 | 125.34 |
| system_clock, MHz (125.02) | 132.0 to 140.4 | 138.45 | 134.46 | 129.80 |
| sclk_right, MHz | 155 to 180 | 214.64 | 185.39 | 183.69 |
| PHY receive clocks, MHz | 175 to 216 | 198.69, 214.09 | 192.53, 229.67 | 181.65, 206.02 |
| worst hold slack, ns | 0.41 | 0.41 | 0.41 | 0.41 |
| phase reference skew, ns (1.69) | 0.39 to 0.77 | 0.92, 0.34 | 0.28, 0.32 | 0.85, 0.26 |
| transmit groups, ns (4.15) | 3.61 to 3.71 | 3.53 | 3.83 | 3.92 |
| pairing flags, ns (4.15) | none | 1.13, 1.12 | 0.94, 1.17 | 0.92, 1.17 |
| place and route, s | 676 to 724 | 1,379 | 1,557 | 1,445 |

The times of run 10 are with a CI run and three testbench builds beside it on the same machine. The pairing flags arrive 0.68 to 0.98 ns after the other side's edge on the hold side, well above the 0.15 ns of skew between the sides and the hold time that the pairing check needs.

## Not checked

- Seed 1 did not finish, so run 10 reports three seeds. The release run places all four seeds again on the committed seed 2.
- The core clock keeps 4 to 9 % of margin, down from 7 to 11 % in run 7.
- The placement picture is seed 2 of run 10.
