# Search slice out of context at 160 MHz

We placed and routed one search slice (SLICE = 0) alone on the LFE5U-85F, speed grade 8, CABGA554, with nextpnr-ecp5 0.11.1 in out-of-context mode at 160 MHz, three seeds side by side with one thread each. The target is a third above the 120 MHz core clock, because the full device will take that back. The flow is `rtl/trigger/tests/slice/ooc.sh`, and the measured RTL is commit 41f3ad7. One run of synthesis and three seeds takes 56 s of wall time.

The slice meets 160 MHz on all three seeds. The latency from crossing_start to records_valid is 9 core cycles. The LATENCY parameter of search_slice must equal the pipeline depth, or elaboration stops in Verilator and in Yosys. The unit testbench checks the latency on every crossing.

## Results

| Item | 5bcb008, 10 cycles | 41f3ad7, 9 cycles |
|---|---|---|
| LUT4 | 2,440 | 2,433 |
| CCU2C | 69 | 73 |
| LUT4 equivalent (CCU2C counted as two) | 2,578 | 2,579 |
| TRELLIS_COMB after packing | 2,660 | 2,665 |
| TRELLIS_FF | 2,261 | 2,132 |
| DP16KD | 8 | 8 |
| TRELLIS_DPR16X4, MULT18X18D | 0 | 0 |
| Fmax seed 1, 2, 3 (MHz) | 181.65, 164.20, 183.96 | 178.44, 185.15, 183.89 |
| Least slack at 160 MHz | 0.16 ns | 0.65 ns |

The customer's estimate is 4,400 LUTs per slice (32,000 for eight slices and 3,200 for the momentum lookup). We use 2,665 packed cells, 61 % of it, so eight slices need about 21,300.

A synthesis of 5bcb008 without flattening gives the split below. Flattening then merges the engines' identical slot and seed registers and removes about 750 LUT4.

| Part | LUT4 | CCU2C | FF |
|---|---|---|---|
| Engine, own logic | 198 to 206 | 25 | 323 to 324 |
| Engine, four window masks | 529 | 0 | 0 |
| Engine, two nearest-hit encoders | 253 | 0 | 98 |
| Slice logic (window table, search registers, loader, records) | 177 | 10 | 994 |
| Momentum table copy | 38 | 0 | 80 |
| Slice total before flattening | 3,203 | 85 | 2,419 |

## Runs and fixes

The first synthesis mapped the window comparisons (`start <= offset` for each of 87 positions) to carry chains, 850 CCU2C in all. It also used 10 DP16KD, because Yosys keeps a second image of a table when a read on one port may meet a write on the other. We now build each window mask from thermometer codes of the low and high bit numbers, and the table arrays carry `no_rw_check`, since writes only happen while the trigger is stopped. That gave 79 CCU2C and 8 DP16KD.

Run 1 reached 116.37 MHz. Yosys had mapped `3 * slot` for the seed number to a MULT18X18D with 3.07 ns of delay, and the record fields sat behind the address adders in the same stage:

```
Info:      logic  3.07  4.18 Source engine[0].search.seed_in_slice_MULT18X18D_P2.P1
Info:      logic  0.18  8.48 Source engine[2].search.border_LUT4_Z.F
ERROR: Max frequency for clock 'clock': 116.37 MHz (FAIL at 160.00 MHz)
```

We replaced the product with a three-way case and moved the kept-pad, border and bend fields one stage later, where they wait for the table read anyway. Run 2 then failed on the table output. A DP16KD without its output register has 4.10 ns clock-to-output, and the four 2K blocks of a copy were joined by a two-level mux before the register:

```
Info:   clk-to-q  4.10  4.10 Source copy_a.words.0.3.DOA4
Info:      logic  0.18  6.44 Source copy_a.read_a_LUT4_Z_8.F
ERROR: Max frequency for clock 'clock': 152.53 MHz (FAIL at 160.00 MHz)
```

We now write the table as four 2K blocks, each with its own register that is cleared when the block was not addressed, and join the blocks by an OR after that register. The latency is unchanged. We also gave the slice its own slot counter, set by every crossing start, so that the slot multiplexers of the three engines hang on a register and not on an input. In run 3 the worst path on every seed is a block output going straight into its register:

```
Info:   clk-to-q  4.10  4.10 Source copy_b.block[2].words.0.0.DOA8
Info:    routing  1.99  6.09 Net copy_b.block[2].read_a[8] (55,46) -> (45,62)
Info: Max frequency for clock 'clock': 164.20 MHz (PASS at 160.00 MHz)
```

In run 4 every DP16KD reads through its own output register (REGMODE OUTREG), and the fabric register after it is gone. The synchronous port reset takes the place of the clear when the block was not addressed, so the OR join stays and the latency does not change. The clock-to-output drops from 4.10 ns to 0.74 ns. Yosys only infers the unregistered read port, so momentum_table instantiates DP16KD under `SYNTHESIS` and simulates a two-register model otherwise.

