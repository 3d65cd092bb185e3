# Top-level testbench, run 1: the first cycle after each reset

We ran the new `first_cycle` cases of the top-level testbench at CI length on the RTL of commit 177b88a (`make -C tb case` and `run_cases.py`, Verilator 5.046, four jobs). Each case places a transfer at a domain's own port in the first cycle after that domain's reset is released, which the bench sees on the synchronized reset inside the design.

The PHY receive resets and the core reset behave as the specification states. The system reset does not. A read that reaches the frame FIFO's read side in the first system cycle after a system reset is never committed, because the system reset has also reset the receive side that was taking it.

## Cause

The clock monitor runs in the system domain, and its presence flag for each PHY receive clock (`clock_present`, reset by `system_reset`) reads low for as long as the system reset lasts and until the flag sees the receive clock again. `board_resets` forms the PHY receive holds from `!phy_x_rx_present || soft_hold[2 or 3]`, so every system reset also holds both PHY receive domains. The MAC receiver then drops the frame in progress, and the frame FIFO's write side returns to its commit pointer. The specification lists only board_reset_n, a missing receive clock and SOFT_RESET bits 2 and 3 as holds of the PHY receive domains, and the frame FIFO table of the note "Ethernet ports" leaves the write side unchanged on a system reset.

In one attempt on port A the read frame started 496 ns before the system reset was asserted, and the MAC receiver dropped it 26 ns after the assertion:

```
system reset asserted   1347300000 ps
good 0 dropped 1 commit 0 discard 1     1347326000 ps
system reset released   1347452000 ps
```

We did not change the RTL. The case `first_cycle_system` stays in the known-misses list. A fix would reset the presence flags with the power-up reset instead of the system reset, or keep a missing flag from holding the PHY receive domains while the system reset lasts.

## Results

For the second column we built the bench once more with a local copy of `board_resets.v` whose PHY receive holds leave out the presence flag. That copy only shows that the bench reaches and judges the first cycle. It is not a fix, because it also drops the hold for a stopped receive clock, and it was not committed.

| Case, event | RTL of 177b88a | PHY holds without the presence flag (local check) |
|---|---|---|
| `first_cycle_phy`, port A | first nibble 7,999 ps after the release edge, read answered, 1 frame received, none dropped, PASS | not run |
| `first_cycle_phy`, port B | first nibble 8,000 ps after the release edge, same outcome, PASS | not run |
| `first_cycle_system`, port A | attempt 1 due in cycle -1 and attempt 2 due in cycle 0, both dropped before the FIFO, FAIL | attempt 1 committed in cycle -1, flushed, 1 repeat, attempt 2 committed in cycle 0, answered without a repeat, PASS |
| `first_cycle_system`, port B | as port A, FAIL | as port A, PASS |
| `first_cycle_core`, SOFT_RESET bit 1 | L1A in the first core cycle, ACCEPT_COUNT 0, no lane locked, latency kept after the restart, PASS | not run |
| `first_cycle_core`, 400-crossing clock stop | L1A in the first core cycle (394 L1As from the clock's return to the release), ACCEPT_COUNT 0, no lane locked, latency kept after the restart, PASS | not run |
| `first_cycle_self_test`, 500 ns planted delay | both placement checks fire with `bench`, PASS | not run |

## What went unchecked

* After a clock loss the core stays in reset for about 390 crossings after the clock returns (PLL lock after 64 crossings, both grids good 327 crossings later in one run). The record check passes over at most 256 accepts, so the bench counts the L1As of that span as unseen from its own entry of LANE_ACTIVE 0 at the core reset's assertion. A record built from one of them would find no accept to match, and ACCEPT_COUNT would not read 0.
* The specification does not say whether FRAME_ERRORS and PARITY_ERRORS count during the eye sweep after a core reset, so no event checks the lane counters there.
* A system reset cuts a frame that the board is transmitting, which the specification allows, and the PHY model reported it as a malformed frame. It now counts a malformed frame that ends within 100 ns after the assertion as cut. With the first attempt started together with the write (`--set first_cycle_offset_cycles=0`) it counted 2 such frames on port A and 1 on port B and fired no `ethernet_frame`. On the netlist the bench cannot see the reset, and such a frame still fails.
* The events need the design's hierarchy and do not run on the netlist.
