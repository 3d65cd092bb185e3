# Planted faults

CI plants one fault at a time in a copy of the design and expects the check named for it to fail. `flow/mutation.py` draws the faults into `faults.csv` and replays them. A fault that its check does not catch fails `make mutation`.

## Table

Each row of `faults.csv` is one fault.

| Column | Meaning |
| --- | --- |
| id | `M` and a number, never reused |
| file | Tracked file that receives the fault |
| anchor | Text of the faulty line without its leading and trailing blanks |
| operator | Operator from the fixed list below |
| check | Make command, run from the top of the copy, that must fail on the mutant |
| status | `active`, or `equivalent` when the fault cannot change any output |
| draw | Seed of the draw that added the row, or `by hand` |
| note | Reason for an equivalent row, or a re-anchoring record |

We find the line again by its text, so a line that moves keeps its fault. When a line is rewritten, we copy the new text into the anchor by hand and keep the operator.

## Operators

The list is fixed. An operator changes the first place in the line where it applies.

| Operator | Files | Change |
| --- | --- | --- |
| compare_invert | RTL | `==` and `!=` swap, `<` becomes `>=`, `>=` becomes `<`, `>` becomes `<=` |
| logic_swap | RTL | `&&` and `\|\|` swap |
| constant_increment | RTL | A sized constant or a parameter value grows by one |
| drop_inversion | RTL | A `~` or `!` is removed |
| swap_select | RTL | Two selects of the same signal and width trade places |
| pin_ball | pins.csv | The port moves to the complement ball of its pair |
| pin_standard | pins.csv | LVDS becomes LVCMOS25, LVCMOS25 and LVCMOS33 swap |
| pin_termination | pins.csv | `100` and `none` swap |
| pin_frequency | pins.csv | The input frequency grows by 1 MHz |
| bank_voltage | banks.csv | 2.5 V and 3.3 V swap |
| bound_increment | crossings.csv | A crossing bound grows by 1 ns |
| synchronizer_bypass | RTL | A read of `X_meta_sync`, `X_stable_sync` or `X_sync_0`/`_1` reads the register `X` in front of the synchronizer instead |
| static_input_read | RTL | A register assignment in a `core_clock` block gains `^ geographic_address[0]`, a board pad |

RTL operators skip comments and lines with strings or block comments. A `<=` is never touched, because it is also the nonblocking assignment.

The two crossing operators leave a path that no simulation needs to notice, so their rows take `make -C flow crossings`, which synthesizes the mutant and runs the structural crossing check, whatever the file. The draw only offers a bypass where `X` is declared as a register in the same file and is not the one assigned, and a static input read only in a file that has the pad and inside a `core_clock` block, so every drawn mutant builds.

## Drawing rows

```
python3 flow/mutation.py draw --seed 4 --count 2 --paths rtl/bus/core_bridge.v
```

The draw lists every line of the given tracked files that is unique in its file and not yet in the table, pairs it with each operator that changes it, shuffles the pairs with the seed and keeps one fault per line. `--operators` limits the draw to the named operators, and `--since <revision>` to the lines that the files add against that revision, so that a draw lands in new logic. The check comes from the file, for example `make -C rtl/trigger/tests/dup test` for duplicate removal and `make -C flow pins` for the pin table, or from the operator for the crossing operators. A draw only appends rows.

We commit the table on its own before its first run. A row leaves the table only when its mutant does not build or its logic is deleted from the design. A row shown to be equivalent stays with status `equivalent` and its reason, and we draw another. A real fault that the checks miss stays active and keeps `make mutation` failing until a check catches it.

## Running

```
python3 flow/mutation.py --table tests/cases/mutation/faults.csv --selftest tests/cases/mutation/selftest.csv --build build/mutation
```

Each active row gets a copy of the tracked files of the working tree under `build/mutation/<id>/tree`. Checks with a longer time limit start first. The runner places the fault, parses a mutated Verilog file with Yosys, and runs the check with `BUILD` inside the copy. Each check also runs once on an unchanged copy. Up to four processes run side by side.

| Verdict | Condition | Counts as |
| --- | --- | --- |
| caught | Check fails on the mutant and passes on the unchanged copy | passed |
| not caught | Check passes on the mutant | failed |
| error | Anchor missing or found twice, operator changes nothing, mutant does not parse, check fails on the unchanged copy, or check runs past its time limit (300 s, 900 s for `make -C flow crossings`) | failed |

The run prints one line per row and closes with `N passed, N failed`. It exits non-zero on any failed row or when fewer than three rows are active.

## Self-test

