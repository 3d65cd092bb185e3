# Reference phase trim and receive delays, top-level testbench

We ran the top-level testbench on the RTL of 860bc81, which adds REFERENCE_PHASE, CLOCK_CONTROL and PORT_RECEIVE_DELAY, with the testbench and primitive models of eb68577. The crossing PLL model now takes dynamic phase steps, and the testbench can delay and jitter its CLKOS, the phase reference as it reaches both grids (testbench note, section "Reference phase and receive delays"). `make -C tb ci JOBS=4` ran all 35 cases at CI length in about 11 minutes. 33 passed and the two listed misses below failed as listed, and the 9 new cases took 48 to 66 s each.

## Before the trim

With the reference 2.083 ns early or late and 150 ps of jitter, the samples of both divider phases sit on an edge of the reference. In 300 us of CLOCK_STATUS reads after power-up the host never saw bit 2 (core ready) or bits 4 and 5, on the RTL before and after 860bc81.

```
bench: CLOCK_STATUS read 91 times before the phase scan, bits seen 0x0b
```

A reference 3.0 ns late passes the grid check with the other divider phase, the restart loop settles on it, and the board runs 2 UI early (case `reference_late_untrimmed`, which expects this).

## Scan through Ethernet

The host ran the scan of the interface specification in C++ through port A, exactly in the note's order. At the build's position the window is 15 positions wide (-7 to +7) with 150 ps of jitter, and the scan chose 0. With either offset the first 100 us gave no verdict, the half-window move of +8 brought both grids good, and the window ran from +1 to +15 with +8 chosen.

```
bench: phase scan 1 from REFERENCE_PHASE -8 to +23, left  .........GGGGGGGGGGGGGGG........
bench: phase scan 1 chose position 16, REFERENCE_PHASE +8
bench: phase scan ended at 826028 ns at REFERENCE_PHASE +8 after 1 scan and the half-window move
```

For the early reference the +8 move restores the wanted divider phase, and the board matches the nominal case in every figure. For the late reference the same +8 move puts the reference 4.17 ns late, where only the other divider phase passes. The scan keeps that phase and centres it, so the fast-command arrival reads 5 instead of 7, the read slot becomes 2 and the outputs end 2 UI earlier. The latency stays constant and under 16 crossings, but it is not that of the nominal board, and `reference_offset` and `latency_expected` fire. A reference exactly one VCO period late or early is symmetric for the grids, so no scan of the grid verdicts alone can tell which divider phase is the wanted one. The fast-command arrival, which moves by 2 UI with the divider phase, could. The case stays in as a listed miss until the procedure is settled.

| Case | Reference | Core ready before the scan | REFERENCE_PHASE chosen | Fast-command arrival, read slot | Latency, crossings | Last sorter bit after R + 45 cycles |
|---|---|---|---|---|---|---|
| `reference_trim_nominal` | 0 | yes | 0 | 7, 0 | 15.5464 to 15.5465 | 0.047 to 0.049 UI |
| `reference_trim_early` | -2.083 ns | no | +8 | 7, 0 | 15.5464 to 15.5465 | 0.047 to 0.049 UI |
| `reference_trim_late` | +2.083 ns | no | +8 | 5, 2 | 15.3797 to 15.3798 | -9.953 to -9.951 UI (2.05 UI modulo a crossing) |
| `reference_late_untrimmed` | +3.0 ns, no scan | yes, other divider phase | 0 | 5, 2 | 15.3797 to 15.3798 | -9.953 to -9.951 UI |

The scan took 395 us at the build's position and 503 us with the first wait of 100 us and the half-window move, at the network model's 0.5 us latency. The RTL's PHASESTEP pulse is 16 ns high with PHASEDIR stable at least 32 ns before its fall, and the PLL model counted no rule violation in 72 steps of a scan or in the 192 steps of `trim_registers`.

## Steps and receive delays

Three steps and back while running changed no output and kept the core ready. Twelve steps reset the core, whose lanes were still sweeping when it was ready again. After twelve steps back and a resync the latency equalled that of the first span (15.5334 crossings). A sweep of 96 steps kept bit 31 up long enough for a refused write, and REFERENCE_PHASE then read 0x60, so the refused write sent nothing.

Receive delay moves of up to 79 taps inside the data eye lost no frame in the models, and PORT_RECEIVE_DELAY read back each value with bit 31 clear, 0xFF for -1. A write during a move of 79 or 88 taps ended with a bus error. With port A's delay 84 taps past the budget's tap for 170 us and its client repeating every 30 us, port A's PHY sent 223 frames, of which the board counted 217 as received and none as dropped. The six lost frames were the six repeats.

```
bench: FAIL ethernet: port A: FRAMES_RECEIVED 217 and FRAMES_DROPPED 0 leave frames of the 223 sent uncounted after receive delay moves
```

With the data 0.1 ns behind the receive clock's edge in the models, every nibble is taken one edge late, which moves the SFD across a byte boundary. We did not trace the MAC, but such frames appear in neither counter. The interface note counts frames that fail their FCS, and the case asks that every drop be counted. The case is a listed miss until the note or the MAC settles which of them holds.

## What failed or went unchecked

* `reference_trim_late` and `receive_delay_edge` fail and are listed misses, for the reasons above.
* When the host clears RUN in the first step of the scan while the grids hold the core in reset, the write ends with a bus error. The note does not say what the host does then. RUN is clear after configuration, so our host notes the refusal and goes on.
* Both grids see the same reference and clocks in our models, so the scan path for dividers in opposite phases, with the second scan, never ran.
* Receive delays below the budget's tap cannot be modelled in time, so negative settings are checked at the registers only. The DELAYF step of 25 ps and tap 39 are the interface note's assumed figures.
* At full length (`run_cases.py --mode full`) the new cases gave the same results, 188 to 384 s each: the same two listed misses with the same checks, the same latencies and the same chosen positions. A first version of `receive_delay_edge` with a 10 us client timeout never finished its full-length table load and was changed to 30 us.
* A system reset in `trim_registers` cleared CLOCK_CONTROL and kept REFERENCE_PHASE and PORT_RECEIVE_DELAY, but it also stops the frame counter comparison of that case.
* The netlist smoke test and the four seeds were not run with the new RTL and models.
