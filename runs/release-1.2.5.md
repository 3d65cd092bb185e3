# Release 1.2.5

Release 1.2.5 keeps the function of release 1.2 and mends one lane fault seen at the board's pins (run record "Run 22: late-twin refusal by the alignment one bit earlier, register bus decode").

- A lane refuses a lock as one bit late only when its own words, read one bit earlier, fail their frame or parity check on fewer than eight words of the orbit. The fast-command lane also refuses a lock whose closing marker lacks the BC0 command. A front-end lane whose payload bit 9 toggles on every crossing locks again at its true alignment, and one link error on the true alignment still does not let a lane lock late.
- The register bus registers its upper-address compare together with the address, which the system clock needed on seeds 1 and 2 with the lane mend laid out. Every access keeps its cycle count.

It is commit 51d75f0.

We cloned commit 51d75f0 afresh, with no build folder, and ran `make results`, which runs CI first and then the models, the out-of-context units, the four seeds, the sizes, the long testbench cases, the readout rate, the coverage and the netlist cases, four at a time. Each part's log and verdict are in build/results. The seeds part placed and routed the same netlist as run 22c and gave the same sign-off report on every seed.

## Wall time

| Part | Verdict | Wall time |
|---|---|---|
| ci (unit tests, lint, pins, synthesis, structural crossing check, pack, 82 top-level cases, 37 active planted faults, with JOBS 8) | pass | 1,455 s |
| model (both Murphi models) | pass | 211 s |
| sizes | pass | 5 s |
| ooc (slice, duplicate removal, 30 lanes, trigger path, Ethernet port, readout) | fail, on the trigger path and the Ethernet port | 1,219 s |
| seeds (four full-size seeds with the routed sign-off) | pass, every seed | 1,998 s |
| tb-full (every case at full length) | pass | 2,538 s |
| rate (full-length readout run) | pass | 937 s |
| coverage | pass | 1,584 s |
| netlist (smoke and charge_window_random on the synthesized netlist) | pass | 2,256 s |
| whole `make results` | fail (ooc) | 4,930 s |

Every testbench case ran 15 to 20 % longer than in the release 1.2.4 run on the same kind of machine with nothing else running, 5,073 s against 4,203 s summed over the CI cases. We have not found a cause in the design or the bench, which added one case of 45 s.

## Figures

| Sign-off item | Result in the release run of 51d75f0 |
|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes and packs | met, 82 of 82 cases pass at CI length, no listed miss |
| Synthesis | 57,166 LUT4 with carries (68.3 %), 43,746 FF, 102 DP16KD; 59,422 LUT-equivalents by unit against the customer's 52,700, the lane receivers 17,791 |
| Latency at most 16 crossings | met, 14.99 to 15.55 crossings from the last input bit over the 82 cases, 15.21 and up in all but fast_command_lock_alignment and late_twin_link_error |
| Full-length runs show the stated rates | met, readout 16.70 MB/s against 15 MB/s over 828,926 compared crossings; 82 of 82 cases pass at full length |
| Every clock met, hold too, on the committed seed and one other, all four reported | met on all four seeds |
| Every crossing listed, synchronized and bounded in the routed delays | met on all four seeds, transmit groups 3.04 to 3.37 ns, load slots 3.28 to 3.88 ns, right delay-line controls 2.65 to 2.94 ns and board reset 3.65 to 4.09 ns; structural check in CI |
| Every port on its pin with its I/O standard | met, 81 ports checked against the Trellis database in CI |
| Line coverage of 90 % | met, 98.9 % (2,886 of 2,918 lines), lowest file readout_packer.v at 90.9 %, lane_receiver.v 99.0 %, register_bus.v 100 %, 11 lines listed as unreachable |
| Netlist smoke test passes, CHARGE_WINDOWS set | met with the PHY configuration check left out, smoke 19,024 crossings and charge_window_random 15,241 crossings compared, latency 15.511 and 15.515 crossings, readout records matched |
| Four-state run shows no unknown control output | met, in CI |
| Bitstream packs | met on all four seeds |
| Murphi models | met, register protocol 4,561,716 states in 154 s, core bridge 9,074,800 states in 50 s |
| Planted faults | met, 37 active rows caught, 4 equivalent rows listed, runner self-test 4 of 4; the word-check bench's planted run fails all 60 checks and the odd orbit's all 6 in the unit tests |
| Lane lock with payload bit 9 toggling | met, case lane_bit9_toggle at both lengths, word-check bench runs 6 of 6 and 4 of 4 |
| Lane 29 lock in its late-twin phase, EYE_DWELL 64, orbit 3,564 | met, 890.96 to 975.63 us after the core leaves reset over ten orbit phases, against 1 ms (lane bench, in CI) |
| Out of context at a third above the clock | slice 171.0 to 181.2 MHz, duplicate removal 171.5 to 182.2 MHz, readout 176.6 to 185.2 MHz core and 196.9 to 203.6 MHz system, 30 lanes 182.92, 165.07 and 174.83 MHz; missed on the trigger path (164.2, 153.1 and 157.1 MHz against 160) and on the Ethernet port's system clock (161.37, 160.95 and 161.58 MHz against 167) |

