# Lane receivers out of context, run 3

We placed and routed the 30 receivers alone with `make -C rtl/lanes/tests ooc-all SEEDS="1 2 3"`, the harness of run 2 with the error limit and RUN driven from its noise register and the new outputs folded in. The tools were Yosys 0.69 and nextpnr-ecp5 0.11.1 at 160 MHz, static placer, one thread a seed, three seeds side by side, harness pins unconstrained. The release 1.1 RTL (commit c484779) gives 174.70, 167.50 and 170.94 MHz with these tools, the figures of the release 1.1 record.

## Cause

The first version of the word checks, the error limit, WORD_ERRORS and the second sweep tracker missed 160 MHz on all three seeds. Every seed failed on the lane register read. The lane-select register ran through the counters' 30-way cleared-flag select into the synchronous reset of the 32-bit counter value, 6.2 to 6.4 ns with 4.9 to 5.1 ns of routing. Offset 7 widened the value to 32 bits, so the select now reset all of them.

Each fix then moved the worst path to the next structure that had little margin before. The lock control took the trip gate and a second relock input. A register that synthesis merged from the lane's last-tap flag and its judgement for the tracker sat between the tracker and the lock control. The path from the count flags through the lock control to the orbit-end flag, the worst path of release 1.1, was mapped deeper. The reset and the counter clear reached 450 waiting-count flip-flops across the die through one gate.

## Fixes

Each run builds on the one before. None moves the store, the capture or the deskew write of a word, so the latency stays 45 cycles.

1. The counters return the memory word and the cleared flag side by side, and the read applies the flag in its output stage.
2. Relock and trip share one registered rescan flag, and the expected frame bit is loaded on every checked word before lock instead of from the lock control.
3. The last-tap judgement for the tracker is taken from the lane's last-tap flag one cycle later, so the two registers are no longer merged.
4. The count flags are registered from the present count one cycle after it changes. Words come three cycles apart, so the flags are current at every store and check, which the lane unit test now checks.
5. The waiting counts of each group of six lanes restart from a kept copy of reset or clear, one cycle after it.
6. The counters register reset or clear once and use only that register inside, so a clear acts one cycle late and still drops only the events of its own cycle.

## Results

| Run | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| c484779, release 1.1 | 174.70 MHz | 167.50 MHz | 170.94 MHz | count through the lock control to the orbit-end flag, 5.72 to 5.97 ns |
| first version | 154.25 MHz | 154.01 MHz | 150.17 MHz | lane select through the cleared-flag select into the counter value's reset |
| 1 | 175.19 MHz | 150.69 MHz | 151.42 MHz | last-tap flag or count through the lock control, 6.6 ns |
| 2 | 159.64 MHz | 167.79 MHz | 140.57 MHz | merged last-tap register, 1.7 to 1.9 ns from the lane logic, to the alignment reset |
| 3 | 145.41 MHz | 154.54 MHz | 149.28 MHz | orbit-end flag through the lock control and the count back to itself, 6.5 to 6.9 ns, tracker update |
| 4 | 136.63 MHz | 173.88 MHz | 160.26 MHz | harness reset through the clear gate to the waiting counts' reset, 6.3 ns of routing |
| 5 | 151.01 MHz | 157.26 MHz | 161.73 MHz | last-tap flag through the lock control to the alignment reset, clear gate into the added counts |
| 6, committed at bf340d2 | 165.65 MHz | 171.61 MHz | 182.68 MHz | cleared-flag select into the counters' stored counts (seed 1), tracker update (seeds 2 and 3) |

```
seed 1: Info: Max frequency for clock '$glbnet$clock$TRELLIS_IO_IN': 165.65 MHz (PASS at 160.00 MHz)
seed 2: Info: Max frequency for clock '$glbnet$clock$TRELLIS_IO_IN': 171.61 MHz (PASS at 160.00 MHz)
seed 3: Info: Max frequency for clock '$glbnet$clock$TRELLIS_IO_IN': 182.68 MHz (PASS at 160.00 MHz)
```

Run 6 meets 160 MHz on all three seeds, by 3.5 % on the worst against 4.7 % for release 1.1. On seed 1 the gathered lane's cleared flag runs through its 30-way select into the reset of the 96 stored-count flip-flops, 6.04 ns with 4.25 ns of routing. On seeds 2 and 3 the left tracker's first-tap flag runs through the run-length chain into the updated entry, 5.47 to 5.83 ns. We ran the lane unit test on the first version, after step 4 and after step 6, and it passed each time, the last time with its planted run and four-state check.

## What failed or went unchecked

- Run 5 had the lane RTL of run 6 and lost 6.62 ns on seed 1 in one lane's lock control, whose logic the placer spread over 32 columns. Another seed can miss on that path.
- The counters now clear one cycle after the register block's pulse. A read in that cycle shows the old count, which no host access can reach.
- The single-lane `make ooc` was not run. The full device was not placed and routed with this RTL.
- Hold is not reported by nextpnr-ecp5 and was not checked. The harness pins are unconstrained.
