# Release 1.2.3

Release 1.2.3 keeps the function of release 1.2 and mends four lane faults seen at the board's pins (run record "Run 20: lane mends laid out, register bus busy flags through two registers").

- A lane refuses a lock one bit late while the alignment one bit earlier stays clean, and tries that alignment. Lane 29 locked late before in about one installation phase in twelve.
- The transmitters take each word whole in its load slot, and the search tap takes a lane's gate once per search crossing. A gate change no longer tears a border word, and the readout rows carry the words sent.
- A locked lane judges its markers by parity alone, so a flipped frame bit before BC0 counts one frame and one parity error and never unlocks the lane.
- The early and search BC0 flags follow the counter from its first set after a core reset, so a resync shortly after a BC0 keeps that crossing's marker on the sorter words.

The register bus takes its busy flags through two registers, which the new layout needed for the system clock. The 30 lanes' out-of-context target now fails on any missed seed. It is commit 914e964.

We cloned commit 914e964 afresh, with no build folder, and ran `make results`, which runs CI first and then the models, the out-of-context units, the four seeds, the sizes, the long testbench cases, the readout rate, the coverage and the netlist cases, four at a time. Each part's log and verdict are in build/results. The seeds part placed and routed the same netlist as run 20b and gave the same figures on every seed.

## Wall time

| Part | Verdict | Wall time |
|---|---|---|
| ci (unit tests, lint, pins, synthesis, structural crossing check, pack, 76 top-level cases, 37 active planted faults, with JOBS 8) | pass | 1,250 s |
| model (both Murphi models) | pass | 239 s |
| sizes | pass | 3 s |
| ooc (slice, duplicate removal, 30 lanes, trigger path, Ethernet port, readout) | fail, on the trigger path and the Ethernet port | 1,297 s |
| seeds (four full-size seeds with the routed sign-off) | pass, every seed | 2,029 s |
| tb-full (every case at full length) | pass | 2,566 s |
| rate (full-length readout run) | pass | 939 s |
| coverage | pass | 1,619 s |
| netlist (smoke and charge_window_random on the synthesized netlist) | pass | 2,236 s |
| whole `make results` | fail (ooc) | 4,802 s |

## Figures

| Sign-off item | Result in the release run of 914e964 |
|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes and packs | met, 76 of 76 cases pass at CI length, no listed miss |
| Synthesis | 56,660 LUT4 with carries (67.7 %), 43,383 FF, 102 DP16KD; 58,916 LUT-equivalents by unit against the customer's 52,700, the lane receivers 17,667 |
| Latency at most 16 crossings | met, 14.99 to 15.55 crossings from the last input bit over the 76 cases, 15.21 and up in all but fast_command_lock_alignment |
| Full-length runs show the stated rates | met, readout 16.70 MB/s against 15 MB/s over 828,926 compared crossings; 76 of 76 cases pass at full length |
| Every clock met, hold too, on the committed seed and one other, all four reported | met on all four seeds |
| Every crossing listed, synchronized and bounded in the routed delays | met on all four seeds, transmit groups 3.02 to 3.42 ns, load slots 3.25 to 3.68 ns, right delay-line controls 2.52 to 2.87 ns and board reset 3.67 to 3.95 ns; structural check in CI |
| Every port on its pin with its I/O standard | met, 81 ports checked against the Trellis database in CI |
| Line coverage of 90 % | met, 98.8 % (2,864 of 2,898 lines), lowest file readout_packer.v at 90.9 %, lane_receiver.v 99.0 %, 11 lines listed as unreachable |
| Netlist smoke test passes, CHARGE_WINDOWS set | met with the PHY configuration check left out, smoke 19,024 crossings and charge_window_random 15,241 crossings compared, latency 15.511 and 15.515 crossings, readout records matched |
| Four-state run shows no unknown control output | met, in CI |
| Bitstream packs | met on all four seeds |
| Murphi models | met, register protocol 4,561,716 states in 177 s, core bridge 9,074,800 states in 58 s |
| Planted faults | met, 37 active rows caught, 4 equivalent rows listed, runner self-test 4 of 4; the lane benches' new checks and the bus bench's busy checks fail on their planted runs in the unit tests |
| Out of context at a third above the clock | slice 171.0 to 181.2 MHz, duplicate removal 171.5 to 182.2 MHz, readout 176.6 to 185.2 MHz core and 196.9 to 203.6 MHz system, 30 lanes 181.82, 173.37 and 167.00 MHz; missed on the trigger path (164.2, 153.1 and 157.1 MHz against 160) and on the Ethernet port's system clock (161.37, 160.95 and 161.58 MHz against 167) |