That freed one cycle. The nearest-hit encoder now subtracts the window's first bit number in its second stage, so the window indices leave it with the position and the momentum address is a plain concatenation of registers. The table read starts one cycle earlier, and the engine depth goes from 7 to 6 cycles. The subtraction sits on the slowest path of seed 1, and the join of the block outputs into the record register is the slowest of seeds 2 and 3:

```
Info:   clk-to-q  0.40  0.40 Source engine[2].search.m1_nearest.group_position_TRELLIS_FF_Q_17.Q
Info:      logic  0.33  5.54 Source engine[2].search.m1_low_2_CCU2C_B1_S1_CCU2C_S0$CCU2_COMB0.F
Info: Max frequency for clock 'clock': 176.77 MHz (PASS at 160.00 MHz)

Info:   clk-to-q  0.74  0.74 Source copy_a.block[0].words.DOA6
Info:    routing  1.74  2.48 Net copy_a.bank_data_a[6] (46,46) -> (46,61)
Info: 1.46 ns logic, 4.41 ns routing
Info: Max frequency for clock 'clock': 170.27 MHz (PASS at 160.00 MHz)
```

| Run | Change | Latency | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|---|
| 1 | first placed version | 10 | 116.37 | | | seed multiplier to border flag |
| 2 | case for the seed, fields one stage later | 10 | 152.53 | 155.69 | 162.07 | block output through 4:1 mux |
| 3 | cleared block registers joined by OR, slot counter | 10 | 181.65 | 164.20 | 183.96 | block output to its register |
| 4 | block output registers, index from the nearest-hit stage (b2b2fd6) | 9 | 176.77 | 170.27 | 179.40 | nearest hit to index, block output to record |
| 5 | records cleared at collection, block write strobes and window entry registered (41f3ad7) | 9 | 178.44 | 185.15 | 183.89 | nearest hit to index |

Run 5 follows the trigger path runs, where the slot 1 delay register, the block resets and the window table write failed first. The engine now hands out its record uncleared beside an accept flag, and only the record register clears a rejected record. Each slice also decodes the block write strobes and the window entry into registers before the write. In the slice alone all three seeds now end in the index subtraction of the M1 nearest-hit encoder.

## Synthesis options

In Yosys 0.69 `synth_ecp5` always maps with ABC9, and `-abc9` or `-noabc9` gave the same netlist as the default. On 5bcb008 without `-nowidelut` the slice takes 2,518 LUT4 and the three seeds reach 171.94, 186.50 and 194.14 MHz. The worst path of seed 3 then moves into the second stage of the M1 nearest-hit encoder (five LUT levels, 3.73 ns routing). We keep `-nowidelut` as the committed setting because it is the setting the integration flow uses.

## Open points

- The DP16KD instance and its simulation model are separate texts. The unit tests run the model, and the synthesized netlist with the primitive was not simulated, so a wrong pin or mode on the instance would not be seen here.
- We hold a block's port A reset low while it is written, because a port reset may block the write on the same edge. We did not find this behaviour stated for the device, and no hardware result exists.
- The slot counter follows crossing_start from the second crossing on, so the first crossing after the grid starts gives wrong records. The trigger is stopped at that point.
- Inputs and outputs are not timed in out-of-context mode. The pads, crossing_start and the table strobes must come from registers in the trigger path.
- Hold time was not reported by nextpnr for this run and was not checked.

## Charge windows

Release 1.1 searches M1 and M2 under two window sets (specification, section "Charge-dependent windows"). We ran the slice alone again with `make -C rtl/trigger/tests/slice ooc BUILD=...`, three seeds at 160 MHz, on each step of the change. The first line of the table below is the ci part of the release run of ab7f4f8, which carries the per-group index subtraction of ebe03bf. The 2,579 LUT-equivalents of the table in "Results" predate that subtraction.

The engine now works in these stages, still 6 cycles from its slot to the record and 9 for the slice.

| Cycle after the slot | Work |
|---|---|
| one before | entry of the next slot taken from the window table |
| 0 | search span of both sets by CHARGE_WINDOWS, thermometer codes of the span registered |
| 1 | one-sided masks, highest hit at or below and lowest hit above the projected pad in each group of 16, nearest group with a hit |
| 2 | group select, membership compares under both sets, distance compare by the sum of both bit numbers, index under each set and side |
| 3 | kept hit of each set, set choice, index of the winning set, address registers |
| 4 to 6 | table read and record fields, as in release 1.0 |

The first version (e22bb46) missed 160 MHz on all seeds. The equal-distance test ran from the group select through a 9-bit adder and two LUT levels:

