# Release 1.2.1

Release 1.2.1 keeps the function of release 1.2. The early tap of every front-end lane is a register that reads the deskew buffer one cycle ahead, so the border words no longer cross the die from a distributed memory in one cycle (run record "Run 15: the early tap as a register"), and the bench takes each lane's state for every crossing from the design. It is commit 3b8cd1f.

We cloned commit 9046742 afresh, with no build folder, and ran `make results`, which runs CI first and then the models, the out-of-context units, the four seeds, the sizes, the long testbench cases, the readout rate, the coverage and the netlist cases, four at a time. Each part's log and verdict are in build/results. Its seeds part passed, as the committed seed and two others met, but seed 3 missed the system clock. After the run, commit cb1c1c1 merged the bench's per-crossing lane state, which touches only tb/ and the documents. Commit cbd9b12 registered the MDIO start-up compare for seed 3's system clock. It cleared that path but the core clock then failed on seeds 1, 2 and 3 (run record "Run 16: the MDIO start-up compare registered"), and a region for the neighbor lanes stalled the placer (run record "Run 17: a region for the neighbor lanes"). Commit 3b8cd1f takes the MDIO change back, so its RTL, constraints and flow equal those of 9046742, every synthesis and place-and-route key of the run holds for it, and only the bench differs. With the new bench, `.ci/run` passed on a fresh clone of 3b8cd1f with an empty HOME in 1,773 s (72 of 72 cases, 37 planted faults caught), and `make tb-full` passed 72 of 72 on cbd9b12, whose RTL differs by the MDIO register alone, in 4,461 s at 6 jobs.

## Wall time

| Part | Verdict | Wall time |
|---|---|---|
| ci (unit tests, lint, pins, synthesis, structural crossing check, pack, 72 top-level cases, 37 active planted faults, with JOBS 8) | pass | 2,046 s |
| model (both Murphi models) | pass | 389 s |
| sizes | pass | 6 s |
| ooc (slice, duplicate removal, 30 lanes, trigger path, Ethernet port, readout) | fail, on the trigger path and the Ethernet port | 2,643 s |
| seeds (four full-size seeds with the routed sign-off) | pass, seed 3 missing the system clock | 3,741 s |
| tb-full (every case at full length) | pass | 4,067 s |
| rate (full-length readout run) | pass | 1,756 s |
| coverage | pass | 2,336 s |
| netlist (smoke and charge_window_random on the synthesized netlist) | pass | 4,348 s |
| whole `make results` | fail (ooc) | 9,037 s |

The ci part took 2,046 s against 3,054 s in release 1.2, with the planted-fault table at eight checks at a time (452c9a6).

## Figures

| Sign-off item | Result in the release run of 9046742 |
|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes and packs | met, 72 of 72 cases pass at CI length, no listed miss |
| Synthesis | 56,188 LUT4 with carries (67.2 %), 43,200 FF, 102 DP16KD; 58,444 LUT-equivalents by unit against the customer's 52,700, the lane receivers 17,043 |
| Latency at most 16 crossings | met, 15.21 to 15.55 crossings from the last input bit over the 72 cases |
| Full-length runs show the stated rates | met, readout 16.70 MB/s against 15 MB/s over 828,926 compared crossings; 72 of 72 cases pass at full length |
| Every clock met, hold too, on the committed seed and one other, all four reported | met on seeds 1, 2 (committed) and 4; seed 3 misses the system clock at 118.89 MHz |
| Every crossing listed, synchronized and bounded in the routed delays | met on all four seeds, transmit groups 3.04 to 3.20 ns and board reset 3.84 to 4.05 ns; structural check in CI |
| Every port on its pin with its I/O standard | met, 81 ports checked against the Trellis database in CI |
| Line coverage of 90 % | met, 98.8 % (2,831 of 2,865 lines), lowest file readout_packer.v at 90.9 %, 11 lines listed as unreachable |
| Netlist smoke test passes, CHARGE_WINDOWS set | met with the PHY configuration check left out, smoke 19,024 crossings and charge_window_random 15,241 crossings compared, latency 15.511 and 15.515 crossings, readout records matched |
| Four-state run shows no unknown control output | met, in CI |
| Bitstream packs | met on seeds 1, 2 and 4, the passing seeds |
| Murphi models | met, register protocol 4,561,716 states in 265 s, core bridge 9,074,800 states in 109 s |
| Planted faults | met, 37 active rows caught, 4 equivalent rows listed, runner self-test 4 of 4 |
| Out of context at a third above the clock | slice 171.0 to 181.2 MHz, duplicate removal 171.5 to 182.2 MHz, 30 lanes 170.18, 169.41 and 167.87 MHz, readout 176.6 to 185.2 MHz core and 196.9 to 203.6 MHz system; missed on the trigger path (164.2, 153.1 and 157.1 MHz against 160) and on the Ethernet port's system clock (174.28, 164.91 and 157.80 MHz against 167), the same netlists as release 1.2 |