Seeds of the release run (static placer, one thread each).

| Item | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 130.29 | 131.15 | 129.68 | 125.27 |
| system_clock, MHz (125.02) | 141.64 | 127.26 | 130.98 | 128.47 |
| sclk_right, MHz (120.28) | 181.69 | 184.33 | 169.95 | 191.98 |
| PHY A and B receive, MHz (125.02) | 207.94, 188.75 | 217.34, 188.47 | 217.20, 175.84 | 202.96, 195.89 |
| worst hold slack, ns | 0.33 | 0.41 | 0.20 | 0.33 |
| phase reference skew left, right, ns (1.69) | 0.29, 0.40 | 0.29, 0.60 | 0.29, 0.34 | 0.28, 0.40 |
| transmit groups, load slots, side buffers, ns (4.15) | 3.42, 3.59, 2.53 | 3.23, 3.53, 2.81 | 3.34, 3.68, 2.50 | 3.02, 3.25, 3.10 |
| right delay-line MOVE and DIRECTION, ns (4.15) | 2.87 | 2.69 | 2.85 | 2.52 |
| pairing flags, ns (4.15) | 0.97, 1.18 | 0.78, 0.97 | 0.78, 0.96 | 0.92, 0.94 |
| board reset into the power-up reset, ns (7.99) | 3.85 | 3.67 | 3.95 | 3.67 |

```
pass     core_clock       nextpnr  125.27 MHz at  120.28 MHz, plan 120.250 MHz, our bound  125.27 MHz   (seed 4)
pass     system_clock     nextpnr  127.26 MHz at  125.02 MHz, plan 125.007 MHz, our bound  126.84 MHz   (seed 2)
signoff: 0 failed   (each seed)
seed 3: 167.00 MHz, nextpnr status 0, met   (30 lanes out of context)
```

The worst core paths run from the core reset synchronizer into a lane's rescan logic on seeds 1 and 2 and from the core registers' lane select into their read data on seeds 3 and 4. The worst system path of every seed runs from the register bus address into the write target's reset through the busy decode. The committed seed 2 keeps 9.0 % on the core clock and 1.5 % on the system clock by our bound, and the lowest core seed keeps 4.1 %.

The placement picture of the committed seed is runs/pnr-20-placement.png (`flow/placement_png.py`), the same placement as run 20b, with the colour key of the release 1.2 record. Placement uses 63,468 TRELLIS_COMB (75 %).

## What failed or went unchecked

- Main adds after 914e964 a fix of the bench's readout check, which matched the first record after RUN with an accept answered before RUN when the two shared an orbit position, and the case border_relock_together, which relocks eight border lanes at once. The release run did not run them. The CI run of the landing commit does.

- The whole `make results` failed on the ooc part. The trigger path and the Ethernet port are listed misses with the same figures as release 1.2.2, since neither unit's RTL changed.
- The committed seed's system clock keeps 1.5 % by our bound, on the busy decode of port B.
- At full length the bench counted losses by the lag mismatch rule that it could not trace to a cause, two in command_drops and one in counter_clear, as in release 1.2.2. lossy_network shows its three at both lengths.
- The hold slack of 0.20 ns on seed 3 is at the LOADN input of front-end lane 14's I/O logic, in nextpnr's model with zero clock-network delay.
