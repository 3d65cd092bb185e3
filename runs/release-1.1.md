# Release 1.1

Release 1.1 adds the charge-dependent M1 and M2 windows (specification, section "Charge-dependent windows") and closes the open items of release 1.0. It is commit 542616b. We cloned it afresh, pointed build/ at an emptied folder under /var/cache and ran `make results`, which runs CI first and then the models, the out-of-context units, the four seeds, the sizes, the long testbench cases, the readout rate, the coverage and the netlist cases, four at a time. Each part's log and verdict are in build/results.

## Wall time

| Part | Verdict | Wall time |
|---|---|---|
| ci (`.ci/run`'s target: unit tests, lint, pins, synthesis, structural crossing check, pack, 54 top-level cases, 27 planted faults) | pass | 955 s |
| model (both Murphi models) | pass | 219 s |
| sizes | pass | 4 s |
| ooc (slice, duplicate removal, 30 lanes, trigger path, Ethernet port, readout) | fail | 1,112 s |
| seeds (four full-size seeds with the routed sign-off) | pass, seeds 1 and 4 failing | 1,415 s |
| tb-full (every case at full length) | pass | 1,274 s |
| rate (full-length readout run) | pass | 812 s |
| coverage | fail, on stale rows of the list of unreachable lines | 819 s |
| netlist (smoke and charge_window_random on the synthesized netlist) | pass | 1,447 s |
| whole `make results` | fail (ooc, coverage) | 3,523 s |

## Figures

| Sign-off item | Result in the release run |
|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes and packs | met, 54 of 54 cases pass at CI length, no listed miss |
| Synthesis | 54,326 LUT4 with carries (65.0 %), 41,710 FF, 102 DP16KD; 56,270 LUT-equivalents by unit against the customer's 52,700 |
| Full-length runs show the stated rates | met, readout 16.66 MB/s against 15 MB/s over 825,363 compared crossings; 54 of 54 cases pass at full length |
| Every clock met, hold too, on the committed seed and one other, all four reported | met on seeds 2 (committed) and 3; seed 1 misses the core clock and seed 4 a crossing bound |
| Every crossing listed, synchronized and bounded in the routed delays | met on seeds 1, 2 and 3, 60 rows; seed 4 misses the board reset row by 0.26 ns; structural check in CI, 60 rows |
| Every port on its pin with its I/O standard | met, 81 ports checked against the Trellis database in CI |
| Line coverage of 90 % | every file at 90 % or more, 97.9 % (2,755 of 2,814 lines); the part failed because ten rows of the list of unreachable lines were stale (below), and a rerun after the list's fix passes |
| Netlist smoke test passes, CHARGE_WINDOWS set | met with the PHY configuration check left out, smoke 13,016 crossings and charge_window_random 9,257 crossings compared, latency 15.511 and 15.515 crossings |
| Four-state run shows no unknown control output | met, in CI |
| Bitstream packs | met on seeds 2 and 3, the passing seeds |
| Murphi models | met, register protocol 4,561,716 states in 162 s, core bridge 9,074,800 states in 51 s |
| Out of context at a third above the clock | slice 171.0 to 181.2 MHz, duplicate removal 171.5 to 182.2 MHz, 30 lanes 167.5 to 174.7 MHz, readout 185.7 to 195.1 MHz core and 180.9 to 196.1 MHz system; missed on the trigger path (164.2, 153.1 and 157.1 MHz against 160) and on the Ethernet port's system clock (161.13, 170.94 and 168.80 MHz against 167) |

Seeds of the full-size run (static placer, one thread each):

| Item | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 102.98 (fail) | 127.34 | 129.02 | 130.91 |
| system_clock, MHz (125.02) | 137.06 | 132.35 | 134.72 | 129.40 |
| sclk_right, MHz (120.28) | 163.93 | 179.05 | 209.34 | 184.91 |
| PHY A and B receive, MHz (125.02) | 213.90, 202.39 | 214.36, 182.25 | 206.23, 175.25 | 211.42, 200.56 |
| worst hold slack, ns | 0.33 | 0.41 | 0.41 | 0.41 |
| phase reference skew left, right, ns (1.69) | 0.28, 0.34 | 0.29, 0.34 | 0.28, 0.34 | 0.28, 0.34 |
| transmit groups, side buffers, ns (4.15) | 3.64, 2.18 | 3.89, 2.33 | 3.53, 2.26 | 3.58, 2.29 |
| pairing flags, ns (4.15) | 0.94, 0.78 | 1.20, 0.78 | 1.06, 0.98 | 1.20, 1.17 |
| board reset into the power-up reset, ns (7.99) | 6.26 | 5.72 | 5.29 | 8.25 (fail) |
| place and route, s | 1,253 | 1,284 | 1,250 | 1,394 |

```
pass     core_clock       nextpnr  127.34 MHz at  120.28 MHz, plan 120.250 MHz, our bound  127.34 MHz
pass     system_clock     nextpnr  132.35 MHz at  125.02 MHz, plan 125.007 MHz, our bound  131.87 MHz
pass     phase_reference -> core_clock left phase reference sample: 1 endpoints, delay  0.00 ns (bound -), skew  0.29 to  0.29 ns (limit 1.69), with skew  0.29 ns, hold side  0.06 ns
signoff: 0 failed
```

The placement picture of the committed seed is runs/release-1.1-placement.png. Placement uses 60,546 TRELLIS_COMB (72 %), 41,710 TRELLIS_FF and 102 DP16KD.

![placement of seed 2](release-1.1-placement.png)

The seeds gave the same routed figures as run 13, made on commit 498dad7 with the same netlist an hour earlier, and every figure above repeats.

## Charge-dependent windows

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Slice alone, LUT-equivalents | 3,156 (ab7f4f8), 2,579 in the specification from 41f3ad7 | 2,847, 10.4 % above 2,579 and 9.8 % below 3,156 |
| Slice in the board, LUT-equivalents | 2,933 | 2,782, 5.1 % below |
| Logic added per slice by the specification's count | | 705 LUT4 added, 522 removed, 183 net (7 % of 2,579) |
| Trigger path out of context | 155.1, 157.3, 159.2 MHz | 164.2, 153.1, 157.1 MHz |
| Model, central efficiency at noise 0.005 | 0.8558 | 0.8567 with charge windows |
| Model, charge right | 0.963 | 0.967 |
| Model, unmatched candidates per crossing | 0.004833 | 0.004842 |

The model figures come from runs/model-03-charge-windows.md at commit e02917a. The six charge-window cases, search_control and every release 1.0 case pass at CI length and at full length.

## What failed

- Seed 1 misses the core clock at 102.98 MHz on receive lane 26's eye sweep control, whose lookup tables the placer put at X51 to X53, halfway across the device from the lane's registers at X100 to X110 (8.13 ns of routing in a 9.71 ns path). Seed 4 misses the board reset row by 0.26 ns, the route from the board_reset_n pad through the power-up hold to the power-up reset's synchronizer. Neither path changed with the charge windows. The committed seed 2 and seed 3 pass every check, so the sign-off item is met, and the two misses are in the known issues.
- The trigger path meets 160 MHz out of context on seed 1 only. The same RTL without the run flag in the output delay line met all three seeds in run 7 G (161.97, 167.31 and 161.71 MHz). The worst paths of seeds 2 and 3 lie in an M1 encoder's distance compare and in the duplicate removal's first round, with 4.6 to 4.9 ns of routing, so placement decides the last 3 %.
- The Ethernet port's system clock meets 167 MHz out of context on two seeds of three, 161.13 MHz on the third (the transmit slice into the packet transmitter).
- The coverage part failed on its list of unreachable lines, not on a file. The one-sided encoders removed the nearest-hit encoder's order function, whose nine lines the list still named, and the refusal of SEARCH_CONTROL writes added a `core_error <= 1'b1;` before the momentum read limit's, so the list's tenth occurrence was a reachable line, hit 6 times. Every file reached 90 %, the lowest lane_receiver.v at 90.3 %. Commit 74646d1 removes the nine rows and names the eleventh occurrence, and `make coverage` on a fresh clone of it passes in 628 s with 97.9 % (2,755 of 2,813 lines, 11 listed unreachable).

```
FAIL  ../tests/cases/tb/coverage_unreachable.txt:23: bus/core_registers.v line 343 is listed as unreachable but was hit 6 times
FAIL  RTL line coverage 97.9 % (2755 of 2814 lines, 10 listed unreachable), every file at least 90 % required
PASS  RTL line coverage 97.9 % (2755 of 2813 lines, 11 listed unreachable), every file at least 90 % required
```

## Not run

- Nothing was run on hardware.
- The long cases of the testbench run at 40.000 MHz except the two clock-extreme cases.
