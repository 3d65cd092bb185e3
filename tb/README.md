The top-level testbench runs the whole board, `l1mu_top` with the behavioural ECP5 primitives of `sim/ecp5`, in Verilator with timing. It drives every LVDS input as a serial 480 Mb/s lane, decodes every output lane back into words, and compares each crossing with the bit-exact model, which is linked into the simulation and called through DPI. The register bus is reached by forcing the host register port inside the top, because the Ethernet ports are not built in this release.

## Structure

| File | Content |
|---|---|
| `tb_top.sv` | board pins, lane pin driver loop, output monitor, host register port tasks and the host procedure |
| `stimulus.cpp` | crossing clock with drift, 30 lane drivers with skew, jitter and injected errors, payloads from the model's generator |
| `receiver.cpp` | output receivers that sample the nine lanes on the crossing-clock grid and find the word boundary |
| `bench.cpp` | table load list, expected outputs from `l1mu::process`, comparison, latency and coverage checks |
| `case.cpp` | case file reader and the tracks of host-visible state (LANE_ACTIVE, RUN, table contents) |
| `dpi.cpp` | DPI functions called from `tb_top.sv` |
| `run_cases.py` | runs every case as its own simulation process in parallel and prints one line per case |

## Host procedure

The host works as a board's host would, through the register map of the note "Data formats".

