# Top-level testbench, run 5: charge-dependent windows and the run gate

We ran the top-level testbench with the support for SEARCH_CONTROL and the six new cases on the RTL as each part landed, then every CI case at 913619f, the merge of main at cad131d (`make -C tb ci JOBS=4`, Verilator 5.046), and again at cc8e95a after the trigger path closure (`JOBS=2`). All 54 cases passed both times, with no listed miss left, and the new cases gave the same figures. The whole planted-fault table ran at cc8e95a, and every active row was caught.

## Run gate

The bench took RUN as any value that the host's writes allowed from a crossing's edge to 17 crossings later, which reached the release 1.0 point in the last cycle before the output. The specification now takes RUN at the search crossing start, R + 21 core cycles, and gives the row's RUN bit the same flag. The bench places that start seven crossings after the reference time of its `reference_offset` check and, in RTL runs, reads RUN inside the design, so a crossing has two possible RUN values only when RUN changes within that core cycle and 2 UI on either side. A write also took effect, in the bench's view, anywhere from the previous write's request on, so a whole run between two writes accepted both values. RUN, table and SEARCH_CONTROL writes now take effect between their own request and reply.

On release 1.0's trigger path (main at 4f7470f with the register and model changes, before the engine landed) `table_load_running` failed `compare` at its first RUN clear, because the board still took RUN at the output:

```
bench: FAIL compare: crossing 225145 (orbit position 613): tx5 got 0x000 expected 0x010 tx6 got 0x000 expected 0x1ff
bench: FAIL compare: crossing 225146 (orbit position 614): tx5 got 0x000 expected 0x211 tx6 got 0x000 expected 0x1d1 tx7 got 0x000 expected 0x304 tx8 got 0x000 expected 0x0e8
```

With the engines of the charge-window branch the same case passed. The readout unit still took a row's RUN bit in grid slot 0 of the sorter load's crossing, and `search_control`, which records the spy memory across a RUN clear, failed on the first row between the two points:

```
bench: FAIL spy: no trigger crossing from 50239 to 50381 fits the spy rows, at best 50323 with 57 rows, row 121 (crossing 50444): flags 390-395 read 0x20, expected 0x20 with RUN as set then
```

The RTL was changed at cad131d to hand the run gate's flag to the readout, and the case passed. Every record's RUN-low flag is now also checked against RUN at its accepted crossing's search start.

## Charge-dependent windows

The cases load tables from `charge_window_tables.py`, in which every index pair of a seed and set has its own pT code and the charge bit names the set, so a wrong kept hit or a wrong set changes the sent word. Directed crossings carry one muon's pads alone, and the others come from the generator with noise. The set-choice figures count the sent candidates of the CI run at 913619f.

| Case | Compared crossings | Set 1 | Both sets | By M1 | By M2 (set 1) | Tied | Far side | Outside, wrapped | Wall time |
|---|---|---|---|---|---|---|---|---|---|
| `charge_window_sides` | 6,413 | 1,597 | 2,631 | 799 | 346 (157) | 1,486 | 1,069 | 0, 0 | 38 s |
| `charge_window_ties` | 6,376 | 2,424 | 5,331 | 1,739 | 1,720 (958) | 1,872 | 843 | 0, 0 | 38 s |
| `charge_window_borders` | 6,376 | 1,975 | 7,982 | 3,215 | 1,186 (540) | 3,581 | 586 | 0, 0 | 48 s |
| `charge_window_non_covering` | 6,425 | 2,467 | 1,271 | 844 | 168 (27) | 259 | 611 | 4,960, 1,893 | 31 s |
| `search_control` | 32,571 | 13,918 | 14,718 | 4,136 | 5,565 (4,284) | 5,017 | 11,809 | 0, 0 | 83 s |
| `charge_window_random` | 9,257 | 1,385 | 423 | 254 | 33 (11) | 136 | 304 | 0, 0 | 64 s |

`charge_window_borders` kept 3,892 hits in a winning window clipped at the extended vector. In `search_control` 14,324 sent crossings would have changed under the other CHARGE_WINDOWS setting, 41 compared crossings and 13 record and spy rows had RUN changed between the search start and the sorter load, and 128 spy rows across a RUN clear matched the model.

Two inputs showed that the checks fire, both with the bench of 00fba76 on the engine branch's RTL. With `--set charge_windows=0` the host clears the bit and the model follows, so every crossing compares, and `charge_window_ties` and `charge_window_non_covering` failed `statistics` on every set-choice minimum. With the M1 tie taken out of the engine's set choice in a local copy (`m1_same` without `m1_equal`, not committed), `charge_window_ties` and `charge_window_random` failed `compare`, first on the review's case:

```
bench: FAIL compare: crossing 43264 (orbit position 496): tx5 got 0x00c expected 0x11d tx6 got 0x14a expected 0x04a
```

## Netlist

`make netlist` at 913619f synthesized the board, built the netlist simulation in 442 s and ran `smoke` and `charge_window_random` side by side in 837 and 792 s, 25 min 51 s in all. Both passed.

```
PASS  charge_window_random   791.9 s  readout throughput 69.27 MB/s; compared 9257 crossings; latency 15.5149 to 15.5150 crossings
PASS  smoke                  836.5 s  readout throughput 69.27 MB/s; compared 13016 crossings; latency 15.5112 to 15.5113 crossings
```

The netlist's `charge_window_random` gave the same compared crossings and set choices as the RTL run, 1,385 sent candidates from set 1 and 423 with both sets.

## Full length

The six new cases ran once at full length on the simulation of cc8e95a (`run_cases.py --mode full`, four jobs). Five passed. `charge_window_random` fired `statistics`, because RUN came at crossing 264,338 and the bench had loaded the momentum words for RUN at 260,023 with a margin of 3,964 crossings:

```
bench: FAIL statistics: RUN set at crossing 264338, but the momentum words loaded are those of crossings 256059 to 278243
```

Its readout datagrams every 97 crossings share port A with the calibration, which then takes about 150 us longer than the estimate, as in `smoke`. The case set that allowance for CI only. With `calibration_us = 250` at both lengths the estimate is crossing 266,426, RUN came at 264,338 again, and the case passed in 233 s with 19,756 crossings compared. The CI setting is unchanged.

## Results

| Check | Before | After |
|---|---|---|
| RUN of a crossing | any host-visible value from its edge to 17 crossings later | the design's RUN at its search crossing start, R + 21 cycles, within a core cycle and 2 UI |
| A RUN or table write | from the previous write's request to the next write's reply | from its request to the next write's reply |
| Row's RUN bit | spy rows only, same window as the sorter words | spy rows and every record's RUN-low flag, at the search crossing start |
| CI cases | 46 in the release record, 44 passing and 2 listed misses | 54 at 913619f and at cc8e95a, all passing, 24 min 1 s at cc8e95a on two jobs with the build |
| Planted faults | 14 rows | 27 rows, M15 to M27 added, 11 active and caught, M17 and M20 equivalent, the whole table 25 passed, 0 failed and the self-test 4 of 4 at cc8e95a in 12 min 14 s on two processes |

## What failed or went unchecked

* The netlist keeps no name for RUN, so `make netlist` knows RUN from the host's writes only and cannot see the run gate to the cycle.
* The bench has no check of its own that SEARCH_CONTROL writes from two ports are ordered by the bus grant. The register bench covers both orders on one and on two ports.
* `charge_window_random` loads 35 % of the momentum uses of its span within the CI budget of 1,600 us, so many of its crossings carry no candidate.
* The slice bench checks the engines, and the planted-fault rows take it as their check. The top-level cases were not run on those mutants.
