# Duplicate removal out of context at 160 MHz

We time the duplicate removal alone at 160 MHz, a third above the 120 MHz core clock, so that the full device has room to lose speed. The run is repeated with `make -C rtl/trigger/tests/dup ooc`, which synthesizes with `synth_ecp5 -nowidelut`, places and routes seeds 1, 2 and 3 side by side with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --placer static`, one thread each, and fails unless a report exists for every seed and at least one seed meets the target. The final run is on commit a0107c2.

## Design

Both tournaments are built from four-way rounds. A round makes all six compares of its four items side by side, picks the winner of each pair, and then picks between the two pair winners with a flag formed from the cross compares. A round therefore costs one compare and three LUT levels, and three rounds take 64 items to one.

| Stage | Cycles |
|---|---|
| Input register, loaded with records_valid | 1 |
| First tournament, three rounds | 3 |
| Pad compare against the winner's M1 and M2 pads | 1 |
| Second tournament, three rounds, last round holds the outputs | 3 |
| Total, records_valid to valid | 8 |

The plan allowed 7 cycles. The extra cycle is the input register, which we keep because the records arrive from eight slices spread over the device.

The seed field is not carried through the tournaments. The record layout puts seed i at position i, so each round adds two bits of the winner's position and the output word takes its seed field from them. This saves 6 multiplexer bits on every item.

## Runs

The first version used binary tournaments with two levels per register stage and carried the whole 34-bit record. It reached 114 MHz. Each level cost about 4.3 ns, a carry-chain compare followed by three LUT levels and routes of 0.6 to 0.9 ns, so two levels cannot fit 6.25 ns on this device. One level per stage would meet the target, but it would take the unit to 14 cycles.

We then moved to four-way rounds, where the six compares run in parallel. The one-hot AND-OR select of the first attempt gave 146 MHz and 9,244 TRELLIS_COMB, because ABC merged the select terms into every multiplexer bit. Pair multiplexers followed by a final multiplexer, with keep attributes on the compare outputs, brought the count down but still stopped near 156 MHz.

The cause of the remaining delay was the compare itself. Written as `a > b`, Yosys maps an 8-bit compare to 4 CCU2C and 6 LUT4, and the LUTs put up to four levels after the chain. Written as the borrow of a 9-bit subtraction, the same compare is 5 CCU2C and no LUT. This change made every seed pass and removed 1,597 LUT4 for 252 more CCU2C.

| Run | Structure | LUT4 | CCU2C | FF | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| 1 | Binary, two levels a stage, whole record carried | 5,161 | 504 | 5,618 | 6,675 | 114.2 | 115.2 | 114.0 |
| 2 | Four-way, one-hot AND-OR select | 6,218 | 1,008 | 4,726 | 9,244 | 145.1 | 146.3 | 147.5 |
| 3 | Four-way, pair and final multiplexers (bf9fa68) | 5,433 | 1,008 | 4,706 | 8,459 | 142.3 | 156.3 | 157.1 |
| 4 | Keep on the compare outputs | 5,378 | 1,008 | 4,706 | 8,404 | 156.4 | 155.0 | 149.5 |
| 5 | Compares as subtraction borrows (a0107c2) | 3,781 | 1,260 | 4,706 | 7,311 | 169.5 | 178.7 | 166.6 |

Frequencies are the routed Fmax in MHz. Run 2 also had a one-cycle error in the second candidate, which the unit test caught and which was fixed before run 3. It does not change the timing.

Synthesis takes 14 s. Placing and routing the three seeds side by side takes about 100 s, 115 s in all.

## Worst path

The slowest seed (3) now ends in the pad compare, where the first winner's pads fan out to all 64 records.

```
clk-to-q   0.40  0.40  first_round_three.winner_TRELLIS_FF_Q_29.Q
routing    2.01  2.41  eligible_TRELLIS_FF_Q_10_DI_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_3_D_LUT4_Z_1_D[1]
logic      0.18  2.59  eligible_TRELLIS_FF_Q_6_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1.F
...
logic      0.18  5.88  eligible_TRELLIS_FF_Q_6_DI_LUT4_Z.F
routing    0.12  6.00  eligible_TRELLIS_FF_Q_6_DI
Info: Max frequency for clock 'clock': 166.61 MHz (PASS at 160.00 MHz)
```

The worst path of run 1, for comparison, was held_records to a second-tournament register through two compares and six LUT levels, 8.75 ns.

## Size against the estimates

| Part | Derivation | LUT4 equivalents |
|---|---|---|
| Compares | 2 tournaments x 21 rounds x 6 compares x 5 CCU2C x 2 | 2,520 |
| First tournament multiplexers | 3 LUT4 per bit, 16 x 28 + 4 x 30 + 32 bits | 1,800 |
| Second tournament multiplexers | 3 LUT4 per bit, 16 x 15 + 4 x 17 + 19 bits | 981 |
| Pad compare, winner flags, gating | remainder of the measured LUT4 | 1,000 |
| Total | 3,781 LUT4 + 2 x 1,260 CCU2C | 6,301 |

nextpnr counts 7,311 TRELLIS_COMB. Against the customer's 2,500 and the plan's 4,500 the unit is 3,801 and 1,801 LUT4 equivalents over. The four-way rounds double the compares (252 instead of 126), which is 1,260 LUT4 equivalents, and that is the price of keeping the plan's latency at 160 MHz. We estimate that binary rounds of one level per stage would come to about 5,000 at 14 cycles, but we did not run them.

## Trigger path, one seed

We ran the whole trigger path once with `make -C rtl/trigger/tests/dup trigger-ooc` (seed 1, one thread), with the slice sources as they stood in the working tree at a0107c2. Synthesis took 107 s and place and route took 378 s, 485 s in all.

| Measure | Value |
|---|---|
| LUT4 | 23,001 |
| CCU2C | 1,737 |
| FF | 22,746 |
| DP16KD | 64 |
| TRELLIS_COMB | 28,037 |
| Fmax, seed 1 | 139.0 MHz, target 160 MHz missed |

```
clk-to-q   4.10  4.10  slice[3].search.copy_b.block[2].words.0.0.DOA4
routing    3.09  7.19  slice[3].search.copy_b.block[2].read_a[4]
setup      0.00  7.19  slice[3].search.copy_b.block[2].kept_a_TRELLIS_FF_Q_4.M
```

The worst path is the unregistered read port of a momentum table EBR inside a slice, not the duplicate removal or the paths of the trigger path itself. The report gives only the worst path, so the margin of our own paths in the full unit is not known from this run.

| Path in the trigger path | Cycles |
|---|---|
| crossing_start at the search tap to slice crossing_start (pad register) | 1 |
| Slice, crossing_start to records_valid | 10 |
| Duplicate removal, records_valid to valid | 8 |
| Run gate into the delay line, then the tap register | 2 |
| Search tap to the first cycle of the sorter word, OUTPUT_DELAY = 0 | 21 |
| Border tap to the first cycle of the neighbor payload | 2 |

Each step of OUTPUT_DELAY adds 3 cycles to the sorter path. The trigger path testbench checks these depths, the BC0 flags, the run gate and delays of 0, 1, 3 and 15 crossings with the real slices.

## Not met or not checked

* The unit exceeds the plan's 4,500 LUTs, as derived above.
* The latency is 8 cycles against the plan's 7.
* Paths from the input ports are not timed out of context. In the full design the records come from slice registers, and that route has only the input register behind it.
* The seed field of a record is not checked. A slice that wrote a wrong seed field would not be seen here.
* records_valid must pulse at least three cycles apart. Closer pulses are not supported and not tested.
* The trigger path misses 160 MHz out of context (139.0 MHz, one seed) on a slice path. Only one seed was run.
* The BC0 delay in the trigger path assumes a slice latency of 10 cycles (parameter SEARCH_LATENCY). A different slice latency is reported in simulation and fails the trigger path test, but synthesis does not check it.
