# Search slice out of context at 160 MHz

We placed and routed one search slice (SLICE = 0) alone on the LFE5U-85F, speed grade 8, CABGA554, with nextpnr-ecp5 0.11.1 in out-of-context mode at 160 MHz, three seeds side by side with one thread each. The target is a third above the 120 MHz core clock, because the full device will take that back. The flow is `rtl/trigger/tests/slice/ooc.sh`, and the measured RTL is commit 5bcb008. One run of synthesis and three seeds takes 52 s of wall time.

The slice meets 160 MHz on all three seeds. The latency from crossing_start to records_valid is 10 core cycles, set by the LATENCY localparam of search_slice and checked by the unit testbench on every crossing.

## Results

| Item | Value |
|---|---|
| LUT4 | 2,440 |
| CCU2C | 69 |
| LUT4 equivalent (CCU2C counted as two) | 2,578 |
| TRELLIS_COMB after packing | 2,660 |
| TRELLIS_FF | 2,261 |
| DP16KD | 8 |
| TRELLIS_DPR16X4, MULT18X18D | 0 |
| Fmax seed 1, 2, 3 | 181.65, 164.20, 183.96 MHz |

The customer's estimate is 4,400 LUTs per slice (32,000 for eight slices and 3,200 for the momentum lookup). We use 2,660 packed cells, 60 % of it, so eight slices need about 21,300.

A synthesis without flattening gives the split below. Flattening then merges the engines' identical slot and seed registers and removes about 750 LUT4.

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

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| 1 | first placed version | 116.37 | | | seed multiplier to border flag |
| 2 | case for the seed, fields one stage later | 152.53 | 155.69 | 162.07 | block output through 4:1 mux |
| 3 | cleared block registers joined by OR, slot counter | 181.65 | 164.20 | 183.96 | block output to its register |

## Synthesis options

In Yosys 0.69 `synth_ecp5` always maps with ABC9, and `-abc9` or `-noabc9` gave the same netlist as the default. Without `-nowidelut` the slice takes 2,518 LUT4 and the three seeds reach 171.94, 186.50 and 194.14 MHz. The worst path of seed 3 then moves into the second stage of the M1 nearest-hit encoder (five LUT levels, 3.73 ns routing). We keep `-nowidelut` as the committed setting because it is the setting the integration flow uses.

## Open points

- Seed 2 has 0.16 ns of slack, all of it on the block output, because the placer put the register 16 rows away from its DP16KD. In the full device this path may fail first. The fix we would take is to instantiate DP16KD with REGMODE = OUTREG and use its synchronous reset as the clear, which keeps the latency. We did not do it because the inferred blocks meet the target.
- The slot counter follows crossing_start from the second crossing on, so the first crossing after the grid starts gives wrong records. The trigger is stopped at that point.
- Inputs and outputs are not timed in out-of-context mode. The pads, crossing_start and the table strobes must come from registers in the trigger path.
- Hold time was not reported by nextpnr for this run and was not checked.
- The synthesized netlist was not simulated.
