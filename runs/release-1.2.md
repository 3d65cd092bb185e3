# Release 1.2

Release 1.2 adds the operation hardening of the specification: word checks and an error limit that mask, count and re-centre a bad lane on the board, a sweep tracker per side, the crossing clock guard and the PHY reset stretch. It also pins each output select beside its pad (run record "Run 14: output selects pinned beside their pads"). It is commit 9ccd02f. We cloned commit 8f294a2 afresh, pointed build/ at an emptied folder under /var/cache and ran `make results`, which runs CI first and then the models, the out-of-context units, the four seeds, the sizes, the long testbench cases, the readout rate, the coverage and the netlist cases, four at a time. Each part's log and verdict are in build/results. The seeds part failed on the place-and-route limit, so commit 9ccd02f raises the limit and becomes the release commit, and we ran that part again on a fresh clone of it. Between 8f294a2 and 9ccd02f the commits change the limit, the planted-fault table's parallelism (452c9a6), run records and documents, and no RTL, testbench or constraint.

## Wall time

| Part | Verdict | Wall time |
|---|---|---|
| ci (unit tests, lint, pins, synthesis, structural crossing check, pack, 72 top-level cases, 34 active planted faults, with JOBS 8) | pass | 3,054 s |
| model (both Murphi models) | pass | 388 s |
| sizes | pass | 7 s |
| ooc (slice, duplicate removal, 30 lanes, trigger path, Ethernet port, readout) | fail, on the trigger path and the Ethernet port | 2,434 s |
| seeds (four full-size seeds with the routed sign-off) | fail, all four seeds past the 45-minute limit | 2,714 s |
| tb-full (every case at full length) | pass | 3,593 s |
| rate (full-length readout run) | pass | 1,485 s |
| coverage | pass | 2,084 s |
| netlist (smoke and charge_window_random on the synthesized netlist) | pass | 3,776 s |
| whole `make results` | fail (ooc, seeds) | 9,264 s |

The ci part took three times its 955 s of release 1.1. The part calls `make ci` with the Makefile's default of 8 jobs where `.ci/run` passes the machine's 15, the top level runs 72 cases instead of 54, the lane, guard and stretch benches lengthen the unit tests, and the planted-fault table gained eleven rows, five of the nine active ones on the lane unit test of three to four minutes, run four at a time. Commit 452c9a6, after the release, runs the table eight at a time.

## Figures

| Sign-off item | Result in the release run |
|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes and packs | met, 72 of 72 cases pass at CI length, no listed miss |
| Synthesis | 56,008 LUT4 with carries (67.0 %), 43,146 FF, 102 DP16KD; 58,264 LUT-equivalents by unit against the customer's 52,700, the lane receivers 17,035 |
| Latency at most 16 crossings | met, 15.21 to 15.55 crossings from the last input bit over the 72 cases, the low end in reference_trim_moved_arrival, whose fast-command arrival the case moves |
| Full-length runs show the stated rates | met, readout 16.70 MB/s against 15 MB/s over 828,926 compared crossings; 72 of 72 cases pass at full length |
| Every clock met, hold too, on the committed seed and one other, all four reported | met on seeds 1, 2 (committed) and 3 in the rerun on 9ccd02f; seed 4 misses the core clock at 117.19 MHz |
| Every crossing listed, synchronized and bounded in the routed delays | met on all four seeds, transmit groups 3.07 to 3.38 ns and board reset 3.68 to 4.01 ns; structural check in CI |
| Every port on its pin with its I/O standard | met, 81 ports checked against the Trellis database in CI |
| Line coverage of 90 % | met, 98.8 % (2,826 of 2,860 lines), lowest file readout_packer.v at 90.9 %, 11 lines listed as unreachable |
| Netlist smoke test passes, CHARGE_WINDOWS set | met with the PHY configuration check left out, smoke 19,024 crossings and charge_window_random 15,241 crossings compared, latency 15.511 and 15.515 crossings, readout records matched |
| Four-state run shows no unknown control output | met, in CI |
| Bitstream packs | met on seeds 1, 2 and 3, the passing seeds |
| Murphi models | met, register protocol 4,561,716 states in 260 s, core bridge 9,074,800 states in 111 s |
| Planted faults | met, 34 active rows caught, 4 equivalent rows listed, runner self-test 4 of 4 |
| Out of context at a third above the clock | slice 171.0 to 181.2 MHz, duplicate removal 171.5 to 182.2 MHz, 30 lanes 165.65, 171.61 and 182.68 MHz, readout 176.6 to 185.2 MHz core and 196.9 to 203.6 MHz system; missed on the trigger path (164.2, 153.1 and 157.1 MHz against 160) and on the Ethernet port's system clock (174.28, 164.91 and 157.80 MHz against 167) |

