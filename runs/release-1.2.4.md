# Release 1.2.4

Release 1.2.4 keeps the function of release 1.2 and mends two lane faults seen at the board's pins (run record "Run 21: late-twin count, failing-word chain, alignment command registered").

- A lane refuses a lock whose payload bit 9 kept its value on fewer than eight words of the orbit, and the fast-command lane also one whose closing marker lacks the BC0 command. One link error on the true alignment during the late attempt no longer lets lane 29 lock one bit late.
- A word also fails when the two words before it failed their own checks. A lane whose input sticks high no longer delivers its word at orbit position 0 as ten fired pads, and lane 29 no longer decodes every fast command from it.

The lane registers its alignment changes as a command, which the 30 lanes needed out of context. It is commit 6a435ad.

We cloned commit 6a435ad afresh, with no build folder, and ran `make results`, which runs CI first and then the models, the out-of-context units, the four seeds, the sizes, the long testbench cases, the readout rate, the coverage and the netlist cases, four at a time. Each part's log and verdict are in build/results. The seeds part placed and routed the same netlist as run 21b and gave the same sign-off report on every seed.

## Wall time

| Part | Verdict | Wall time |
|---|---|---|
| ci (unit tests, lint, pins, synthesis, structural crossing check, pack, 81 top-level cases, 37 active planted faults, with JOBS 8) | pass | 1,168 s |
| model (both Murphi models) | pass | 185 s |
| sizes | pass | 3 s |
| ooc (slice, duplicate removal, 30 lanes, trigger path, Ethernet port, readout) | fail, on the trigger path and the Ethernet port | 936 s |
| seeds (four full-size seeds with the routed sign-off) | pass, every seed | 1,441 s |
| tb-full (every case at full length) | pass | 1,917 s |
| rate (full-length readout run) | pass | 727 s |
| coverage | pass | 1,177 s |
| netlist (smoke and charge_window_random on the synthesized netlist) | pass | 1,677 s |
| whole `make results` | fail (ooc) | 3,781 s |

## Figures

| Sign-off item | Result in the release run of 6a435ad |
|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes and packs | met, 81 of 81 cases pass at CI length, no listed miss |
| Synthesis | 56,618 LUT4 with carries (67.7 %), 43,684 FF, 102 DP16KD; 58,874 LUT-equivalents by unit against the customer's 52,700, the lane receivers 17,657 |
| Latency at most 16 crossings | met, 14.99 to 15.55 crossings from the last input bit over the 81 cases, 15.21 and up in all but fast_command_lock_alignment and late_twin_link_error |
| Full-length runs show the stated rates | met, readout 16.70 MB/s against 15 MB/s over 828,926 compared crossings; 81 of 81 cases pass at full length |
| Every clock met, hold too, on the committed seed and one other, all four reported | met on all four seeds |
| Every crossing listed, synchronized and bounded in the routed delays | met on all four seeds, transmit groups 2.97 to 3.32 ns, load slots 3.22 to 3.38 ns, right delay-line controls 2.45 to 2.90 ns and board reset 3.68 to 3.92 ns; structural check in CI |
| Every port on its pin with its I/O standard | met, 81 ports checked against the Trellis database in CI |
| Line coverage of 90 % | met, 98.9 % (2,879 of 2,911 lines), lowest file readout_packer.v at 90.9 %, lane_receiver.v 99.0 %, 11 lines listed as unreachable |
| Netlist smoke test passes, CHARGE_WINDOWS set | met with the PHY configuration check left out, smoke 19,024 crossings and charge_window_random 15,241 crossings compared, latency 15.511 and 15.515 crossings, readout records matched |
| Four-state run shows no unknown control output | met, in CI |
| Bitstream packs | met on all four seeds |
| Murphi models | met, register protocol 4,561,716 states in 136 s, core bridge 9,074,800 states in 44 s |
| Planted faults | met, 37 active rows caught, 4 equivalent rows listed, runner self-test 4 of 4; the word-check bench's chain faults and every word check fail on their planted runs in the unit tests |
| Lane 29 lock in its late-twin phase, EYE_DWELL 64, orbit 3,564 | met, 890.96 to 975.63 us after the core leaves reset over ten orbit phases, against 1 ms (lane bench, in CI) |
| Out of context at a third above the clock | slice 171.0 to 181.2 MHz, duplicate removal 171.5 to 182.2 MHz, readout 176.6 to 185.2 MHz core and 196.9 to 203.6 MHz system, 30 lanes 170.04, 175.04 and 161.76 MHz; missed on the trigger path (164.2, 153.1 and 157.1 MHz against 160) and on the Ethernet port's system clock (161.37, 160.95 and 161.58 MHz against 167) |

