# Full-size place and route, run 3c

We tried to fix the transmit crossing of run 3b by placing the transmitters' held group registers next to their pads. Commit 09be427 instantiated each of the 144 registers as a kept TRELLIS_FF with a `BEL` attribute in the two slice columns X123 and X124 beside its pad row, two bits of one register per slice so that they share the enable. A small design with only these 144 cells placed and routed with every cell on its named site. We ran `make -C flow pnr-seeds SEEDS="1 2 3"` on the full board with this netlist.

## Result

nextpnr aborted on all three seeds at the first iteration of the annealing refinement after the static placer, with exit status 134 after about 312 s, and wrote no routed design. The last lines of the log are the same on every seed:

```
Info: Strict legalising 48851 cells...
Info: HPWL after legalise: 286094.000000 (delta: 48057.875000)
Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 1152, wirelen = 285579
```

The flow sends nextpnr's standard error to nowhere. We ran seed 1 again by hand with the same netlist and kept it:

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

The refinement tried to bind a cell to a site that was already taken, which points at the fixed flip-flops and the cells that the legaliser put into the same slices. We did not find the exact cause in the time we had.

We reverted the change (commits 2c153f6 and f7d99d7), so the repository is back at the RTL of run 3b.

| Item | Run 3b seed 1 / 2 / 3 | Run 3c seeds 1 to 3 |
|---|---|---|
| core_clock, target 120.02 MHz | 129.05 / 123.55 / 126.15 MHz | no result, nextpnr aborted |
| core_clock to sclk_right, bound 4.2 ns | 4.33 / 4.30 / 4.35 ns | no result |
| TRELLIS_FF after synthesis | 28,509 | 144 of them fixed |
| Wall time | 893 / 885 / 908 s | 311 to 316 s to the abort |

There is no placement picture for this run, because nextpnr stopped before it wrote a placed design.

## What failed or went unchecked

- The abort itself is not understood. Fixing only the select LUTs, or only one register per slice, was not tried.
- Everything run 3b left open is still open.