Seeds of the release run (static placer, one thread each). Where our bound from the routed delays lies below nextpnr's figure, it is given after the slash.

| Item | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 120.44 | 122.62 | 123.55 | 130.43 |
| system_clock, MHz (125.02) | 138.91 / 137.32 | 141.04 | 145.84 / 142.31 | 144.84 |
| sclk_right, MHz (120.28) | 184.71 | 182.95 | 180.28 | 184.03 |
| PHY A and B receive, MHz (125.02) | 206.19 / 191.28, 186.19 | 209.21 / 196.00, 200.40 / 188.79 | 225.48 / 210.22, 200.04 | 219.59 / 207.00, 169.69 |
| worst hold slack, ns | 0.33 | 0.41 | 0.41 | 0.41 |
| phase reference skew left, right, ns (1.69) | 0.28, 0.60 | 0.28, 0.34 | 0.29, 0.34 | 0.29, 0.34 |
| transmit groups, load slots, side buffers, ns (4.15) | 3.29, 3.88, 2.18 | 3.04, 3.44, 2.18 | 3.04, 3.28, 2.56 | 3.37, 3.65, 2.33 |
| right delay-line MOVE and DIRECTION, ns (4.15) | 2.94 | 2.65 | 2.70 | 2.66 |
| pairing flags, ns (4.15) | 1.39, 0.97 | 1.04, 0.78 | 1.05, 0.78 | 1.12, 1.11 |
| board reset into the power-up reset, ns (7.99) | 3.65 | 3.98 | 3.68 | 4.09 |

```
pass     core_clock       nextpnr  120.44 MHz at  120.28 MHz, plan 120.250 MHz, our bound  120.44 MHz   (seed 1)
pass     core_clock       nextpnr  122.62 MHz at  120.28 MHz, plan 120.250 MHz, our bound  122.62 MHz   (seed 2)
signoff: 0 failed   (each seed)
seed 2: 165.07 MHz, nextpnr status 0, met   (30 lanes out of context)
```

The worst core paths of seeds 1 to 3 run from the core reset synchronizer into a left lane's rescan or sweep logic, and on seed 4 from lane 26's side buffer into its failing flag. The worst system paths run from the register bus address into its write target or read hold on seeds 2 and 3, in port A's packet receiver on seed 1 and in the core bridge on seed 4. The committed seed 2 keeps 1.9 % on the core clock and 12.8 % on the system clock, and seed 1 keeps 0.13 % on the core clock.

The placement picture of the committed seed is runs/pnr-22-placement.png (`flow/placement_png.py`), the same placement as run 22c, with the colour key of the release 1.2 record. Placement uses 63,990 TRELLIS_COMB (76 %).

## What failed or went unchecked

- The whole `make results` failed on the ooc part. The trigger path and the Ethernet port are listed misses with the same figures as release 1.2.4, since neither unit's RTL changed.
- The core clock keeps 1.9 % on the delivered seed 2 and 0.13 % on seed 1. As crossing clocks their limits of 40.87 and 40.15 MHz lie inside the crossing clock guard's band of 39.0 to 41.0 MHz, so those images would run between their limit and 41.0 MHz without a trip.
- The ci part took 1,455 s, over the 20 minutes that CI aims at. A CI dry run of 639a296 (`.ci/run` on a fresh clone with an empty HOME, 15 jobs) passed in 1,203 s, 82 of 82 cases, with the netlist part of this run beside it.
- The bench counted losses by the lag mismatch rule that it could not trace to a cause: lossy_network three at both lengths, command_drops two and counter_clear one at full length, the three stuck-lane cases five or six each and lane_bit9_toggle six at both lengths. Every one of them lies before the host's resync, in the read-slot calibration.
- The planted faults of the late-twin refusal (`make twin-faults`) are not part of the release run. They were run at 2b18866 on the lane RTL that this release keeps.
