# Trigger path out of context at 160 MHz

We place and route the whole trigger path (eight slices, duplicate removal, border select, run gate and output delay) alone on the LFE5U-85F, speed grade 8, CABGA554, with nextpnr-ecp5 0.11.1 in out-of-context mode at 160 MHz. The run is repeated with `make -C rtl/trigger/tests/dup trigger-ooc`, which synthesizes with `synth_ecp5 -nowidelut` and places one seed with the static placer on one thread. Synthesis takes about 105 s and place and route about 7 minutes a seed. We ran two seeds side by side with `TRIGGER_SEEDS="1 2"`.

## Pipeline depths

The board sends the last sorter bit exactly 45 core cycles after the reference time. The receive, neighbor exchange and transmit paths take about 26 of them, so the trigger path may take at most 19 cycles from crossing_start at the search tap to the first cycle of the sorter word. OUTPUT_DELAY adds whole crossings on top.

| Path | Before (a0107c2) | After |
|---|---|---|
| Pad register, search tap to slice crossing_start | 1 | 1 |
| Slice, crossing_start to records_valid | 10 | 9 |
| Duplicate removal, records_valid to valid | 8 | 7 |
| Run gate, delay line and tap register | 2 | 1 |
| Search tap to the first cycle of the sorter word, OUTPUT_DELAY = 0 | 21 | 18 |
| Early tap to the first cycle of the neighbor payload | 2 | 1 |

With 18 cycles the paths add up to about 44 of the 45 cycles, and OUTPUT_DELAY and the load slot take up the rest. Each step of OUTPUT_DELAY adds 3 cycles. The trigger path testbench checks both depths, the BC0 flags, the run gate and delays of 0, 1, 3 and 15 crossings with the real slices.

We took the four cycles as follows.

- Each momentum table block reads through its own output register, and the fabric register after it is gone. The window index now leaves the nearest-hit encoder with the position, so the table read starts one cycle earlier. The slice loses one cycle.
- The duplicate removal reads the slices' record registers directly. The first round of four records lies beside its slice, so no input register of its own is needed.
- The run gate, the delay line and its tap share one register stage. The tap register loads only with the crossing's valid pulse and takes the new word itself as tap 0.
- The border path keeps only the neighbor payload register, which the placer can set between the receivers and the transmitters.

The slice and the duplicate removal take their depth as a parameter, and elaboration stops in Yosys and in Verilator when it differs from the pipeline. The unit test `make -C rtl/trigger/tests/dup latency-check` shows both tools refusing a wrong value.

## Runs

Run 1 is the earlier record, with the unregistered block read port as the worst path:

```
clk-to-q   4.10  4.10  slice[3].search.copy_b.block[2].words.0.0.DOA4
routing    3.09  7.19  slice[3].search.copy_b.block[2].read_a[4]
```

In run 2 the block output register brought the clock-to-output down to 0.74 ns. The worst path then ran from the block through the OR join and the zero-pT test, three LUT levels, to the clear of the record and into the slot 1 delay register, with 5.42 ns of routing:

```
Info:   clk-to-q  0.74  0.74 Source slice[3].search.copy_a.block[1].words.DOA2
Info:      setup  0.00  6.88 Source slice[3].search.record_delay_1_TRELLIS_FF_Q_2.M
Info: 1.46 ns logic, 5.42 ns routing
Info: Max frequency for clock 'clock': 145.36 MHz (FAIL at 160.00 MHz)
```

In run 3 the engine hands out its record uncleared with an accept flag. Slots 0 and 1 wait uncleared, and the record register clears a rejected record when it loads. The two worst paths moved into the table loads, which the slices share once synthesis merges their identical loader registers and window decoders:

```
Info:   clk-to-q  0.40  0.40 Source slice[6].search.load_address_TRELLIS_FF_Q_11.Q
Info:    routing  2.29  2.69 Net slice[0].search.load_address[11] (94,59) -> (113,37)
Info:      setup  0.44  6.31 Source slice[0].search.copy_a.block[0].words.RSTA
Info: Max frequency for clock 'clock': 158.44 MHz (FAIL at 160.00 MHz)

Info:      logic  0.29  3.67 Source slice[0].search.m1_high_CCU2C_S1_2$CCU2_COMB1.F
Info:    routing  3.35  7.02 Net slice[0].search.decoded_entry[11] (55,71) -> (91,38)
Info: Max frequency for clock 'clock': 142.47 MHz (FAIL at 160.00 MHz)
```

In run 4 each slice decodes the block write strobes into a register, so the block's write enable and reset come from registers through at most one LUT. The decoded window entry is registered before it is written, so the shared decoder no longer drives a route across the device.

