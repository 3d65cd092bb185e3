# Duplicate removal out of context at 160 MHz

We time the duplicate removal alone at 160 MHz, a third above the 120 MHz core clock, so that the full device has room to lose speed. The run is repeated with `make -C rtl/trigger/tests/dup ooc`, which synthesizes with `synth_ecp5 -nowidelut`, places and routes seeds 1, 2 and 3 side by side with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --placer static`, one thread each, and fails unless a report exists for every seed and at least one seed meets the target. The final run is on commit b2b2fd6.

The unit reads the slices' record registers without a register of its own, so out of context we place it behind one record register that loads like a slice's (removal_bench). Without it the first round would hang on untimed input ports.

## Design

Both tournaments are built from four-way rounds. A round makes all six compares of its four items side by side, picks the winner of each pair, and then picks between the two pair winners with a flag formed from the cross compares. A round therefore costs one compare and three LUT levels, and three rounds take 64 items to one.

| Stage | Cycles |
|---|---|
| First tournament, three rounds | 3 |
| Pad compare against the winner's M1 and M2 pads | 1 |
| Second tournament, three rounds, last round holds the outputs | 3 |
| Total, records_valid to valid | 7 |

This is the plan's 7 cycles. The first round reads the records in the records_valid cycle. A held copy takes them two cycles later for the pad compare and the second tournament, so the records must stay unchanged for three cycles from records_valid. The slices load their record registers once per crossing, which gives exactly that. The LATENCY parameter must equal the pipeline depth, or elaboration stops.

An earlier version had its own input register and took 8 cycles. We removed it because the slices already register their records, and a group of the first round takes its four records from one slice, so the placer can put each group beside its slice.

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
| 6 | No input register, behind a bench record register (b2b2fd6) | 3,781 | 1,260 | 4,706 | 7,311 | 175.0 | 180.2 | 180.7 |

Frequencies are the routed Fmax in MHz. In run 6 the 1,792 record bits of the bench register take the place of the unit's own input register, so the counts are unchanged. Run 2 also had a one-cycle error in the second candidate, which the unit test caught and which was fixed before run 3. It does not change the timing.

Synthesis takes 14 s. Placing and routing the three seeds side by side takes about 100 s, 115 s in all.

## Worst path

In run 6 the slowest seed (1) ends in the pad compare, where the first winner's pads fan out to all 64 records. Seed 2 ends in a first-round group fed by the record register, and seed 3 in a second-round group.

```
Info:   clk-to-q  0.40  0.40 Source removal.first_round_three.winner_TRELLIS_FF_Q_30.Q
Info:      setup  0.00  5.71 Source removal.eligible_TRELLIS_FF_Q_55.DI
Info: Max frequency for clock 'clock': 175.04 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source records_TRELLIS_FF_Q_230.Q
Info:      setup  0.00  5.55 Source removal.first_round_one[10].group.winner_TRELLIS_FF_Q_7.DI
Info: Max frequency for clock 'clock': 180.25 MHz (PASS at 160.00 MHz)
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

## Not met or not checked

* The unit exceeds the plan's 4,500 LUTs, as derived above.
* The seed field of a record is not checked. A slice that wrote a wrong seed field would not be seen here.
* records_valid must pulse at least three cycles apart, with the records held in between. Closer pulses are not supported and not tested.
* The bench register stands for a slice's record register near the unit. In the full design the records come from eight slices spread over the device, and only the trigger path run times that route.
