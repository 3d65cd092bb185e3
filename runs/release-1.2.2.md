# Release 1.2.2

Release 1.2.2 keeps the function of release 1.2. Each lane registers its delay-line MOVE and DIRECTION once more after its tap count, so the neighbor lanes' controls in right_edge take a register-to-register route and the lanes' sweep and lock control stays in the lane, and the MDIO master registers the end of its start-up wait (run record "Run 18: delay-line outputs registered, MDIO start-up end registered"). The lane bench compares each delay line's tap with the lane's count. It is commit 9f4de26.

We cloned commit 9f4de26 afresh, with no build folder, and ran `make results`, which runs CI first and then the models, the out-of-context units, the four seeds, the sizes, the long testbench cases, the readout rate, the coverage and the netlist cases, four at a time. Each part's log and verdict are in build/results. The seeds part placed and routed the same netlist as run 18 and gave the same figures on every seed.

## Wall time

| Part | Verdict | Wall time |
|---|---|---|
| ci (unit tests, lint, pins, synthesis, structural crossing check, pack, 72 top-level cases, 37 active planted faults, with JOBS 8) | pass | 2,253 s |
| model (both Murphi models) | pass | 337 s |
| sizes | pass | 5 s |
| ooc (slice, duplicate removal, 30 lanes, trigger path, Ethernet port, readout) | fail, on the trigger path, the Ethernet port and seed 3 of the 30 lanes | 2,122 s |
| seeds (four full-size seeds with the routed sign-off) | pass, every seed | 3,178 s |
| tb-full (every case at full length) | pass | 3,599 s |
| rate (full-length readout run) | pass | 1,333 s |
| coverage | pass | 2,339 s |
| netlist (smoke and charge_window_random on the synthesized netlist) | pass | 3,990 s |
| whole `make results` | fail (ooc) | 8,377 s |

## Figures

| Sign-off item | Result in the release run of 9f4de26 |
|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes and packs | met, 72 of 72 cases pass at CI length, no listed miss |
| Synthesis | 56,122 LUT4 with carries (67.1 %), 43,262 FF, 102 DP16KD; 58,378 LUT-equivalents by unit against the customer's 52,700, the lane receivers 17,138 |
| Latency at most 16 crossings | met, 15.21 to 15.55 crossings from the last input bit over the 72 cases |
| Full-length runs show the stated rates | met, readout 16.70 MB/s against 15 MB/s over 828,926 compared crossings; 72 of 72 cases pass at full length |
| Every clock met, hold too, on the committed seed and one other, all four reported | met on all four seeds |
| Every crossing listed, synchronized and bounded in the routed delays | met on all four seeds, transmit groups 3.01 to 3.17 ns, right delay-line controls 2.35 to 2.91 ns and board reset 3.65 to 4.18 ns; structural check in CI |
| Every port on its pin with its I/O standard | met, 81 ports checked against the Trellis database in CI |
| Line coverage of 90 % | met, 98.8 % (2,835 of 2,869 lines), lowest file readout_packer.v at 90.9 %, 11 lines listed as unreachable |
| Netlist smoke test passes, CHARGE_WINDOWS set | met with the PHY configuration check left out, smoke 19,024 crossings and charge_window_random 15,241 crossings compared, latency 15.511 and 15.515 crossings, readout records matched |
| Four-state run shows no unknown control output | met, in CI |
| Bitstream packs | met on all four seeds |
| Murphi models | met, register protocol 4,561,716 states in 240 s, core bridge 9,074,800 states in 88 s |
| Planted faults | met, 37 active rows caught, 4 equivalent rows listed, runner self-test 4 of 4; the lane bench's tap check fails on both of its planted faults in the unit tests |
| Out of context at a third above the clock | slice 171.0 to 181.2 MHz, duplicate removal 171.5 to 182.2 MHz, readout 176.6 to 185.2 MHz core and 196.9 to 203.6 MHz system; missed on the trigger path (164.2, 153.1 and 157.1 MHz against 160), on the Ethernet port's system clock (161.37, 160.95 and 161.58 MHz against 167) and on seed 3 of the 30 lanes (174.61, 164.07 and 158.23 MHz against 160) |

Seeds of the release run (static placer, one thread each).

| Item | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 125.38 | 128.01 | 135.12 | 139.33 |
| system_clock, MHz (125.02) | 138.60 | 132.89 | 138.47 | 139.47 |
| sclk_right, MHz (120.28) | 183.92 | 181.09 | 190.84 | 184.60 |
| PHY A and B receive, MHz (125.02) | 199.92, 188.43 | 207.60, 198.69 | 234.03, 192.12 | 218.91, 176.09 |
| worst hold slack, ns | 0.41 | 0.41 | 0.20 | 0.41 |
| phase reference skew left, right, ns (1.69) | 0.29, 0.34 | 0.76, 0.41 | 0.29, 0.34 | 0.28, 0.34 |
| transmit groups, side buffers, ns (4.15) | 3.01, 2.41 | 3.17, 2.93 | 3.03, 2.42 | 3.02, 2.38 |
| right delay-line MOVE and DIRECTION, ns (4.15) | 2.91 | 2.79 | 2.35 | 2.48 |
| pairing flags, ns (4.15) | 0.98, 0.99 | 0.76, 1.22 | 1.36, 0.92 | 1.33, 0.76 |
| board reset into the power-up reset, ns (7.99) | 3.65 | 3.82 | 3.84 | 4.18 |
| place and route, s | 3,147 | 2,610 | 2,906 | 3,067 |

```
pass     core_clock       nextpnr  125.38 MHz at  120.28 MHz, plan 120.250 MHz, our bound  125.38 MHz   (seed 1)
pass     system_clock     nextpnr  132.89 MHz at  125.02 MHz, plan 125.007 MHz, our bound  132.64 MHz   (seed 2)
signoff: 0 failed   (each seed)
```

The worst core path of seeds 1 to 3 runs from the core reset synchronizer near the bridge into a left lane's rescan logic, with 6.29 to 6.86 ns of routing, 4.5 to 5.0 ns of it on the core_reset net. Seed 4's runs from the crossing counter into the transmitters' later group. The worst system paths of all four seeds run from the register bus address into its target and read-held registers. The committed seed 2 keeps 6.4 % on the core clock, where release 1.2.1 kept 13.6 %, and the lowest seed keeps 4.2 %, where release 1.2.1 kept 0.9 % and missed the system clock on seed 3.

The placement picture of the committed seed is runs/release-1.2.2-placement.png (`flow/placement_png.py`), with the colour key of the release 1.2 record. Placement uses 62,934 TRELLIS_COMB (75 %).

## What failed or went unchecked

- The whole `make results` failed on the ooc part. The trigger path and the Ethernet port are listed misses. The Ethernet port's system clock met 167 MHz on one seed of three in release 1.2.1 and on none here, its worst paths in the MAC's dropped-frame counter reset, the packet transmitter and the transmit slice.
- The 30 lanes out of context miss 160 MHz on seed 3 at 158.23 MHz, from the harness's reset register into lane 15's rescan logic with 3.87 ns on the reset net. Release 1.2.1 met all three seeds at 167.87 MHz and more. This is the core reset path of the full device's seeds 1 to 3.
- At full length the bench counted losses by the lag mismatch rule that it could not trace to a cause: two in command_drops, as in release 1.2.1, and one in counter_clear (lane 1 at crossing 210,276), which is new. lossy_network shows its three at both lengths.
- The hold slack of 0.20 ns on seed 3 is at the MOVE input of front-end lane 4's I/O logic, in nextpnr's model with zero clock-network delay.
