# Run 13: four seeds with a sweep tracker per side and the power-up reset pinned

We placed and routed the full board on seeds 1 to 4 (static placer, one thread each, `make seeds`) at commit 88aeac5, which holds the lane word checks, the crossing clock guard, the PHY reset stretch and the floorplan changes of this run. The netlist is the one that main builds at d806167, since the later commits change only the testbench.

## Causes and fixes

- Seed 1 of release 1.1 missed the core clock at 102.98 MHz on receive lane 26's sweep control, placed at X51 to X53 while the lane's registers sit at X100 to X110. Each side now has its own sweep tracker beside its lanes (left lanes 0 to 23 and 29, right lanes 24 to 28). Seed 1 now reaches 123.27 MHz, and its worst core path in the nextpnr report runs from lane 6's deskew memory into the transmitters' payload select, not through a sweep tracker.
- Seed 4 of release 1.1 missed the board reset row by 0.26 ns, because the power-up hold sat beside the board_reset_n pad and the system PLL's lock crossed the device to it. The hold and the three synchronizer stages are pinned to tile X71/Y5, halfway between the pad and the PLL (note "Floorplan", section "Power-up reset"). The row now measures 3.65 to 4.41 ns on all four seeds against 7.99 ns.
- The right-edge rule takes each matched cell's whole carry chain, so the carry cells that nextpnr adds and renames are constrained. The floorplan report fails on a chain cell outside its region (flow test, FLOORPLAN REPORT).
- A seed that runs past the place-and-route limit no longer marks its folder done, so the next call runs it again.

## New miss on seed 2

Seed 2, the committed seed, now misses the transmit group row by 0.07 ns (4.22 ns against 4.15 ns). The next endpoint of the row arrives 0.38 ns earlier. The output select of sorter_out[2] bit 3 (two lookup tables and a PFUMX) sits at X121/Y42 while the pad's IOLOGIC is at X126/Y71, so its last route takes 2.32 ns. The right-edge region spans rows 0 to 95 and leaves the rows of each output select free. A box of a few rows around each output pad for its select would bound this route. We have not run that change.

```
FAIL     core_clock -> sclk_right transmit groups into the gearboxes: 36 endpoints, delay  4.22 ns (bound 4.15), skew -0.15 to -0.15 ns (limit 4.15), with skew  4.07 ns, hold side  1.72 ns  delay above 4.15 ns
pass     <async> -> system_clock board reset into the power-up reset: 3 endpoints, delay  3.68 ns (bound 7.99), skew - (limit -), with skew  3.53 ns, hold side  2.80 ns
Info: Max frequency for clock                   '$glbnet$core_clock': 123.27 MHz (PASS at 120.28 MHz)
```

## Figures

| Item | Seed 1 (1.1, run 13) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clock, MHz (120.28) | 102.98 fail, 123.27 | 127.34, 123.70 | 129.02, 123.53 | 130.91, 128.14 |
| system_clock, MHz (125.02) | 137.06, 142.13 | 132.35, 129.53 | 134.72, 129.60 | 129.40, 138.27 |
| sclk_right, MHz (120.28) | 163.93, 195.08 | 179.05, 180.34 | 209.34, 185.01 | 184.91, 180.44 |
| worst hold slack, ns, run 13 | 0.41 | 0.20 | 0.41 | 0.41 |
| transmit groups, ns (4.15) | 3.64, 3.79 | 3.89, 4.22 fail | 3.53, 3.69 | 3.58, 3.41 |
| board reset into the power-up reset, ns (7.99) | 6.26, 3.98 | 5.72, 3.68 | 5.29, 4.41 | 8.25 fail, 3.65 |
| place and route, s | 1,253, 996 | 1,284, 1,066 | 1,250, 956 | 1,394, 949 |

Every other crossing row and every hold check passes on all four seeds. The core clock keeps 2.5 to 6.5 % against 5.9 to 8.8 % in release 1.1, with the added lane logic of the word checks and error limit. The placement picture of seed 2 is runs/pnr-13-placement.png.

## What failed or went unchecked

- Seed 2 fails the transmit group row as above, so three seeds pass and the committed seed does not.
- The floorplan report was not run on these seeds, so the count of cells in right_edge on this netlist is not measured.
- Of the core_clock paths only the worst one of seed 1 was read. Those of seeds 2 to 4 were not read.
