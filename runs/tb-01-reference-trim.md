# Reference phase trim and receive delays, top-level testbench

We ran the top-level testbench on the RTL of main at 5bccac0, which has REFERENCE_PHASE, CLOCK_CONTROL and PORT_RECEIVE_DELAY and the revised scan controller, with the testbench and primitive models of this branch. The crossing PLL model now takes dynamic phase steps, and the testbench can delay and jitter its CLKOS, the phase reference as it reaches both grids (testbench note, section "Reference phase and receive delays"). The host runs the scan of the interface specification in C++ through port A, in the note's order. `make -C tb ci JOBS=4` ran all 46 cases at CI length in about 14 minutes. 44 passed and the two listed misses below failed as listed, and the 10 new cases took 45 to 79 s each. After the merge of 93c41c3, which registers the LED gate, the 10 new cases, `smoke` and `first_cycle_phy` gave the same results.

## Before the trim

With the reference 2.083 ns early or late and 150 ps of jitter, the samples of both divider phases sit on an edge of the reference. In 300 us of CLOCK_STATUS reads after power-up the host never saw bit 2 (core ready) or bits 4 and 5, on the RTL before and after the new registers.

```
bench: CLOCK_STATUS read 91 times before the phase scan, bits seen 0x0b
```

A reference 3.0 ns late passes the grid check with the other divider phase, the restart loop settles on it, and the board runs 2 UI early (case `reference_late_untrimmed`, which expects this).

## Scan through Ethernet

At the build's position the window is 15 positions wide (-7 to +7) with 150 ps of jitter, and the scan chose 0. With the reference on a window edge the restart loop keeps restarting until scan mode stops it, and the scan then keeps the divider phase it was stopped in. Which phase that is depends on when the host's CLOCK_CONTROL write lands, so we ran the late reference with scan mode set after 300 us and after 310 us of the check.

```
bench: phase scan 1 from REFERENCE_PHASE -16 to +15, left  .GGGGGGGGGGGGGGG................
bench: phase scan 1: 15 common positions, chose position 8, REFERENCE_PHASE -8
bench: phase scan 1 from REFERENCE_PHASE -16 to +15, left  .................GGGGGGGGGGGGGGG
bench: phase scan 1: 15 common positions, chose position 24, REFERENCE_PHASE +8
```

In the first run the wanted phase was held, the reference went 8 steps earlier and the board matched the nominal case in every figure. In the second the other phase was held, the scan centred that phase at +8, and the board came up 2 UI early. The latency stays constant and under 16 crossings, but it is not that of the nominal board, and `reference_offset` and `latency_expected` fire. The early reference behaves the same way by symmetry, which we saw once with scan mode set after 320 us (chose -8, latency 15.3797 crossings), not as a case. A reference one VCO period off is symmetric for the grids, so no scan of the grid verdicts alone can tell the two phases apart. The fast-command arrival, which moves by 2 UI with the divider phase, could. `reference_trim_late_other` stays in as a listed miss until the procedure is settled.

| Case | Reference | Scan mode set after | REFERENCE_PHASE chosen | Fast-command arrival, read slot | Latency, crossings | Last sorter bit after R + 45 cycles |
|---|---|---|---|---|---|---|
| `reference_trim_nominal` | 0 | no check | 0 | 7, 0 | 15.5464 to 15.5465 | 0.047 to 0.049 UI |
| `reference_trim_early` | -2.083 ns | 300 us | +8 | 7, 0 | 15.5464 to 15.5465 | 0.047 to 0.049 UI |
| `reference_trim_late` | +2.083 ns | 300 us | -8 | 7, 0 | 15.5464 to 15.5465 | 0.047 to 0.049 UI |
| `reference_trim_late_other` | +2.083 ns | 310 us | +8 | 5, 2 | 15.3797 to 15.3798 | -9.953 to -9.951 UI (2.05 UI modulo a crossing) |
| `reference_late_untrimmed` | +3.0 ns, no scan | | 0 | 5, 2 | 15.3797 to 15.3798 | -9.953 to -9.951 UI |

The scan took about 415 us through Ethernet at the network model's 0.5 us latency, 20 us of it the wait after scan mode is set. The RTL's PHASESTEP pulse is 16 ns high with PHASEDIR stable before its fall, and the PLL model counted no rule violation in the 64 steps of a scan or the 200 steps of `trim_registers`.

An earlier version of the note moved the reference +8 steps when the grids never came good, before setting scan mode. On the RTL of 860bc81 that put the late reference on the other divider phase in each of our four runs (chose +8, latency 15.3797 crossings), while the early one returned to the nominal latency. The revised procedure replaced it, and the case for it became `reference_trim_late_other`.

## Steps and receive delays

Three steps and back while running changed no output and kept the core ready. Twelve steps reset the core, whose lanes were still sweeping when it was ready again. After twelve steps back and a resync the latency equalled that of the first span (15.5334 crossings). A sweep of 96 steps kept bit 31 up long enough for a refused write, and REFERENCE_PHASE then read 0, so the refused write sent nothing. A write of +50 read -46. A system reset cleared CLOCK_CONTROL and kept REFERENCE_PHASE and PORT_RECEIVE_DELAY.

Receive delay moves of up to 79 taps inside the data eye lost no frame in the models, and PORT_RECEIVE_DELAY read back each value with bit 31 clear, 0xFF for -1, 88 for a write of 100 and -39 for -60. A write during a move of 79 or 88 taps ended with a bus error. With port A's delay 84 taps past the budget's tap for 170 us and its client repeating every 30 us, port A's PHY sent 223 frames, of which the board counted 217 as received and none as dropped. The six lost frames were the six repeats.

```
bench: FAIL ethernet: port A: FRAMES_RECEIVED 217 and FRAMES_DROPPED 0 leave frames of the 223 sent uncounted after receive delay moves
```

With the data 0.1 ns behind the receive clock's edge in the models, every nibble is taken one edge late, which moves the start delimiter across a byte boundary. The Ethernet note's MAC skips a burst that starts with any other byte and counts it nowhere, so the board behaves as documented there. The interface note counts frames that fail their FCS, and the case asks that every drop be counted, which these frames are not. The host's receive delay centring of the interface note counts replies as well as FRAMES_DROPPED, so it still sees the loss. `receive_delay_edge` is a listed miss until the note or the MAC settles which holds.

## What failed or went unchecked

* `reference_trim_late_other` and `receive_delay_edge` fail and are listed misses, for the reasons above. The arrival check of the record "Reference trim ends on the installation's divider phase" later made `reference_trim_late_other` pass.
* When the host clears RUN in the first step of the scan while the grids hold the core in reset, the write ends with a bus error. The note does not say what the host does then. RUN is clear after configuration, so our host notes the refusal and goes on.
* Both grids see the same reference and clocks in our models, so the path with fewer than 4 common positions, the divider restart and the second scan, never ran.
* Receive delays below the budget's tap cannot be modelled in time, so negative settings are checked at the registers only. The DELAYF step of 25 ps and tap 39 are the interface note's assumed figures.
* The full-length runs (`run_cases.py --mode full`) of the new cases were made on the RTL of 860bc81 with the first procedure, 188 to 384 s each, and gave the CI results. They were not repeated on the revised RTL.
* The netlist smoke test and the four seeds were not run with the new RTL and models.