Run 4 still misses the target on both seeds, by 0.14 ns and 0.57 ns. Seed 1 ends in the index subtraction of an M1 nearest-hit encoder, the path that is also the worst of the slice alone. Seed 2 ends in the slot 2 records, where the zero-pT test after the OR join drives the clear of the record register:

```
Info:   clk-to-q  0.40  0.40 Source slice[1].search.engine[1].search.m1_nearest.group_found_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  6.39 Source slice[1].search.engine[1].search.m1_nearest.index_TRELLIS_FF_Q_3.DI
Info: 1.85 ns logic, 4.54 ns routing
Info: Max frequency for clock 'clock': 156.40 MHz (FAIL at 160.00 MHz)

Info:   clk-to-q  0.72  0.72 Source slice[1].search.copy_a.block[1].words.DOB2
Info:      setup  0.29  6.82 Source slice[1].search.records_TRELLIS_FF_Q_208.LSR
Info: 1.90 ns logic, 4.91 ns routing
Info: Max frequency for clock 'clock': 146.60 MHz (FAIL at 160.00 MHz)
```

We stopped here. The fixes we would try next are these.

- Subtract the window's first bit number from each group's position in the first stage of the nearest-hit encoder, beside its priority encoder, so that the second stage only selects. This costs a 5-bit and a 4-bit subtraction for each group of eight pads.
- Give the zero-pT test its own cycle for the slot 2 records. This costs one cycle of latency and brings the path back to 19 cycles. Keeping a nonzero flag for every table word would avoid the cycle but needs 16 more DP16KD.

| Run | RTL | LUT4 | CCU2C | FF | TRELLIS_COMB | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|---|---|---|---|
| 1 | a0107c2, 21 cycles | 23,001 | 1,737 | 22,746 | 28,037 | 139.0 | | block read port to its register |
| 2 | b2b2fd6, 18 cycles | 23,105 | 1,717 | 19,425 | 28,081 | 145.4 | | block output through the zero-pT test |
| 3 | records cleared at collection, not committed | 22,759 | 1,745 | 19,473 | 27,819 | 158.4 | 142.5 | table write strobe, window decoder |
| 4 | 41f3ad7, 18 cycles | 22,803 | 1,729 | 19,552 | 27,815 | 156.4 | 146.6 | nearest-hit index, zero-pT clear of slot 2 |

Frequencies are the routed Fmax in MHz. Every run uses 64 DP16KD.

## Run 5

Run 5 takes both fixes that run 4 named, and neither costs a cycle (commit ebe03bf).

- Each group of eight pads in the nearest-hit encoder subtracts the window's first bit number beside its priority encoder, with the bound registered one stage earlier. The second stage only selects the index of the first group with a hit.
- The slot 2 records are cleared by the engine's candidate flag, a register, and no longer by the zero-pT test after the block output. A slot 2 record that the table rejects keeps its other fields beside a zero pT code. The duplicate removal already drops zero-pT records from the pad compare and the second tournament, and it now sends a first winner with a zero pT code as an all-zero word. The duplicate removal test gives half of its empty records random fields with a zero pT code, and the slice test counts a zero-pT record as empty.