The seeds part failed because all four seeds ran past the 45-minute place-and-route limit. They routed while the out-of-context units, the long cases, the rate run and the coverage run shared the machine, and seed 2's router still had 27,677 arcs to route after 1,021 s of routing, where run 14 finished its routing in 862 s. No seed stalled in the legaliser. Commit 9ccd02f raises the limit to 90 minutes and changes nothing else that the part runs, so 9ccd02f is the release commit for the seeds part, which we ran again alone (`make seeds`) on a fresh clone of it with an empty build folder. The rerun passed in 3,235 s, with seeds 1, 2 and 3 passing and seed 4 missing the core clock, and each seed's sign-off report is the same file as in run 14.

Seeds of the full-size run (static placer, one thread each). Every stage key of the rerun equals that of run 14, and the routed designs and sign-off reports are the same.

| Item | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 121.14 | 130.38 | 124.66 | 117.19 (fail) |
| system_clock, MHz (125.02) | 137.04 | 132.86 | 139.33 | 138.22 |
| sclk_right, MHz (120.28) | 179.82 | 195.47 | 187.06 | 191.90 |
| PHY A and B receive, MHz (125.02) | 208.29, 204.92 | 211.86, 197.98 | 209.42, 182.98 | 208.55, 189.57 |
| worst hold slack, ns | 0.41 | 0.33 | 0.41 | 0.41 |
| phase reference skew left, right, ns (1.69) | 0.29, 0.60 | 0.28, 0.34 | 0.28, 0.53 | 0.29, 0.34 |
| transmit groups, side buffers, ns (4.15) | 3.07, 2.76 | 3.38, 2.54 | 3.20, 2.60 | 3.34, 2.25 |
| pairing flags, ns (4.15) | 1.26, 0.92 | 0.98, 1.17 | 1.12, 1.13 | 1.00, 1.23 |
| board reset into the power-up reset, ns (7.99) | 3.84 | 3.68 | 3.84 | 4.01 |
| place and route in the rerun, s | 2,616 | 2,457 | 2,479 | 2,628 |

```
pass     core_clock       nextpnr  130.38 MHz at  120.28 MHz, plan 120.250 MHz, our bound  129.25 MHz
pass     system_clock     nextpnr  132.86 MHz at  125.02 MHz, plan 125.007 MHz, our bound  132.86 MHz
pass     core_clock -> sclk_right transmit groups into the gearboxes: 36 endpoints, delay  3.38 ns (bound 4.15), skew -0.15 to -0.15 ns (limit 4.15), with skew  3.23 ns, hold side  1.21 ns
signoff: 0 failed
```

The placement picture of the committed seed is runs/release-1.2-placement.png (`flow/placement_png.py`). Each logic tile takes the colour of the unit with the most cells in it.

| Colour | Unit |
|---|---|
| orange | lane receivers |
| red | lane transmitters |
| blue | seed-and-search slices |
| purple | duplicate removal |
| light blue | trigger path registers and output delay |
| yellow | readout and packer |
| teal | Ethernet ports A and B |
| grey | register bus and core bridge |
| olive | core registers |
| green | timing unit |
| black | clocking |
| light grey | other cells |

Placement uses 62,824 TRELLIS_COMB (75 %), 43,146 TRELLIS_FF and 102 DP16KD.

## What failed or went unchecked

- The whole `make results` failed in 9,264 s on the ooc part, whose misses are listed, and on the seeds part, whose four seeds ran past the 45-minute limit. The seeds part passed when run again on 9ccd02f.
- Seed 4 misses the core clock at 117.19 MHz on the border path from a left lane's deskew memory to the transmitters' held registers, as run 14 did (runs/pnr-14-pad-pins.md).
- The out-of-context trigger path meets 160 MHz on one seed of three, as in release 1.1. The Ethernet port's system clock meets 167 MHz on one seed of three (174.28 MHz) where release 1.1 met on two. The worst path of seeds 2 and 3 now runs from the MAC's dropped-frame counter reset register into the packet transmitter's header registers, 1.40 ns of cells and 4.66 and 4.93 ns of routing. We have not worked on it.
- The ci part ran 3,054 s against the 20 minutes that CI aims at, with the causes above.
- LANE_ACTIVE is still taken per lane between sparse reads with windows of known causes, not per crossing from the readout or spy rows (README, known issues).