```
Info:   clk-to-q  0.40  0.40 Source engine[1].search.m2_nearest.above_found_1_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.70 Source engine[1].search.m2_nearest.equal_TRELLIS_FF_Q.DI
Info: 1.98 ns logic, 4.72 ns routing
ERROR: Max frequency for clock 'clock': 149.37 MHz (FAIL at 160.00 MHz)
```

We moved the equal test behind its register as three 3-bit matches, took the nearer test from the carry of the low bits of the sum, and grouped the pads by 16 instead of 8, so the select has at most four groups a side (ef470c5). Groups of 32 moved the worst path into the mask stage at 132 to 135 MHz, and we kept 16. The set choice is made twice, beside the M1 and the M2 indices (ed71d92), for the trigger path's sake. Then the shared table decoder lost a carry chain (1f5ff55), and the kept hits moved into the set choice's cycle, so the membership chains end in registers (8e54d20). Up to there every limiting path ran from the group registers through the group select, three LUT levels where synthesis built one select bit from another, and a membership chain. Last, each group registers whether it is the nearest group with a hit, and the select became one AND-OR level per bit (65d43e4). The limiting paths now end in those flags, from the thermometer codes through the mask and the OR of the groups nearer the projected pad:

```
Info:   clk-to-q  0.40  0.40 Source engine[0].search.m1_mask.low_group_equal_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.85 Source engine[0].search.m1_nearest.above_first_1_TRELLIS_FF_Q_2.DI
Info: 1.48 ns logic, 4.37 ns routing
Info: Max frequency for clock 'clock': 171.00 MHz (PASS at 160.00 MHz)
```

| RTL | LUT4 | CCU2C | LUT-equivalents | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| ab7f4f8, release 1.0 | 2,830 | 163 | 3,156 | 2,381 | 193.12 | 195.47 | 189.65 |
| 655536d, next entry a cycle early | 2,886 | 159 | 3,204 | 2,801 | 192.98 | 193.91 | 191.28 |
| e22bb46, charge windows | 2,382 | 205 | 2,792 | 2,816 | 149.37 | 148.72 | 147.08 |
| ef470c5, groups of 16 | 2,362 | 235 | 2,832 | 2,792 | 180.83 | 173.07 | 175.56 |
| ed71d92, set choice twice | 2,382 | 218 | 2,818 | 2,811 | 164.39 | 172.65 | 174.86 |
| 1f5ff55, table decoder | 2,394 | 226 | 2,846 | 2,811 | 161.73 | 172.00 | 169.58 |
| 8e54d20, kept hits after the register | 2,413 | 226 | 2,865 | 2,811 | 173.85 | 168.98 | 176.21 |
| 65d43e4, nearest group flags | 2,405 | 221 | 2,847 | 2,811 | 181.19 | 171.00 | 178.86 |

Frequencies are in MHz, and every run uses 8 DP16KD. With the charge windows the slice takes 309 LUT-equivalents (9.8 %) less than release 1.0 and 268 (10.4 %) more than the 2,579 of 41f3ad7. The one-sided masks need one LUT per position where the two-sided ones took two, and the encoders keep a 4-bit place per group where the old ones kept an 8-bit code and a subtraction. The 430 more flip-flops than release 1.0 hold the thermometer codes and the bounds of both sets on their way to the compares. The specification, section "Main sizes", counts the added logic by part.

A synthesis of each version without flattening (`synth_ecp5 -nowidelut -noflatten`) splits one engine as follows, in LUT-equivalents.

| Part of engine 0 | ab7f4f8 | 65d43e4 |
|---|---|---|
| Engine's own logic (entry select, span, kept hits and set choice, indices, fields) | 195 | 345 |
| M1, M2, M4 and M5 masks | 529 | 289 |
| M1 and M2 encoders with compares and indices | 454 | 345 |
| Engine total | 1,178 | 979 |

The slice's own logic, with the table decoder, grows from 210 to 270.

### Checked and not checked

- The slice bench runs rounds 0 and 2 with CHARGE_WINDOWS off and random alternate starts, and all records match the release 1.0 rule. Round 1 runs with it on against the bench's own reading of the rule, and seeds 20 and 44 carry the review's tie and non-covering windows in its first crossing. All 384,216 checks pass on 65d43e4, and 7,858 candidates took set 1 over a set 0 candidate. With the slices' CHARGE_WINDOWS held at zero in round 1 the bench failed 14,703 checks on e22bb46, so it sees the rule. The independent test of the rule against the model is not part of this record.
- With a zero width in M1 or M2 set 1 takes the bounds of set 0, so the seed stays disabled as the data formats demand. The one-sided rule alone would let two different starts keep a hit with zero width.
- Inputs and outputs are not timed out of context, and hold was not checked, as before.
