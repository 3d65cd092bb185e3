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
| `coverage_summary.py` | RTL line coverage from the merged Verilator coverage of all cases |

## Host procedure

The host works as a board's host would, through the register map of the note "Data formats".

1. Release `board_reset_n` and wait until CLOCK_STATUS shows both PLLs locked, the core ready and the grid phase good. Check BOARD_ID and GEOGRAPHIC_ADDRESS.
2. Write ORBIT_LENGTH and EYE_DWELL (4 crossings unless the case says otherwise).
3. Clear RUN and load the window and momentum tables from the load file that the model writes (`tables.txt` in the case's output folder).
4. Wait until every driven lane is locked.
5. Read each lane's arrival a from LANE_STATUS and write its read slot r. For the fast-command lane, 4r lies 2 to 5 unit intervals after a, which fixes the reference time. A data lane gets the slot whose distance d = (4r - a) mod 12 is farthest from the margin limits 2 and 10, so a later eye search that moves its word by one unit interval cannot raise a margin error.
6. Send RESYNC on the fast-command lane, wait for CORE_STATUS to show the counter set and no resync in progress, and wait for the lanes to be active.
7. Clear the counters, set RUN, and run the case's events while polling LANE_ACTIVE.
8. At the end, check that the error counters of every lane that no event touched are zero and that those lanes are still locked.

Most cases load only the momentum words that their crossings address, because a full load takes 7.5 ms of simulated time. Every other word stays zero in the board and in the model's copy, so the comparison is still exact. The cases `table_load_running` (CI and full) and `smoke` (full only) load all 65,536 momentum words and the 128 window words.

## Stimulus

* The crossing clock has a nominal period of 25 ns and a sinusoidal period wander of 20 ppm over 2,500 crossings. The oscillator runs at 125 MHz.
* Each lane sends word n at the edge of crossing n plus its skew, which is given in unit intervals and may include whole crossings. Front-end skews are drawn from 0 to 6 UI, neighbor lanes arrive 3 crossings plus 0 to 11 UI later, and the fast-command lane has a skew of 8.5 UI. Every bit edge gets up to 8 ps of uniform jitter.
* Neighbor lanes carry the border pads of crossing n in the crossing they would reach us from a real neighbor, and mark the BC0 of the crossing they carry.
* The fast-command lane carries BC0 at orbit position 0, L1A every `l1a_interval` crossings, and RESYNC or EVENT_COUNTER_RESET when the case asks.
* Errors are injected per lane: bit flips on a chosen word or on the next BC0 word, a shift by whole crossings, a phase step, and a stopped lane. The crossing clock can be stopped for a number of crossings, which holds every input pin low.
* Words that a stopped lane does not send are given to the model as zero pads.

## Receivers and checks

The receivers measure the bit phase of each output lane from its transitions, sample every unit interval in its middle, and choose the word boundary that gives no frame errors. Crossing numbers come from the BC0 markers on each lane, so a compared span needs at least one orbit. A crossing is compared only when all nine words were found inside the spans that the case marks as settled.

| Check | Fires when |
|---|---|
| `compare` | the nine payloads of a crossing equal no expected vector |
| `crossing_sequence` | a lane skips or repeats a crossing |
| `output_frame` | an output lane has frame errors at its best boundary, or never toggles |
| `output_bc0` | an output BC0 marker is missing or misplaced |
| `latency_limit` | a crossing takes more than 16 crossings from the last bit of its latest front-end word to the last bit of its sorter words |
| `latency_constant` | that latency differs from the first measured value by more than 0.25 UI |
| `reference_offset` | the last sorter bit does not end 45 core cycles after the reference time, within 1.5 UI |
| `border_timing` | the last bit of a crossing's border words, plus the specification's 3-cycle cable, reaches a neighbor less than 2 UI before that neighbor's search tap reads it, NEIGHBOR_READ_DELAY crossings after the reference time |
| `register` | a register read or an error reply differs from what the case expects |
| `access` | the board refused an access that should succeed |
| `lock` | a wait for lock, resync or activity ran out of time |
| `coverage` | fewer than 90 % of the settled crossings were compared |
| `statistics` | the case's minimum of candidates, seeds, duplicates or edge candidates was not reached |
| `timeout`, `bench` | the simulation passed its time limit, or the bench could not run |

Where the host-visible state changes near a crossing, every combination of the possible states is expected. A LANE_ACTIVE value is taken to hold from the start of the previous different read to the end of the next different read. RUN and table writes are placed between the request and the reply of their write. Sorter words are expected zero while RUN is clear.

Our neighbors are modelled with a fixed delay, so the border check stands in for the loop through a real neighbor that runs this firmware. Front-end lanes that a shift, phase or stop event touches are left out of the latency start. The reference time is computed from the fast-command word's last bit and the calibrated read slot, taking slot 0 to start at the crossing-clock edge at the pin. The PLL model puts the real phase reference within about a unit interval of that edge, hence the 1.5 UI allowance, which still catches an error of one core cycle (4 UI). An access to the core block that starts while the core is down must end with an error within 4 system cycles, as the interface specification gives it.

## Case files

Cases are `key = value` files in `tests/cases/tb/`. In CI a key `ci_<key>` replaces `<key>`. Event times are counted from the moment RUN is set, as crossings or as `<orbits>o+<crossings>`, and each event also waits for the one before it.

| Key | Meaning |
|---|---|
| `seed`, `muons`, `occupancy` | generator seed, mean muons per crossing and noise probability per pad |
| `tracks = edge` | keep only muons seeded at 0-7 or 56-63 with an M1 or M2 hit in a border pad |
| `orbit`, `run_orbits`, `run_crossings` | orbit length (3,564 by default) and the length of the run after RUN is set |
| `frontend_skew`, `neighbor_skew`, `neighbor_delay`, `fast_command_skew`, `lane_skew` | skews in UI, ranges as two values, `lane_skew = <lane> <UI>` for one lane |
| `drift_ppm`, `drift_crossings`, `jitter_ps` | crossing-clock wander and bit-edge jitter |
| `quiet_lanes`, `stopped_lanes` | lanes whose payload is forced to zero, and lanes that never toggle |
| `l1a_interval` | crossings between L1A commands |
| `momentum_load` | `used` (default), `sparse` (every non-zero word) or `full` |
| `eye_dwell`, `neighbor_read_delay`, `output_delay` | register settings written before the tables |
| `minimum_candidates`, `minimum_seeds`, `minimum_duplicates`, `minimum_edge_candidates` | statistics that the case must reach |
| `corrupt_expected`, `corrupt_drop`, `corrupt_latency` | planted faults, each `<crossing after RUN> <value>`: flip bit 0 of the expected word of tx lane value, lose the received word of tx lane value, or add value UI to the crossing's sorter and border times |
| `expect_fail` | the checks that must fire, and no others, for the case to pass |

| Event | Action |
|---|---|
| `flip <lane> <mask>`, `flip_bc0 <lane> <mask>` | XOR the mask into the lane's next word, or its next BC0 word |
| `shift <lane> <crossings>`, `phase <lane> <UI>`, `stop <lane>`, `start <lane>` | change a lane driver |
| `clock_stop <crossings>` | stop the crossing clock and every lane |
| `resync`, `host_resync` | RESYNC on the fast-command lane, or by CORE_CONTROL bit 1, and wait until it is done |
| `event_counter_reset`, `expect_accepts` | EVENT_COUNTER_RESET on the fast-command lane, and a check of ACCEPT_COUNT against the L1A sent since |
| `relock <lane>`, `soft_reset <bits>`, `restart` | relock request, SOFT_RESET write, and the bring-up after a core reset or clock loss |
| `run <0 or 1>`, `write <address> <data> <error>`, `table_write <address> <data> <error>` | register writes, with the expected error reply |
| `compare <0 or 1>` | end or start a span of compared crossings |
| `expect <address> <mask> <value>`, `expect_counter <lane> <counter> <value> [at_least]`, `expect_table <address>`, `expect_refused <address>` | register checks |
| `expect_locked`, `expect_active`, `wait_active`, `expect_arrival_step`, `expect_same_alignment`, `expect_read_slots` | lane status checks |

Register names of the register map may be used as addresses, and `busiest<k>` names the k-th most used momentum word of the case.

## Cases

| Case | What it shows |
|---|---|
| `smoke` | muons and noise at all 64 seeds, L1A counting, two orbits in CI and eight at full length |
| `crowded_duplicates` | six muons and 3 % noise per crossing, at least 100 crossings whose second candidate is changed by duplicate removal |
| `resync_latency` | the fast-command lane and lane 7 move one unit interval later, relock and resync, then a second resync by register, all at one latency |
| `orbit_wrap` | two wraps of the 3,564-crossing orbit with front-end skews of 0 to 9 UI and spread neighbor skews, no crossing lost or repeated |
| `quiet_lane_lock` | lanes 0 and 13 carry no pads, lock at the same bit alignment as lanes of equal skew, and no phantom pad reaches the outputs |
| `bc0_bit_error` | a missing and a false BC0 marker each count one parity error and unlock nothing |
| `table_load_running` | full table load, writes while stopped take effect, writes while running are refused and change nothing |
| `edge_seeds` | tracks at seeds 0-7 and 56-63 with border hits, at least 100 such candidates |
| `lane_shift` | lane 9 two crossings late unlocks by the marker rule, relocks out of the deskew range and stays masked, and once back in time is aligned again after the next resync |
| `lane_stop` | lane 15 stops, unlocks and is masked, then relocks when it runs again |
| `read_slot_power_up` | a core reset keeps the read slots and the latency |
| `right_side_phase` | neighbor phases spread over the unit interval, then moved by half a unit interval and relocked |
| `clock_loss` | the crossing clock stops for 800 crossings, the register bus keeps answering, core accesses are refused, and the board returns to its latency |
| `checker_self_test` | planted faults make `compare`, `crossing_sequence`, `latency_constant`, `latency_limit`, `reference_offset`, `border_timing` and `register` fire |

## Running

```
make -C tb ci            # every case in CI length
make -C tb full          # every case at full length
make -C tb coverage      # RTL line coverage over the CI cases
make -C tb netlist       # smoke case on the synthesized netlist of the flow
make -C tb case CASE=smoke MODE=full
```

The netlist run converts the flow's `l1mu_top.json` (`NETLIST_JSON`) to Verilog with yosys and simulates it on the yosys ECP5 cell models and the primitive models of `sim/ecp5`. There some host wires of the top are only aliases of the tie-off cells, so the bench forces the cells' outputs (`host_idle`) as well.

`BUILD` (default `../build/tb`) holds the simulations and one folder per case with its log and table file. `MODEL_BUILD` names the model library's build folder, and `JOBS` the number of cases run at once.