`selftest.csv` holds hand-made rows whose note states the verdict they must give. One is a fault that its check cannot see, one has a missing anchor, one has an operator that does not apply and one is caught. The run fails when any of them gives another verdict, so a runner that calls every mutant caught fails CI.

## First run

We ran the six rows of seeds 1 to 3 with the self-test table on 4 processes. The whole run took 108 s, set by the duplicate-removal check at 107 s.

| Row | Fault | Caught by |
| --- | --- | --- |
| M01 | Borrow of `difference21` inverted | Duplicate-removal bench, 13546 of 20010 checks fail |
| M02 | Second-tournament leaves never generated | Verilator lint, `second_leaves` undriven |
| M03 | Drain timer compare inverted | Bridge bench, 5 of 383 checks fail |
| M04 | Acknowledge level inverted | Bridge bench, 15 of 31 checks fail |
| M05 | Termination on a PHY output | Pin check, termination on a non-LVDS port |
| M06 | `frontend_lane[7]` on its complement ball | Pin check, PIO and true-side rules |

The self-test rows gave their four expected verdicts. Run as a fault table of its own, the self-test table ends with `1 passed, 3 failed` and exit status 1.

## Crossing faults

M13 (seed 6, `request_stable_sync <= request;` in the frame FIFO handshake) reads a PHY-receive register in the system domain through one register, and M14 (seed 7) reads `geographic_address[0]` into the core-clock LED register. We ran them with their baseline and M07 on three processes beside one place-and-route seed. Both were caught by the structural crossing check, M13 with 38 failures and M14 with one unlisted crossing from the pad to `core_running`. The synthesis dominates each check, 459 s for the baseline and 443 and 448 s for the two rows.

The runner starts the checks with the longer time limit first, because they set the length of the run. The whole table with the self-test then took 7 min 42 s on three processes, with 345 s for the crossing baseline and 353 and 354 s for M13 and M14, against 8 min 47 s before the reordering.

## Charge-dependent windows

Rows M15 to M27 sit in the lines that SEARCH_CONTROL and the charge-dependent search added, drawn with `--since` (seed 8 against 04aa88c, seeds 9 to 12 against 99dc911). M17 and M20 are equivalent. A group of the window mask above the high bound's group is already above it, and every instance of the mask sets SIZE. M27 was drawn in place of M17, and M23 to M26 in place of M20 and to reach the set choice and the run gate, which the first draw missed. We ran the whole table with the self-test on two processes at cc8e95a, with M19, M25 and M26 re-anchored after the trigger path closure, in 12 min 14 s. Every active row was caught (25 passed, 0 failed), and the self-test gave its four verdicts.

| Row | Fault | Caught by |
| --- | --- | --- |
| M15 | Read and write branches of SEARCH_CONTROL swapped | Register bench, 42 of 744 checks fail |
| M16 | SEARCH_CONTROL at 0x01000C | Register bench, 45 of 744 checks fail |
| M18 | The low bound's own group of eight taken as above it | Slice bench, 42,006 of 384,216 checks fail |
| M19 | High part of the equal-distance match inverted | Slice bench, 668 of 384,216 checks fail |
| M21 | Upper encoder's loop over its groups never runs | Slice bench, 28,522 of 384,216 checks fail |
| M22 | M1 and M2 windows lose their low bound | Slice bench, 23,992 of 384,216 checks fail |
| M23, M27 | M1 high bound of set 1 and set 0 raised by 128 | Slice bench, 3,829 and 12,585 of 384,216 checks fail |
| M24 | M1 low bound of set 0 raised by 64 | Slice bench, 56,340 of 384,216 checks fail |
| M25 | M2 set compare takes either condition | Slice bench, 1,330 of 384,216 checks fail |
| M26 | Run gate sends a nonzero word while RUN is clear | Duplicate-removal and trigger path bench, 58 of 4,269 checks fail |

## Known gaps

Rows M07 and M08 are placed by hand and hold the two constraint faults that once passed every CI check. A crossing bound raised by 1 ns no longer follows its rule in the clock plan, which `make -C flow test` checks, and a crossing clock 1 MHz above the plan fails the frequency rule of `make -C flow pins`.

`rtl/trigger/border_select.v` is pure wiring and offers no line to any operator.

The bypass operator relies on the naming of our synchronizers, where the stage `X_meta_sync` or `X_sync_0` samples the register `X`. Where the sampled register has another name (`gray_source`, `core_ready`, `mdio_in`), the draw offers no bypass.

The baseline of `make -C flow crossings` synthesizes an unchanged copy, although CI has just synthesized the same tree. Taking that stage from the main build's cache would save one of the three syntheses.
