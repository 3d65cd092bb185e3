# Top-level testbench, run 2: lossy_network at full length

The case `lossy_network` loses, repeats and reorders 3 % of the UDP frames on both ports, with the PHYs at +100 and -100 ppm. It passed at CI length and failed at full length in the release run of ab7f4f8, with one `statistics`, two `readout_record` and two `readout_count` lines. We reran it at full length on cf88587 (`run_cases.py --mode full`, Verilator 5.046, one job) and got the release log line for line. We then added `network_trace`, which logs every lost, repeated or reordered UDP frame, every repeat of the hosts, every readout datagram with its accept numbers and the rounds of the RUN estimate, and ran the case with it.

Both faults are the bench's. The board numbered, filled and flagged every datagram as the interface specification states. The three fired checks have two causes.

## Cause of the readout checks

The board sends its readout datagrams in number order, one number up per datagram, and the interface specification lets a gap in the numbers stand only for a lost datagram. The network model may deliver a reordered frame up to `network_reorder_us` (20 us) late. The record check took the records in arrival order and assumed that arrival order was accept order. At full length the network put datagram 788 behind datagram 789, 3.5 us later:

```
bench: trace: port A: datagram 788 to the host sent at 8007.418 us arrives at 8021.400 us
bench: trace: readout: datagram 789 arrives at 8017.855 us with accept numbers 790 (crossing 3381, flags 0)
bench: trace: readout: datagram 788 arrives at 8021.407 us with accept numbers 789 (crossing 2984, flags 0)
```

The accept numbers 789 and 790 follow each other, so the board dropped nothing. The check matched 789 first and passed over the accept of crossing 2984 as a drop without flag bit 3. It then found no accept left for the record of 788. `readout_count` repeated the same error, because it compared DROPPED_RECORDS 0 with that one false drop. Over the whole run the board sent 830 datagrams of one record each. The network lost 27, repeated 26 and delayed 16, and 7 datagrams arrived behind their successor. Only 788 did so after RUN. In CI the release run passed, so no datagram arrived behind its successor after RUN there.

We now take the records in datagram number order, within each run of numbers between system resets. A datagram that arrived before RUN left before it, and so did every datagram numbered below it, so those records are counted and not checked. The matching, the gap rule, flag bit 3 and the DROPPED_RECORDS bounds are unchanged.

The Ethernet self-test now plays the readout over a network that reorders 30 % and repeats 10 % of the datagrams, with one record dropped at the stand-in board, and must pass with the records in number order. With the records in arrival order, planted as a fault, it must fire `readout_record`, and it does:

```
    readout_record: record 0 of datagram 2: dropped-records flag 0 after 2 dropped records
    readout_record: record 0 of datagram 1 carries crossing 36, which no accept sent after the previous record had
PASS  planted: reordered records checked in arrival order  39 records, 111 rows checked, 3 accepts skipped, fired readout_record
```

## Cause of the statistics check

The bench loads only the momentum words of the crossings around the estimated RUN crossing, so the estimate must hold. It counted the load, the lock and the calibration on a clean network. On a lossy network the host repeats a register transfer one timeout (150 us) after it sent the request whenever the request or its reply was lost. At full length the host waited out 9 timeouts during the 129 table blocks and 4 in the calibration before RUN, 1,950 us in all. RUN came 77,600 crossings (1,940 us) after the estimate, and the case's fixed margin of 60,000 crossings did not cover it. With loss, repetition and reordering set to zero the same case set RUN at crossing 224,922, 747 crossings before the estimate of 225,669, so the clean estimate was sound.

A transfer attempt is lost with probability q = 1 - (1 - 0.03)² = 0.0591, so each transfer costs q / (1 - q) = 0.0628 timeouts on average, or 9.4 us. A reordered request or reply adds half of 20 us with probability 0.03 each, 0.6 us per transfer. The host waits for 12 transfers of power-up and set-up, the 129 table blocks and 67 transfers after the load, so the estimate moves by 208 × 10.0 us = 2,085 us, or 83,400 crossings. The repeats per transfer have a variance of q / (1 - q)² = 0.0668, so their standard deviation over 208 transfers is 3.73 timeouts, or 22,400 crossings. The margin is now an orbit and 400 crossings plus four of those, 93,396 crossings, and the case no longer sets its own. The loaded span is wider, and the load takes 17,022 words in the same 129 blocks and the same 6,629,840 ns.

