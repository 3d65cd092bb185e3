# Run 17: a region for the neighbor lanes

We started the four seeds (static placer, one thread each, `make seeds`) on commit cbd9b12 with one change to flow/floorplan.py, which we did not commit. The run shared the machine with a full-length testbench run.

## Cause and fix

In run 16 the worst core path of all four seeds ran through the eye sweep control of neighbor lane 26, between its target_last register beside right_edge and its sweep judgement at X63 to X73. The delay-line controls of lanes 24 to 28 are held in right_edge, and the placer set the rest of these lanes at X29 to X64 on seed 2. The change added a region right_lanes from X100 to X115 over the whole height for every other cell of lanes 24 to 28 and of their sweep tracker, with their carry chains, 3,958 cells of the synthesized netlist, beside right_edge at X116 to X125.

## Result

All four seeds finished the global placement in about 12 minutes and then stayed in the static placer's strict legalisation (`Strict legalising 66723 cells...`) for 18 minutes with no further output. In run 16 the same step took a few seconds. We stopped them, as the boxes around the pads and around the phase-reference registers stalled in runs 10 and 13. No seed was routed, so the region gives no timing figure.

## What failed or went unchecked

- The region was tried at one size only. A smaller set of cells, for example the sweep and lock control alone, was not tried.
- We did not read the stalled processes' placer state, as run 10 did for the phase-reference box, so the cell that the legaliser could not place is not known.
