# Reference trim ends on the installation's divider phase

We ran the top-level testbench at CI length on the RTL of main at cf88587 with the host procedure of commit c0512dc and the cases of aa6b114. `make -C tb ci JOBS=4` ran all 48 cases in 14 minutes 49 seconds. 47 passed and `receive_delay_edge` failed as its listed miss. The before runs used the testbench of cf88587 on the same RTL, through `run_cases.py --mode ci`. At ba0db20, which leaves the Ethernet model alone between table blocks when no trim runs, `reference_trim_late_other`, `reference_trim_both_phases`, `reference_trim_arrival_fault` and `smoke` gave the same results again.

## Cause and fix

With the reference on a window edge the restart loop holds either divider phase when scan mode is set, and the scan centres whichever it holds. `reference_trim_late_other` set scan mode 10 us later than `reference_trim_late`, kept the other phase at REFERENCE_PHASE +8 and sent its words 2 UI early. The grid verdicts look the same for both phases, and so does the chosen position. `reference_trim_early` also ends at +8, on the wanted phase.

The host now reads the fast-command arrival once the lane has locked and compares it with the installation's arrival modulo 4 UI (interface specification, section "Reference phase and receive delays"). On the other phase it moves the reference 16 steps toward the scan's start, restarts both dividers and reads the arrival again, which must lie 2 UI from the first. The testbench derives the installation's arrival, 7, from the fast-command skew of 8.5 UI. The check runs on the other port beside the table load, and the load waits only while the move and the restart hold the core in reset. That cost `reference_trim_late_other` 9.9 us of load time (812.6 us against 802.7 us) and put RUN 30 crossings later, inside the loaded span, so its case file stays as it was.

```
bench: phase scan 1: 15 common positions, chose position 24, REFERENCE_PHASE +8
bench: phase check: fast-command arrival 5 is the other divider phase's, moving REFERENCE_PHASE -16 to -8 and restarting both dividers
bench: phase check: fast-command arrival 7 at REFERENCE_PHASE -8, the installation's divider phase (arrival 7 modulo 4)
bench: trim 1 ended at 1175964 ns at REFERENCE_PHASE -8 with 1 move to the wanted phase
```

`reference_trim_both_phases` trims one board twice. The first trim starts as in `reference_trim_late` and moves nothing. The case then moves the reference 16 steps later, where only the other phase passes, and the second trim starts from there.

```
bench: phase scan 1 from REFERENCE_PHASE -8 to +23, left  .........GGGGGGGGGGGGGGG........
bench: phase scan 1: 15 common positions, chose position 16, REFERENCE_PHASE +8
bench: phase check: fast-command arrival 5 is the other divider phase's, moving REFERENCE_PHASE -16 to -8 and restarting both dividers
bench: phase check: fast-command arrival 7 at REFERENCE_PHASE -8, the installation's divider phase (arrival 7 modulo 4)
bench: trim 2 ended at 2681312 ns at REFERENCE_PHASE -8 with 1 move to the wanted phase
```

`reference_trim_arrival_fault` gives the host an installation arrival of 6, and `phase_scan` fired as planted.

```
bench: FAIL phase_scan: fast-command arrival 7 at REFERENCE_PHASE 0 matches neither divider phase of the installation arrival 6
bench: FAIL phase_scan: trim 1 made 0 moves, expected 1
```

## Results

| Case | Procedure | Trim ends at | Moves | Fast-command arrival, read slot | Latency, crossings | Last sorter bit after R + 45 cycles | Result |
|---|---|---|---|---|---|---|---|
| `reference_trim_late_other` | cf88587 | +8 | | 5, 2 | 15.3797 to 15.3798 | -9.953 to -9.951 UI | fails `latency_expected`, `reference_offset` |
| `reference_trim_late_other` | c0512dc | -8 | 1 | 7, 0 | 15.5464 to 15.5465 | 0.047 to 0.049 UI | pass |
| `reference_trim_both_phases` | cf88587 | -8, then +8 | | 7, 0, then 5 with slot 0 kept | 1716.7131 | 20414.048 UI | fails 10 checks, `compare` and `register` among them |
| `reference_trim_both_phases` | c0512dc | -8, then -8 | 0, then 1 | 7, 0 | 15.5464 to 15.5465 | 0.047 to 0.049 UI | pass |
| `reference_trim_nominal` | c0512dc | 0 | 0 | 7, 0 | 15.5464 to 15.5465 | 0.047 to 0.049 UI | pass |
| `reference_trim_early` | c0512dc | +8 | 0 | 7, 0 | 15.5464 to 15.5465 | 0.047 to 0.049 UI | pass |
| `reference_trim_late` | c0512dc | -8 | 0 | 7, 0 | 15.5464 to 15.5465 | 0.047 to 0.049 UI | pass |

The arrival check took 158 to 197 us after a scan that kept the wanted phase, most of it the lock of the fast-command lane. With a move it took 368 to 426 us, two locks. `trim_self_test` and `reference_late_untrimmed` fired their planted checks as before.

## What failed or went unchecked

* The branch for an arrival that is still the other phase's after the move, or not 2 UI from the first, never ran and has no planted fault. It shares the judgement of the arrival with the branch that `reference_trim_arrival_fault` makes fire.
* In `reference_trim_late_other` the core reset of the move cost 17 of the records sent before RUN, so the case's throughput line reads 14.45 MB/s against 16.93 MB/s before. The line is no check in CI cases, and no record check fired.
* `scan_moves` is checked at the end of each trim, so a trim that a case lists but never reaches goes unchecked there. Such a case fails on its own events.
* Line coverage, the full-length cases and the netlist run were not repeated, and the RTL is unchanged.