1. Release `board_reset_n` and wait until CLOCK_STATUS shows both PLLs locked, the core ready and the grid phase good. Check BOARD_ID and GEOGRAPHIC_ADDRESS.
2. Write ORBIT_LENGTH and EYE_DWELL (4 crossings unless the case says otherwise).
3. Clear RUN and load the window and momentum tables from the load file that the model writes (`tables.txt` in the case's output folder).
4. Wait until every driven lane is locked.
5. Read each lane's arrival from LANE_STATUS and write its read slot, the one whose start lies 2 to 5 unit intervals after the arrival. The fast-command lane's slot fixes the reference time.
6. Send RESYNC on the fast-command lane, wait for CORE_STATUS to show the counter set and no resync in progress, and wait for the lanes to be active.
7. Clear the counters, set RUN, and run the case's events while polling LANE_ACTIVE.
8. At the end, check that the error counters of every lane that no event touched are zero and that those lanes are still locked.

To keep CI short, most cases load only the momentum words that the case's crossings address. Every other word stays zero in the board and in the model's copy, so the comparison is still exact. The case `table_load_running` loads all 65,536 momentum words and the 128 window words.

## Stimulus

* The crossing clock has a nominal period of 25 ns and a sinusoidal period wander of 20 ppm over 2,500 crossings. The oscillator runs at 125 MHz.
* Each lane sends word n at the edge of crossing n plus its skew, which is given in unit intervals and may include whole crossings. Front-end skews are drawn from 0 to 6 UI, neighbor lanes arrive 3 crossings plus 0 to 11 UI later, and the fast-command lane has a skew of 8.5 UI. Every bit edge gets up to 8 ps of uniform jitter.
* Neighbor lanes carry the border pads of crossing n in the crossing they would reach us from a real neighbor, and mark the BC0 of the crossing they carry.
* The fast-command lane carries BC0 at orbit position 0, and RESYNC and L1A when the case asks.
* Errors are injected per lane: bit flips on a chosen word or on the next BC0 word, a shift by whole crossings, a phase step, and a stopped lane.

## Receivers and checks

The receivers measure the bit phase of each output lane from its transitions, sample every unit interval in its middle, and choose the word boundary that gives no frame errors. Crossing numbers come from the BC0 markers on each lane. A crossing is compared only when all nine words were found, inside the spans that the case marks as settled.

| Check | Fires when |
|---|---|
| `compare` | the nine payloads of a crossing equal no expected vector |
| `crossing_sequence` | a lane skips or repeats a crossing |
| `output_frame` | an output lane has frame errors at its best boundary, or never toggles |
| `output_bc0` | an output BC0 marker is missing or misplaced |
| `latency_limit` | a crossing takes more than 16 crossings from the last bit of its latest front-end word to the last bit of its sorter words |
| `latency_constant` | that latency differs from the first measured value by more than 0.25 UI |
| `reference_offset` | the last sorter bit does not end 45 core cycles after the reference time, within 1.5 UI |
| `register` | a register read or an error reply differs from what the case expects |
| `access` | the board refused an access that should succeed |
| `lock` | a wait for lock, resync or activity ran out of time |
| `coverage` | fewer than 90 % of the settled crossings were compared |
| `statistics` | the case's minimum of candidates, seeds, duplicates or edge candidates was not reached |
| `timeout`, `bench` | the simulation passed its time limit, or the bench could not run |

Where the host-visible state changes near a crossing, every combination of the possible states is expected. A LANE_ACTIVE value is taken to hold from the start of the previous different read to the end of the next different read. RUN and table writes are placed between the request and the reply of their write. Sorter words are expected zero while RUN is clear.

The reference time is computed from the fast-command word's last bit and the calibrated read slot, taking slot 0 to start at the crossing-clock edge at the pin.

## Case files

Cases are `key = value` files in `tests/cases/tb/`. In CI a key `ci_<key>` replaces `<key>`. Event times are counted from the moment RUN is set, as crossings or as `<orbits>o+<crossings>`, and each event waits for the one before it.

| Key | Meaning |
|---|---|
| `seed`, `muons`, `occupancy` | generator seed, mean muons per crossing and noise probability per pad |
| `tracks = edge` | keep only muons seeded at 0-7 or 56-63 with an M1 or M2 hit in a border pad |
| `orbit`, `run_orbits`, `run_crossings` | orbit length and the length of the run after RUN is set |
| `frontend_skew`, `neighbor_skew`, `neighbor_delay`, `fast_command_skew`, `lane_skew` | skews in UI, ranges as two values, `lane_skew = <lane> <UI>` for one lane |
| `drift_ppm`, `drift_crossings`, `jitter_ps` | crossing-clock wander and bit-edge jitter |
| `quiet_lanes`, `stopped_lanes` | lanes whose payload is forced to zero, and lanes that never toggle |
| `l1a_interval` | crossings between L1A commands |
| `momentum_load` | `used` (default), `sparse` (every non-zero word) or `full` |
| `eye_dwell`, `neighbor_read_delay`, `output_delay` | register settings written before the tables |
| `minimum_candidates`, `minimum_seeds`, `minimum_duplicates`, `minimum_edge_candidates` | statistics that the case must reach |
| `corrupt_expected`, `corrupt_latency`, `expect_fail` | planted faults and the checks that must fire on them |

| Event | Action |
|---|---|
| `flip <lane> <mask>`, `flip_bc0 <lane> <mask>` | XOR the mask into the lane's next word, or its next BC0 word |
| `shift <lane> <crossings>`, `phase <lane> <UI>`, `stop <lane>`, `start <lane>` | change a lane driver |
| `resync`, `host_resync` | RESYNC on the fast-command lane, or by CORE_CONTROL bit 1, and wait until it is done |
| `relock <lane>`, `soft_reset <bits>`, `restart` | relock request, SOFT_RESET write, and the bring-up after a core reset |
| `run <0 or 1>`, `write <address> <data> <error>`, `table_write <address> <data> <error>` | register writes, with the expected error reply |
| `compare <0 or 1>` | end or start a span of compared crossings |
| `expect <address> <mask> <value>`, `expect_counter <lane> <counter> <value> [at_least]`, `expect_table <address>` | register checks |
| `expect_locked`, `expect_active`, `wait_active`, `expect_arrival_step`, `expect_same_alignment`, `expect_read_slots` | lane status checks |

Register names of the register map may be used as addresses, and `busiest<k>` names the k-th most used momentum word of the case.

## Running

```
make -C tb ci            # every case in CI length, 8 in parallel
make -C tb full          # every case at full length
make -C tb case CASE=smoke MODE=full
```

`BUILD` (default `../build/tb`) holds the simulation and one folder per case with its log and table file. `MODEL_BUILD` names the model library's build folder.
