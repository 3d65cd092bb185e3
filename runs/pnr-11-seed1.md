# Full-size place and route, run 11: seed 1 and the pinned sample registers

Run 11 places and routes the netlist of the release (RTL of ab7f4f8, unchanged since) after the box of 5 by 7 tiles for the two reference_sample registers was replaced by two pinned sites and a flip-flop keep-out. It uses the committed flow (`make -C flow pnr-seeds`, static placer, one thread per seed, four seeds side by side) on LFE5U-85F-8BG554 with nextpnr-ecp5 0.11.1. All four seeds pass, seed 1 among them for the first time since run 10.

## Cause

We ran seed 1 of the release floorplan again. Its log matched the release log line for line and stopped at the same step.

```
Info: Strict legalising 262 cells...
Info: HPWL after legalise: 341187.000000 (delta: 34849.625000)
Info: Strict legalising 61398 cells...
```

The log says nothing more. In the public source the legaliser prints nothing per cell, with `--verbose` or `--debug-placer` or without, so we read the placer's state from the stalled process instead, calling nextpnr's embedded Python from gdb (`PyGILState_Ensure`, `PyRun_SimpleString`). The script listed the unplaced cells and every cell in the box with its clock, LSR and enable nets, and tried each flip-flop site of the box for each sample register with `isBelLocationValid`, evicting the occupant for the test and putting it back. One faulty trial left a receiver register off its site for a few seconds before we put it back, which did not matter for a run kept only for this reading.

```
unplaced 1848 {'TRELLIS_COMB': 1127, 'TRELLIS_FF': 721}
clocks.left_grid.reference_sample_TRELLIS_FF_Q  bel None  clk $glbnet$core_clock  lsr None
right_grid trial sites X2/Y4/SLICEB.FF0, X6/Y5/SLICEB.FF0, X5/Y4/SLICEC.FF1, X3/Y2/SLICEB.FF0, ... (16 samples)
X3/Y8/SLICEA.FF0 VALID receivers.counters.pending_frame_TRELLIS_FF_Q_95 PlaceStrength.STRENGTH_STRONG
```

The unplaced cells stayed at 1,848 in every sample from 2 to 8 minutes into the step, and were the same cells in the four samples that listed them, while the right register was bound and unbound at sites across the box. We stopped the run after 9 minutes in the step. nextpnr's ECP5 model gives all eight flip-flops of a logic tile one clock and one LSR net. The right register runs on sclk_right, and every one of the 35 tiles already held receiver flip-flops on core_clock. Its only legal sites were the 10 tiles with a single flip-flop, after evicting that flip-flop, and each of those was part of a LUT and flip-flop pair. The static legaliser places such clusters before all single cells and never evicts a member of one, and its search for one cell has no limit. The left register could have taken 29 sites by evicting a single flip-flop, but it waited in the queue behind the right one. Capacity was never short, with 280 flip-flop sites for 2 constrained registers and 6,120 in right_edge for 152.

The passing seeds of the release run had no margin either. In their routed designs only one tile of the box could take the right register on seeds 2 and 3, and three on seed 4.

We also ran seed 1 with three other floorplans. Each passed the legaliser, but from the first iteration their analytic placement differs from the stalled one, so they show only what each constraint is for.

| Seed 1 floorplan | Legaliser | Sign-off failures |
|---|---|---|
| release, box of 5 by 7 tiles | looped, stopped after 9 minutes | not reached |
| no phase-reference box | passed | reference skew 2.64 and 2.63 ns against 1.69 ns |
| left register only in the box | passed | right reference skew 2.45 ns |
| no right_edge | passed | transmit groups 4.66 ns and delay-line controls 4.54 ns against 4.15 ns |

## Fix

flow/floorplan.py pins the left register to X2/Y6/SLICEA.FF0 and the right one to X2/Y7/SLICEA.FF0, the tiles where seeds 3 and 2 of the release run had put them. The static placer fixes a cell with a BEL attribute before placement and never legalises it. It can still evict a single flip-flop, pinned or not, to make room for another, so a new region flip_flops takes every other flip-flop and leaves out the two pinned tiles. That costs 14 flip-flop sites, and lookup tables may still use the tiles. The floorplan now fails when it finds no sample register of a grid, and the floorplan report fails on a register off its pin or another flip-flop in a pinned tile. The flow self-test plants each of these and sees them fail.

## Results

Run 11 ran on commit 65cbbec with a place-and-route limit of 90 minutes, because other work loaded the machine to about 20 cores when it started. Every seed finished in under 22 minutes. We repeated it on commit 37008d5, which changes only a comment of the floorplan, with the committed limit of 45 minutes. The repeat gave the same routed designs, sign-off reports and bitstreams on all four seeds, in 946 to 1,034 s.

