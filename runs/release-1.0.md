# Release 1.0

Release 1.0 is commit ab7f4f8. We cloned it afresh, pointed build/ at an emptied folder under /var/cache and ran `make results`, which runs CI first and then the models, the out-of-context units, the four seeds, the sizes, the long testbench cases, the readout rate run, the line coverage and the netlist smoke test, four parts at a time. Every figure below comes from that run unless it names another.

## Wall time

| Part | Verdict | Wall time |
|---|---|---|
| ci (`.ci/run`'s target: unit tests, lint, pins, synthesis, structural crossing check, pack, 46 top-level cases, 14 planted faults) | pass | 750 s |
| model (both Murphi models) | pass | 187 s |
| sizes | pass | 3 s |
| ooc (slice, duplicate removal, 30 lanes, trigger path, Ethernet port, readout) | fail | 712 s |
| seeds (four full-size seeds with the routed sign-off) | pass, seed 1 failing | 2,706 s |
| tb-full (every case at full length) | fail | 1,059 s |
| rate (full-length readout run) | pass | 723 s |
| coverage | pass | 576 s |
| netlist (smoke case on the synthesized netlist) | pass | 1,179 s |
| whole `make results` | fail (ooc, tb-full) | 3,456 s |

## Figures

| Sign-off item | Result in the release run |
|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes and packs | met, 44 of 46 cases pass at CI length, reference_trim_late_other and receive_delay_edge fail as listed misses |
| Synthesis | 55,129 LUT4 with carries (65.9 %), 37,658 FF, 102 DP16KD, 2 EHXPLLL, 40 DELAYF; 57,073 LUT-equivalents by unit against the customer's 52,700 |
| Full-length runs show the stated rates | readout met, 16.66 MB/s against 15 MB/s over 825,350 compared crossings; 42 of 46 cases pass at full length, lossy_network and soft_reset_replay fail (below) |
| Every clock met, hold too, on the committed seed and one other, all four reported | met on seeds 2 (committed), 3 and 4; seed 1 fails on the 45-minute limit in the static placer's strict legalisation |
| Every crossing listed, synchronized and bounded in the routed delays | met on seeds 2, 3 and 4, 58 rows; structural check in CI, 58 rows, no crossing path outside a row |
| Every port on its pin with its I/O standard | met, 81 ports checked against the Trellis database in CI |
| Timing budget of every external interface | written (doc/budgets.rst), assumed figures marked |
| Line coverage of 90 % | met, 97.9 % (2,670 of 2,728 lines, 20 listed unreachable), every file at 90 % or more |
| Netlist smoke test passes | met with the PHY configuration check left out, 12,747 crossings compared, latency 15.51 crossings |
| Four-state run shows no unknown control output | met, in CI |
| Bitstream packs | met on seeds 2, 3 and 4 |
| Murphi models | met, register protocol 4,561,716 states in 138 s, core bridge 9,074,800 states in 44 s |
| Out of context at a third above the clock | slice 189.7 to 195.5 MHz, duplicate removal 172.7 to 178.8 MHz, 30 lanes 167.5 to 174.7 MHz, readout 170.8 to 177.3 MHz core and 183.0 to 201.0 MHz system; trigger path 155.1, 157.3 and 159.2 MHz against 160 missed; Ethernet port not built |

Seeds of the full-size run (RTL of ab7f4f8, static placer, one thread each):

| Item | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|
| core_clock, MHz (120.28) | 126.68 | 130.94 | 125.34 |
| system_clock, MHz (125.02) | 138.45 | 134.46 | 129.80 |
| sclk_right, MHz (120.28) | 214.64 | 185.39 | 183.69 |
| PHY A and B receive, MHz (125.02) | 214.09, 198.69 | 229.67, 192.53 | 206.02, 181.65 |
| worst hold slack, ns | 0.41 | 0.41 | 0.41 |
| phase reference skew left, right, ns (1.69) | 0.92, 0.34 | 0.28, 0.32 | 0.85, 0.26 |
| transmit groups, side buffers, ns (4.15) | 3.53, 2.28 | 3.83, 2.26 | 3.92, 2.13 |
| pairing flags, ns (4.15) | 1.13, 1.12 | 0.94, 1.17 | 0.92, 1.17 |
| place and route, s | 858 | 1,003 | 896 |

```
pass     core_clock       nextpnr  126.68 MHz at  120.28 MHz, plan 120.250 MHz, our bound  124.58 MHz
pass     system_clock     nextpnr  138.45 MHz at  125.02 MHz, plan 125.007 MHz, our bound  138.45 MHz
pass     core_clock -> sclk_right left slot-0 flag into the right pairing check: 1 endpoints, delay  1.13 ns (bound 4.15)
signoff: 0 failed
```

The placement picture of the committed seed is runs/release-1.0-placement.png.

![placement of seed 2](release-1.0-placement.png)

## What failed

- Seed 1 stalls in the static placer's strict legalisation, as in run 10, and fails on the 45-minute limit (`timeout` status 124, `signoff: error: ... no finished routing in the log`). Seeds 2 to 4 are identical to run 10, whose RTL differs only in comments.
- The trigger path misses 160 MHz out of context on all three seeds. The last record of that unit (run 5, commit ebe03bf) met 160.1 to 164.5 MHz, and the nearest-hit encoder changed after it (4f9ffcf). We have not analysed the paths. The whole board meets the core clock with 4 to 9 % of margin.
- The Ethernet port's out-of-context build failed, because its source list missed receive_delay.v. We fixed the list after the release (commit cd61fd4). A separate run of that commit, not part of this record's figures, gives 168.66, 153.28 and 161.71 MHz on the system clock against 167, one seed of three as before.
- At full length lossy_network and soft_reset_replay fail. Both pass at CI length. soft_reset_replay flags the first record after a system reset, whose accept number skips the records that the reset flushed, while the bench counts that gap as a drop that should carry flag bit 3. The specification says a flush is not a drop. lossy_network fires the same record check, a DROPPED_RECORDS check and the bench's estimate of the loaded table span, which a lossy network delays. We have not confirmed whether the bench or the RTL is at fault in lossy_network. For soft_reset_replay the bench did not know of the scenario's system reset, and after the release (commit ea78ad1) it does and the case passes at full length, which does not change this record's figures.
- The first attempt of this run, on commit 03c742c with an 8 by 10 phase-reference region, missed the system clock on seed 2 (123.37 MHz) and the core clock on seed 3 (113.38 MHz). We stopped it, returned to the 5 by 7 region and started this run.

## Not run

- The long cases of the testbench run at 40.000 MHz except the two clock-extreme cases.
- Nothing was run on hardware.