All three seeds meet 160 MHz. The worst path of each now lies in the duplicate removal, from the first winner's pads or a second-round winner to the pad compare, with 4.3 to 5.0 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source removal.first_round_three.winner_TRELLIS_FF_Q_24.Q
Info:    routing  2.63  3.03 Net removal.eligible_TRELLIS_FF_Q_13_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[0] (90,23) -> (117,41)
Info:      setup  0.00  6.24 Source removal.eligible_TRELLIS_FF_Q_41.DI
Info: Max frequency for clock 'clock': 160.13 MHz (PASS at 160.00 MHz)
```

| Run | RTL | LUT4 | CCU2C | FF | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| 4 | 41f3ad7, 18 cycles | 22,803 | 1,729 | 19,552 | 27,815 | 156.4 | 146.6 | | nearest-hit index, zero-pT clear of slot 2 |
| 5 | ebe03bf, 18 cycles | 25,655 | 2,368 | 21,355 | 32,797 | 164.5 | 163.5 | 160.1 | first winner's pads to the pad compare |

The per-group subtraction costs 4,982 logic cells and 1,803 flip-flops over the 24 engines, 18 % of the trigger path. Seed 3 meets the target by 0.1 %, so the path keeps no margin of its own beyond the third above the core clock.

## Not met or not checked

- Run 4 missed 160 MHz on both seeds. Run 5 meets it on three seeds, the third by 0.1 %.
- Paths from the input ports and to the output ports are not timed out of context. The pads, the table strobes and output_delay arrive from registers in the full design, and the sorter and neighbor payloads go to the transmitters.
- The report gives only the worst path of each seed, so the margin of the other paths is not known.
- Table writes only happen while RUN is zero, so the load paths could be multicycle, but nextpnr times them as single-cycle paths and we keep them so.
- Hold time was not checked.
- The DP16KD instance is simulated through a behavioural model, and the synthesized netlist was not simulated.

## Run 6

The release 1.0 run of ab7f4f8 missed 160 MHz on all three seeds, with 157.31, 155.11 and 159.24 MHz. Between run 5 (ebe03bf) and the release only 4f9ffcf touched the trigger path, and it gave the nearest-hit encoder's combinational group select a loop variable of its own. Its netlist differs from run 5's by 9 LUT4 and 8 CCU2C (25,664 against 25,655 LUT4, 2,376 against 2,368 CCU2C, 21,355 flip-flops in both), and none of the three worst paths runs through the encoder. All three lie in logic that ebe03bf left as it was, where run 5 kept 0.1 % on its third seed. The release run therefore shows the spread of the placement on paths without margin, and we fixed the paths themselves.

- Seed 1, the first winner's pads through five LUT levels to the eligible flags. In 655536d the two pad matches are registered apart and joined with a held nonzero flag in the second tournament's first round. From run 7 C on the eligible flags are registered again, with the nonzero flag held beside the items and keeps on the two pad matches, so the winner's route to the 64 compares meets three LUT levels.
- Seed 2, the slice's slot register through a shared decoder into every engine's slot multiplexers. Each engine counts the slots itself. A counter feeds back on itself, so synthesis cannot merge the copies.
- Seed 3, an engine's entry register through six LUT levels of the window mask. Window entries only change while the trigger is stopped, so each engine takes the entry of the next slot a cycle early and registers the thermometer codes of its bounds in the slot's own cycle. The mask stage is left with the AND of the hits and the codes.

Run 6 (655536d) meets 160 MHz on two seeds. Seed 1 misses by 0.14 ns in the second tournament's last round, a compare chain and three LUT levels with 4.6 ns of routing. The duplicate removal meets 172.7 to 178.8 MHz alone.

```
Info:   clk-to-q  0.40  0.40 Source removal.second_round_two[2].group.winner_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.39 Source removal.second_round_three.winner_TRELLIS_FF_Q_7.DI
Info: 1.81 ns logic, 4.58 ns routing
ERROR: Max frequency for clock 'clock': 156.52 MHz (FAIL at 160.00 MHz)
```

## Run 7, charge windows

Release 1.1 adds the charge-dependent M1 and M2 windows (specification, section "Charge-dependent windows"), and trigger_path takes RUN and the new input charge_windows at the crossing start. RUN gates the crossing's sorter words 17 cycles later, and each slice holds its copy of CHARGE_WINDOWS through the crossing's three slots. The latency stays at 45 cycles with 18 in the trigger path. The slice alone meets 160 MHz (record "Search slice out of context at 160 MHz"), and the whole path took eight runs to meet it.

- A, ef470c5, 129.2 to 141.8 MHz. Synthesis had merged the CHARGE_WINDOWS registers of all 24 engines into one, whose route crossed the device in 4.68 ns. A keep on the signal does not stop the merge, and a keep on the process does. The run also showed the pad matches of 655536d feeding the second tournament's first round through one more LUT, and the set choice joining the M1 and M2 encoders after the equal-distance test.
- B, not committed, 130.1 to 146.1 MHz. The window table's shared write decoder now drove 66 clock enables per seed. The run gate, a register now where it was an untimed input port before, drove the whole output delay line from 4.4 ns away.
- C, 9f884e3, 127.3 to 156.0 MHz. Each seed's write strobe is its own register, the run gate is kept in five copies, and the encoders register the kept side and hit of each set. Seeds 2 and 3 ended in the set choice, and its LUTs sat 30 to 50 columns from both encoders of the engine, which the placer sets far apart, M1 near the M1 pads and M2 near the M2 pads.
- D, ed71d92, 148.1 to 156.3 MHz. The set choice is made twice, beside each station's indices, each from the other station's kept copy of its standing. Every seed now ends in an encoder's select stage.
- D', not committed, 139.7 to 152.3 MHz. A keep on the range test of the hit above gave each kept flag one LUT after the chains. One seed ended in the shared table decoder and one in a 3.55 ns route from an engine's M2 thermometer codes to its M2 encoder, and the keep went again.
- E, 1f5ff55, 148.8 to 154.9 MHz. The zero-width selects of the shared table decoder follow its adder and compare.
- F, 8e54d20, 154.1 to 158.2 MHz. The encoders register the membership and distance flags straight from their carry chains, and each set choice forms the kept hits in its own cycle. Seeds 1 and 3 end in an encoder's select stage, three LUT levels where synthesis built one select bit from another, and seed 2 in the first tournament's last round.
- G, 65d43e4, 161.7 to 167.3 MHz, met on three seeds. Each group of the encoders registers whether it is the nearest group with a hit, and the select became one AND-OR level per bit. Seeds 1 and 3 end in those flags, from the M1 search register or the mask codes through the mask and the OR of the nearer groups, and seed 2 in the duplicate removal's first round.

Run F, seed 1, and run G, seeds 3 and 2:

```
Info:   clk-to-q  0.40  0.40 Source slice[3].search.engine[2].search.m1_nearest.above_found_1_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.49 Source slice[3].search.engine[2].search.m1_nearest.standing_TRELLIS_FF_Q_2.M
Info: 1.91 ns logic, 4.58 ns routing
ERROR: Max frequency for clock 'clock': 154.13 MHz (FAIL at 160.00 MHz)

