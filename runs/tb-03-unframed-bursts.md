# Receive bursts without a start delimiter, MAC unit test and top-level testbench

We ran the MAC and bus unit tests, synthesis with the structural crossing check and all 46 top-level cases at CI length on the RTL of commit 0588122 with the testbench of ae97064 (`make unit-mac unit-mac-plant unit-bus unit-protocol unit-packet unit-flow unit-fourstate unit-memory`, `make lint synth crossings`, `make -C tb ci JOBS=4`). The figures of main come from an export of cf88587 built in the same way in our build folder.

## Cause

With port A's receive delay 84 taps past the budget's tap, the data reach the pins 0.1 ns after the receive clock's edge, and every nibble is taken one edge late. The preamble still reads 0x55, but the byte after it has D in its low half where the delimiter 0xD5 has 5. The MAC skipped such a burst and counted it nowhere, so `receive_delay_edge` ended with 6 of port A's 223 frames outside FRAMES_RECEIVED and FRAMES_DROPPED (run record "Reference phase trim and receive delays"), and a host centring the receive delay saw those losses only as missing replies.

## Fix

The receive MAC now pulses `burst_unframed` once for each burst that never shows the start delimiter. It does so at the burst's first byte that is neither preamble nor delimiter, or at the fall of RX_DV after preamble alone. A third `mac_count_sync` carries the pulses to the system clock in the same way as the two frame counts, and the register bus reads the count as BURSTS_UNFRAMED(p) at 0x00002B + 0x10 p. A burst that shows the delimiter stays a frame, so a bad FCS, a bad length or RX_ER still count in FRAMES_DROPPED, and so does a delimiter with nothing behind it.

The bench now reads the eight port registers from PORT_STATUS to BURSTS_UNFRAMED at the end of a case. After receive delay moves it takes the frames in BURSTS_UNFRAMED as counted. It also requires BURSTS_UNFRAMED to hold every faulty frame sent without a delimiter, and beyond those no more than the frames sent while a delay moved or lay outside the eye.

```
bench: port A: 10 frames sent while the receive delay moved or lay outside the eye
bench: port A: 223 frames to the board (0 cut or faulty), 336 from it, FRAMES_RECEIVED 217, FRAMES_DROPPED 0, BURSTS_UNFRAMED 6, PACKETS_IGNORED 0, FRAMES_SENT 335, 6 retries, ...
PASS  receive_delay_edge      34.8 s  readout throughput 16.93 MB/s; compared 13368 crossings; latency 15.5075 to 15.5076 crossings
bench: port A: 244 frames to the board (5 cut or faulty), 342 from it, FRAMES_RECEIVED 237, FRAMES_DROPPED 5, BURSTS_UNFRAMED 2, ...
pass     phy_a_rx_clock -> system_clock port A unframed burst count: level, 4 captures from 4 launches
crossing_check: 60 rows, 0 failed
unframed: caught by "burst with its start delimiter a nibble late"
1 listed misses
45 passed, 0 failed
```

## Results

| Check | main at cf88587 | Branch at 0588122 and ae97064 |
|---|---|---|
| `receive_delay_edge`, port A | listed miss, 217 received and 0 dropped of 223 frames | passes, 217 received, 0 dropped, 6 unframed |
| `receive_faults`, port A | two bursts without a delimiter counted nowhere | 237 received, 5 dropped, 2 unframed of 244 frames, port B 0 unframed |
| Top-level cases at CI length | 44 of 46 pass, 2 listed misses (run record "Release 1.0", ab7f4f8) | 45 of 46 pass, `reference_trim_late_other` the one listed miss, 15 min 47 s on 4 jobs |
| MAC unit test | 18 checks, 5 planted faults caught | 22 checks, 6 planted faults caught |
| Bus unit test | 578 checks | 586 checks |
| Structural crossing check | 58 rows pass | 60 rows pass |
| One `ethernet_port`, synth_ecp5 -nowidelut | 2,366 LUT4, 503 CCU2C, 2,910 FF, 5 DP16KD | 2,384 LUT4, 519 CCU2C, 2,966 FF, 5 DP16KD |
| Whole board, synth_ecp5 | 55,129 LUT4 with carries, 37,658 FF, 102 DP16KD | 55,058 LUT4 with carries, 37,770 FF, 102 DP16KD |

Each new check was seen to fail once on a bad input. None of these inputs was committed.

| Bad input | Outcome |
|---|---|
| MAC without the count at a byte that is neither preamble nor delimiter, in the unit test (`plant-unframed`) | the late delimiter, the bad first byte and the preamble-only checks fail, 19 passed and 3 failed |
| The same MAC in the top-level bench | `receive_delay_edge` fires `ethernet` with 6 frames of 223 uncounted, `receive_faults` fires `register` and `ethernet` with BURSTS_UNFRAMED 0 after 2 bursts without a delimiter |
| MAC that counts every idle cycle as an unframed burst | `receive_delay_edge` fires `ethernet` on both ports, BURSTS_UNFRAMED 151,732 on port A against 0 skipped and 10 frames at risk |
| Crossing table without the two new rows | `crossing_check: 58 rows, 8 failed`, the eight Gray and binary bits of the new counts outside every row |

## What failed or went unchecked

* No case runs the receive delay centring procedure of the interface specification. The bench moves the delay and checks the counters, but it does not step over the range or choose a centre.
* No case stops a receive clock inside a preamble. The MAC counts such a burst as unframed, while the bench expects every cut frame in FRAMES_DROPPED.
* The whole board lost 71 LUT4 although the port alone grew by 18 LUT4 and 16 CCU2C. We took this for synthesis variation across the netlist and did not analyse it.
* Full-length cases, line coverage, the planted-fault table, the netlist smoke test, place and route with the sign-off of the new crossing rows, and the Ethernet port out of context were not run.