## Results

Full length, `run_cases.py --mode full` on one job. The first column is cf88587, which gives the release log of ab7f4f8 unchanged, and the second is 1f28f41.

| Figure | cf88587 | 1f28f41 |
|---|---|---|
| RUN estimate, crossing | 225,669 | 309,454 |
| loaded span, crossings | 165,669 to 296,361 | 216,058 to 413,542 |
| RUN set at crossing | 303,269 | 303,269 |
| RUN minus estimate | +77,600 (margin 60,000) | -6,185 (margin 93,396) |
| records matched, rows checked | 79, 237 | 80, 240 |
| records dropped at the board by the check, DROPPED_RECORDS | 1, 0 | 0, 0 |
| result | FAIL readout_count, readout_record, statistics | PASS |

Before:

```
bench: FAIL statistics: RUN set at crossing 303269, but the momentum words loaded are those of crossings 165669 to 296361
bench: FAIL readout_record: record 0 of datagram 789: dropped-records flag 0 after 1 dropped records
bench: FAIL readout_record: record 0 of datagram 788 carries crossing 2984, which no accept sent after the previous record had
bench: FAIL readout_count: DROPPED_RECORDS reads 0 while 1 accepts between records and 0 at the end have no record
bench: FAIL readout_count: 0 settled accepts at the end have no record
```

After:

```
bench: table load used: 17022 register writes, momentum words of crossings 216058 to 413542 (100.0 % of their uses), RUN expected at crossing 309454
bench: RUN set at crossing 303269
bench: readout: 100 accepts sent, 803 records in 803 datagrams (723 before RUN, 0 with the counter not set), 80 matched, 240 rows checked, 0 rows outside the compared spans, 0 records dropped at the board, DROPPED_RECORDS 0, RECORDS_WRITTEN 830, 27 datagrams lost in the network
RESULT lossy_network PASS
```

We ran every case at CI length on 1f28f41 with `make -C tb ci JOBS=3`, which also ran `misses-test` and `coverage-test`. 44 cases pass and the two listed misses, `receive_delay_edge` and `reference_trim_late_other`, fail as listed. In `lossy_network` the wider span gives the 800 us budget more words to choose from, and the load covers 15.6 % of the span's momentum uses against 17.6 % in the release run.

| CI length | ab7f4f8 (release run) | 1f28f41 |
|---|---|---|
| RUN estimate, crossing | 44,710 | 123,956 |
| RUN set at crossing | 97,087 | 113,364 |
| RUN minus estimate | +52,377 (margin 60,000) | -10,592 (margin 92,315) |
| table load | 1,835 words in 69 blocks, 1,729 us | 1,092 words in 122 blocks, 1,985 us |
| records matched, rows checked | 68, 201 | 113, 336 |
| datagrams behind their successor after RUN | none, or the check would have fired | 3, checked in number order |
| wall time of the case | 87 s | 123 s |

We also ran the case with seeds 32 to 35 at both lengths (`--set seed=N`), which changes the muons and the network's draws. Every run passes, and RUN falls well inside the margin of about 93,000 crossings at full length and 92,000 in CI. RUN comes 12,200 crossings before the estimate on average at full length and 9,400 in CI, about half a standard deviation, which fits the overstatements listed below.

| Seed | full length, RUN minus estimate | CI length, RUN minus estimate |
|---|---|---|
| 31 | -6,185 | -10,592 |
| 32 | -28,463 | +6,879 |
| 33 | +13,447 | -10,378 |
| 34 | -12,269 | -16,475 |
| 35 | -27,647 | -16,262 |

## What went unchecked

* The transfer counts of the estimate, 12 before the load and 67 after it, are read from the host procedure and not counted by the bench. The calibration's rounds wait for the slower of two ports, and counting both ports' transfers in turn overstates their repeats by about 3 %. Polls that end a wait count once, although a poll lost late in a long wait costs part of a timeout.
* A repeat after a lost reply is answered from the reply cache without running the block again, so it costs less than a timeout. The estimate counts the whole timeout.
* In CI the load budget of 800 us is still spent by the clean cost figures, so the load there takes longer than 800 us on a lossy network.
* A datagram from before a system reset that the network delays past the first datagrams after it would be put into the new run of numbers. No case combines a system reset with a reordering network.
* Five seeds at each length are too few to test the margin's tails. The margin rests on the statistics above.