Seeds of the release run (static placer, one thread each).

| Item | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 124.41 | 136.65 | 128.21 | 121.34 |
| system_clock, MHz (125.02) | 131.60 | 145.31 | 118.89 (fail) | 131.35 |
| sclk_right, MHz (120.28) | 177.30 | 184.81 | 179.82 | 186.95 |
| PHY A and B receive, MHz (125.02) | 215.89, 177.43 | 199.64, 136.95 | 204.42, 153.78 | 186.81, 191.17 |
| worst hold slack, ns | 0.41 | 0.41 | 0.41 | 0.41 |
| phase reference skew left, right, ns (1.69) | 0.29, 0.34 | 0.29, 0.34 | 0.28, 0.34 | 0.29, 0.34 |
| transmit groups, side buffers, ns (4.15) | 3.16, 2.33 | 3.20, 2.26 | 3.04, 2.38 | 3.06, 2.50 |
| pairing flags, ns (4.15) | 1.01, 0.76 | 1.07, 1.17 | 1.11, 0.92 | 0.79, 1.01 |
| board reset into the power-up reset, ns (7.99) | 4.05 | 4.00 | 3.98 | 3.84 |
| place and route, s | 3,706 | 3,621 | 3,440 | 3,660 |

```
pass     core_clock       nextpnr  136.65 MHz at  120.28 MHz, plan 120.250 MHz, our bound  136.65 MHz
FAIL     system_clock     nextpnr  118.89 MHz at  125.02 MHz, plan 125.007 MHz, our bound  118.53 MHz   (seed 3)
signoff: 1 failed   (seed 3)
```

No seed's worst core path starts at a deskew memory. Seeds 1 and 4 keep 3.4 and 0.9 % on the core clock, both on the eye sweep control of neighbor lane 24, from its tries and target_last registers, with 6.74 and 6.84 ns of routing. Seed 3's system clock path runs from port B's MDIO start-up counter through the 32-bit end compare and the frame launch into the management frame register's set input, 1.79 ns of cells and 6.62 ns of routing, with a detour to X87.

The placement picture of the committed seed is runs/release-1.2.1-placement.png (`flow/placement_png.py`), with the colour key of the release 1.2 record. Placement uses 63,000 TRELLIS_COMB (75 %).

## What failed or went unchecked

- The whole `make results` failed on the ooc part, whose misses are listed and whose netlists did not change.
- Seed 3 misses the system clock at 118.89 MHz on the MDIO start-up path. Registering that compare (run 16) cleared it, but lane 26's sweep control then failed the core clock on three seeds, and the region for the neighbor lanes (run 17) stalled, so the release keeps the RTL of this run.
- The coverage and the netlist cases ran with the bench of 9046742, before the per-crossing lane state.
- The core clock of seed 4 keeps 0.9 % in this run.
