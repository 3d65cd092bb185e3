# Line coverage of every RTL file

`make -C tb coverage` runs every top-level case at CI length on a simulation built with Verilator's line coverage. Until now it printed each file's figure and judged only the total, which stood at 93.7 % while seven files stayed below 90 %. The target now fails when any file is below 90 %, with the lines that no input can reach taken from `tests/cases/tb/coverage_unreachable.txt`. The run below is at commit 872510a with the RTL of 177b88a, JOBS=4, and took 12 minutes 20 seconds with the build.

## Cause and fix

No case used ACCEPT_LATENCY or SPY_MATCH, read back SPY_CONTROL or SPY_STOP_DELAY, wrote a read-only register or reached an unmapped address, and none used the port override registers or MDIO_ACCESS. Much of the register bus's system block, the core block's error branches and the readout register decode were therefore never run.

* The case `register_map` reads and writes every register of the three blocks and expects the bus error of each write to a read-only register, of SPY_ROW writes, of SPY_ROW reads while recording and of unmapped addresses inside each range. It writes each port's override addresses equal to its geographic ones, so the host keeps its board.

The PHY model sent only good frames, or cut them by stopping its clock. The MAC receiver's error, discard and skip branches were never taken.

* The bench gains `phy_fault`, which sends the host's echo request again with a bad FCS, RX_ER on one byte, a chosen length, RX_DV falling early, a short preamble or a wrong start delimiter. The case `receive_faults` sends six frames that must be dropped, three that must be answered and two that must be skipped. The end check needs one echo reply for each kept frame and FRAMES_DROPPED equal to the dropped ones.

No access was ever in flight when the core clock stopped, so the bridge's refusal during its drain and its ready-lost timeout never ran.

* `clock_stop` can now stop the clock some crossings after the event. In `bridge_clock_stop` a 128-word block read of the window table is cut after 22 words with a bus error, which `read_block` now checks.

The nearest-hit encoder missed nine lines. All of them lie in the constant function that orders the offsets, which Verilator counts as lines but which runs only while the generate loop is elaborated. The run lines of the encoder were already covered. The case `nearest_hit` still tests the search directly with its own tables (key `table_file`, written by `nearest_hit_tables.py`) at 40 % pad occupancy. The bench counts the kept hits of the sent candidates in CI as 3,014 ties, 7,913 on a window edge, 7,126 in windows clipped at the extended vector and 1,186 in windows with every pad fired, and 12,444 fired seeds with an empty M1 or M2 window.

```
  94.0 %    109 of   116  ok  bus/core_bridge.v
  96.7 %     58 of    60  ok  ethernet/mac_receiver.v
 100.0 %     51 of    51  ok  ethernet/mac_transmitter.v  (8 unreachable)
 100.0 %     96 of    96  ok  readout/readout_registers.v
PASS  RTL line coverage 97.8 % (2548 of 2606 lines, 20 listed unreachable), every file at least 90 % required
```

## Results

| File | Before, 177b88a | After, 872510a | Unreachable lines listed |
|---|---|---|---|
| trigger/nearest_hit.v | 71.0 % (22 of 31) | 100.0 % (22 of 22) | 9 |
| readout/readout_registers.v | 80.2 % (77 of 96) | 100.0 % (96 of 96) | 0 |
| ethernet/mac_receiver.v | 83.3 % (50 of 60) | 96.7 % (58 of 60) | 0 |
| bus/register_bus.v | 84.7 % (172 of 203) | 100.0 % (202 of 202) | 1 |
| bus/core_bridge.v | 85.3 % (99 of 116) | 94.0 % (109 of 116) | 0 |
| ethernet/mac_transmitter.v | 86.4 % (51 of 59) | 100.0 % (51 of 51) | 8 |
| bus/core_registers.v | 88.6 % (171 of 193) | 100.0 % (191 of 191) | 2 |
| ethernet/frame_fifo.v | 98.3 % (57 of 58) | 100.0 % (58 of 58) | 0 |
| lanes/lane_receiver.v | 90.3 % (269 of 298) | 90.3 % (269 of 298) | 0 |
| ethernet/readout_packer.v | 90.9 % (80 of 88) | 90.9 % (80 of 88) | 0 |
| Whole RTL | 93.7 % (2,460 of 2,626), 26 cases | 97.8 % (2,548 of 2,606), 30 cases | 20 |

Every other file is at 94.8 % or more, and five files of wiring alone have no line to cover. All 30 cases pass in the coverage run.

## Unreachable lines

| File | Lines | Reason |
|---|---|---|
| trigger/nearest_hit.v | 9, the body of `order_position` | constant function, evaluated only for the localparam of each generate place |
| ethernet/mac_transmitter.v | 8, the TX_ER branch and the FLUSH state | the packet transmitter keeps transmit_valid high from first to last byte, since every source streams without a gap, and a system reset clears the transmitter and the MAC together |
| bus/core_registers.v | 2, the momentum read limit | the trigger path answers every momentum read a fixed few cycles after its strobe, and a core reset clears the register block with it |
| bus/register_bus.v | 1, the end of the 64-cycle hold | the system reset that a SOFT_RESET bit 0 brings two cycles later returns the bus to IDLE first |

## Checks seen to fail

* `make -C tb coverage-test` passes the good list and fails ten bad inputs, a file at 71.4 %, a file at 70.0 % without the list, a listed line that is hit, a text that is gone, ambiguous or no coverage point, an unparsed list line, an unreadable coverage line, a file with procedural code and no data, and a missing coverage file. With the covered line removed from its bad list, the self-test fails.
* The real data with `--minimum 100` fails on core_bridge, mac_receiver, packet_receiver and readout_packer among others, and without the list it fails on mac_transmitter (86.4 %) and nearest_hit (71.0 %).
* An RX_ER placed after the frame's end, which the bench takes for a drop while the board keeps the frame, fires `ethernet` twice (two echo replies for one expected, FRAMES_DROPPED 0 for 1 expected). A block read expected to end in a bus error with nothing to refuse it fires `register`. `nearest_hit` with a minimum of 100,000 full windows, or of 100,000 empty windows, fires `statistics`. A missing table file fires `bench`, and that simulation then ends with status -11 after its result line.

## Not covered or not checked

* mac_receiver lines 105 and 106, a frame meeting a full frame FIFO. It is reachable by flooding a port while a long request holds the packet buffer, and no case does so.
* core_bridge lines 138 to 142 and 180 and 181, the refusal while waiting for the previous acknowledge and the release timeout. They need the core clock to stop within a window of a few system cycles of one access. `bridge_clock_stop` hits the ready-lost timeout and the drain refusal, and a change of timing may move its stop into another phase of the access, which the per-file check would then report.
* readout_packer (8 lines), lane_receiver (29), register_protocol (8), record_builder (2), spy_control (1) and packet_receiver (1) keep their misses, all above 90 %, and we did not study them.
* `nearest_hit` sees only the two sent candidates of each crossing, so the kept hits of the other seeds show only through duplicate removal. Its statistics come from the model's records and not from the RTL.
* `make -C tb ci JOBS=4` at 48e1b8f passes all 30 cases in 7 minutes 59 seconds, with the longest case `table_load_running` at 224 s. The four new cases took 44, 34, 60 and 58 s (`register_map`, `receive_faults`, `bridge_clock_stop`, `nearest_hit`), about 25 s more at the CI's 8 jobs. We did not run the CI at 8 jobs.
* A coverage simulation built while a bench source was being edited came out newer than the edit and was not rebuilt, so our first run after the edit used the old bench. We deleted the binary and ran again for the figures above.