Seeds of the release run (static placer, one thread each). Where our bound from the routed delays lies below nextpnr's figure, it is given after the slash.

| Item | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 139.02 / 135.46 | 140.92 / 133.60 | 132.43 / 132.07 | 122.74 |
| system_clock, MHz (125.02) | 138.93 / 138.41 | 127.96 / 126.66 | 130.68 | 134.99 / 134.75 |
| sclk_right, MHz (120.28) | 200.04 | 180.51 | 170.68 | 204.16 |
| PHY A and B receive, MHz (125.02) | 197.90, 176.90 | 208.72, 168.15 | 208.46, 166.69 | 203.87, 197.63 |
| worst hold slack, ns | 0.33 | 0.41 | 0.20 | 0.41 |
| phase reference skew left, right, ns (1.69) | 0.29, 0.34 | 0.28, 0.53 | 0.29, 0.34 | 0.29, 0.34 |
| transmit groups, load slots, side buffers, ns (4.15) | 2.97, 3.25, 2.45 | 3.32, 3.38, 2.75 | 3.12, 3.22, 2.57 | 3.27, 3.38, 2.59 |
| right delay-line MOVE and DIRECTION, ns (4.15) | 2.45 | 2.66 | 2.70 | 2.90 |
| pairing flags, ns (4.15) | 1.28, 0.76 | 0.93, 0.92 | 0.97, 0.94 | 1.55, 1.18 |
| board reset into the power-up reset, ns (7.99) | 3.68 | 3.92 | 3.68 | 3.82 |

```
pass     core_clock       nextpnr  122.74 MHz at  120.28 MHz, plan 120.250 MHz, our bound  122.74 MHz   (seed 4)
pass     system_clock     nextpnr  127.96 MHz at  125.02 MHz, plan 125.007 MHz, our bound  126.66 MHz   (seed 2)
signoff: 0 failed   (each seed)
seed 3: 161.76 MHz, nextpnr status 0, met   (30 lanes out of context)
```

The worst core paths run from the core reset synchronizer into lane 17's rescan logic on seeds 3 and 4, from the output delay line into the spy match on seed 1 and from the core registers' lane select into their read data on seed 2. The worst system path of every seed runs from the register bus address into the bus's read hold or write target. The committed seed 2 keeps 11.1 % on the core clock and 1.3 % on the system clock by our bound, and the lowest core seed keeps 2.0 %.

The placement picture of the committed seed is runs/pnr-21-placement.png (`flow/placement_png.py`), the same placement as run 21b, with the colour key of the release 1.2 record. Placement uses 63,414 TRELLIS_COMB (75 %).

## What failed or went unchecked

- The whole `make results` failed on the ooc part. The trigger path and the Ethernet port are listed misses with the same figures as release 1.2.3, since neither unit's RTL changed.
- Seed 4's core clock limit, 40.91 MHz as a crossing clock, lies inside the crossing clock guard's band of 39.0 to 41.0 MHz. The delivered seed 2 holds to 44.53 MHz.
- The committed seed's system clock keeps 1.3 % by our bound, on port B's busy decode.
- The bench counted losses by the lag mismatch rule that it could not trace to a cause: lossy_network three at both lengths, command_drops two and counter_clear one at full length, as in release 1.2.3, and the three new stuck-lane cases five or six each at both lengths. Every one of them lies before the host's resync, in the read-slot calibration.
- The hold slack of 0.20 ns on seed 3 is at the MOVE input of front-end lane 4's I/O logic, in nextpnr's model with zero clock-network delay.
- The planted faults of the late-twin refusal (`make twin-faults`) are not part of the release run.
- Main adds after 6a435ad documents and a change of comment lines in lane_receiver.v with the same line count. The synthesized netlist of 59b62ca is byte-identical to the release's once build paths are removed, and the CI dry run of 59b62ca (`.ci/run` on a fresh clone with an empty HOME, 15 jobs) passed in 1,063 s with 81 of 81 cases and 37 planted rows caught.