Info:   clk-to-q  0.40  0.40 Source slice[1].search.engine[0].search.m1_mask.low_group_above_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.18 Source slice[1].search.engine[0].search.m1_nearest.above_first_1_TRELLIS_FF_Q_3.DI
Info: 1.48 ns logic, 4.71 ns routing
Info: Max frequency for clock 'clock': 161.71 MHz (PASS at 160.00 MHz)

Info:   clk-to-q  0.40  0.40 Source slice[6].search.records_TRELLIS_FF_Q_197.Q
Info:      setup  0.00  5.98 Source removal.first_round_one[13].group.winner_TRELLIS_FF_Q_9.DI
Info: 1.79 ns logic, 4.19 ns routing
Info: Max frequency for clock 'clock': 167.31 MHz (PASS at 160.00 MHz)
```

| Run | RTL | LUT4 | CCU2C | FF | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| release | ab7f4f8, 18 cycles | 25,664 | 2,376 | 21,355 | 32,830 | 157.31 | 155.11 | 159.24 | eligible flags, slot decoder, window mask |
| 6 | 655536d, 18 cycles | 26,109 | 2,368 | 24,682 | 33,251 | 156.52 | 162.92 | 161.21 | second tournament, old encoder |
| 7 A | ef470c5, charge windows | 22,620 | 2,978 | 25,086 | 31,430 | 141.78 | 139.08 | 129.22 | merged CHARGE_WINDOWS, set choice |
| 7 B | not committed | 22,652 | 2,903 | 24,810 | 31,312 | 146.07 | 130.14 | 133.35 | table write decoder, run gate |
| 7 C | 9f884e3 | 22,589 | 2,903 | 24,871 | 31,249 | 155.98 | 130.51 | 127.26 | set choice between the stations |
| 7 D | ed71d92 | 22,819 | 2,908 | 25,255 | 31,493 | 156.27 | 148.06 | 154.23 | encoder select to the kept flags |
| 7 D' | not committed | 22,819 | 2,908 | 25,255 | 31,493 | 145.35 | 139.70 | 152.28 | M2 codes to encoder, table decoder |
| 7 E | 1f5ff55 | 22,825 | 2,903 | 25,255 | 31,485 | 151.93 | 148.79 | 154.87 | encoder select, first tournament |
| 7 F | 8e54d20 | 22,991 | 2,908 | 25,255 | 31,665 | 154.13 | 158.20 | 155.09 | encoder select, first tournament |
| 7 G | 65d43e4 | 22,974 | 2,934 | 25,267 | 31,700 | 161.97 | 167.31 | 161.71 | nearest group flags, first tournament |

Frequencies are the routed Fmax in MHz, and every run uses 64 DP16KD. Run G takes 2,690 fewer LUT4 and 558 more CCU2C than release 1.0, 1,574 fewer LUT-equivalents, and 3,912 more flip-flops, which hold the thermometer codes and the bounds of both sets.

Run G keeps 1.1 to 4.6 % above 160 MHz. Its worst paths carry 4.2 to 4.7 ns of routing against 1.5 to 1.8 ns of logic, so the placement decides the margin, as in run 5. The duplicate removal's tournament rounds, which missed in run 6 and in run F by 0.14 and 0.07 ns, did not change and remain the next paths in line.

### Not met or not checked in runs 6 and 7

- Run 6 misses 160 MHz on seed 1 by 0.14 ns. Run 7 G meets it on three seeds, and the steps before it missed as listed. The trigger path was not placed in the board here, where the core clock is 120.28 MHz.
- Paths from the input ports and to the output ports are still not timed. RUN and CHARGE_WINDOWS come from the core registers in the board, and their first register here is taken at the crossing start.
- The report gives only the worst path of each seed, so the paths behind it are known only from the next run.
- Hold was not checked, and the synthesized netlist was not simulated.