```
seed 1: pass
seed 2: pass
seed 3: pass
seed 4: pass
Info: Strict legalising 61396 cells...
Info: HPWL after legalise: 409332.000000 (delta: 68754.750000)
pass     phase_reference -> core_clock left phase reference sample: 1 endpoints, delay  0.00 ns (bound -), skew  0.29 to  0.29 ns (limit 1.69), with skew  0.29 ns, hold side  0.06 ns
pass     phase_reference -> sclk_right right phase reference sample: 1 endpoints, delay  0.00 ns (bound -), skew  0.34 to  0.34 ns (limit 1.69), with skew  0.34 ns, hold side  0.11 ns
signoff: 0 failed
```

| Item (bound) | Release seed 1 | Release seeds 2, 3, 4 | Run 11 seed 1 | Run 11 seed 2 | Run 11 seed 3 | Run 11 seed 4 |
|---|---|---|---|---|---|---|
| core_clock, MHz (120.28) | looped | 126.68, 130.94, 125.34 | 129.27 | 125.36 | 123.08 | 123.99 |
| system_clock, MHz (125.02) | looped | 138.45, 134.46, 129.80 | 137.44 | 134.25 | 127.40 | 129.50 |
| sclk_right, MHz (120.28) | looped | 214.64, 185.39, 183.69 | 179.82 | 187.62 | 187.09 | 194.82 |
| PHY A and B receive clocks, MHz (125.02) | looped | 214.09 and 198.69, 229.67 and 192.53, 206.02 and 181.65 | 208.94, 182.52 | 218.29, 190.01 | 212.04, 184.09 | 203.38, 198.18 |
| worst hold slack, ns | looped | 0.41, 0.41, 0.41 | 0.20 | 0.20 | 0.41 | 0.41 |
| reference skew left, right, ns (1.69) | looped | 0.92 and 0.34, 0.28 and 0.32, 0.85 and 0.26 | 0.29, 0.34 | 0.29, 0.34 | 0.29, 0.34 | 0.28, 0.34 |
| transmit groups, ns (4.15) | looped | 3.53, 3.83, 3.92 | 3.93 | 3.86 | 3.66 | 3.24 |
| pairing flags, ns (4.15) | looped | 1.13 and 1.12, 0.94 and 1.17, 0.92 and 1.17 | 0.92, 1.24 | 0.94, 0.92 | 1.04, 1.12 | 1.14, 0.78 |
| bitstream | none | packed | packed | packed | packed | packed |
| place and route, s | 2,701, limit | 858, 1,003, 896 | 1,284 | 1,298 | 1,186 | 1,236 |

Every seed meets every clock, hold and crossing row, and nextpnr's min-delay analysis reports no hold violation on any. The floorplan report finds both registers on their sites on all four seeds, with no other flip-flop in their tiles and all 423 right-edge cells in their box. The placement picture of seed 1 is runs/pnr-11-placement.png.

## Not checked

- The core clock keeps 2.3 to 7.5 % of margin, against 4.2 to 8.9 % on the release seeds. The worst path on seed 3 is lane 10's receive counter in the top-left corner, with two routes of 2.02 and 1.64 ns. The keep-out changes the analytic placement from the first iteration, so four seeds cannot tell a cost of the keep-out from seed noise.
- The worst hold slack on core_clock fell to 0.20 ns on seeds 1 and 2, at the LOADN input of the delay lines of lanes 10 and 11, from 0.41 ns. We have not analysed it.
- The reference sample's hold side is 0.05 to 0.06 ns on the left, as on release seed 3 with the register in the same tile. The sign-off bounds the skew, not this figure.
- We read the legaliser in public nextpnr source, which may differ from 0.11.1 in detail. The state of the stalled process agrees with it.
- right_edge keeps the same hazard with more room. 33 to 62 of its 765 tiles held no flip-flop at the end of run 11. The floorplan report now counts them, but nothing fails on a low count.
- The history registers behind each sample register lie 10 to 70 columns away on every seed, in the release run too. Nothing bounds that route.
- We did not run the Ethernet regions of run C again to see whether their stall had the same cause.
- We placed the RTL of main at 526bf31, with the charge-dependent windows and 41,529 flip-flops, once with this floorplan, from a merge of 526bf31 and this branch that is no commit. All four seeds passed the strict legalisation and kept both pins and every right-edge cell in place, with 48 to 127 right-edge tiles without a flip-flop. The core clock failed on all four (118.85, 119.32, 115.69 and 106.92 MHz against 120.28 MHz), and every other clock, hold and crossing row passed. We have not analysed those paths. The worst, on seed 4, runs through the logic of neighbor lane 28 between its right-edge registers and column 51.
