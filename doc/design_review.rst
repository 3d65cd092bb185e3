Design review
=============

The board's plan was reviewed before any design work, against the customer's requirements only. Each finding below is a concrete case that breaks the plan, worked through step by step, with its severity, the fix now in the design, the tests and runs that cover it and their latest result. Findings 1 to 12 come from the first review. Findings 13 to 16 come from a second review of the fixed plan. A later change of the architecture gets the same review and adds rows here.

A result says pass or fail only where the test has run and its result file shows it. Where the unit is not built in this release the row says so and names the planned test. The runs are listed with their figures after the table.

.. list-table::
   :header-rows: 1
   :widths: 3 32 6 27 17 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - Removing duplicates by comparing every pair of seeds that can share a hit takes 1,196 pair comparisons per crossing, about 22,000 LUTs against the 2,500 planned. The device would be about 90 % full before the charge-dependent windows are added.
     - high
     - Rank order is total (pT code, then lower seed). The best candidate is kept, and the second is the best one that shares no M1 or M2 pad with it. Two tournaments and 64 comparisons cost about 4,500 LUTs and 7 cycles, and give the same two candidates as removal in rank order.
     - Testbench case crowded_duplicates, model unit tests, duplicate removal unit test against rank-order removal, out-of-context run of the duplicate removal
     - Case passes. Model tests and unit test pass. Out of context the unit takes 7 cycles and meets 160 MHz, but takes 6,301 LUT-equivalents against the 4,500 of the fix
   * - 2
     - The register bridge uses a toggle handshake. The core is reset while its acknowledge is 0. The host's first access times out, the second toggles the request back to 0 and is reported done without running, and the core later runs the stale first access. A reset of the system side alone invents an access.
     - high
     - Four-phase level handshake that is idle on both sides at reset. An access while the synchronized core-ready flag is low ends at once with an error, and otherwise a timeout ends it. Both resets are in the model.
     - Murphi model of the core bridge, bridge unit testbench, register testbench, testbench case clock_loss
     - Model, both testbenches and clock_loss pass
   * - 3
     - A core reset flushes the event FIFO while the packer has read 10 of the 42 words of a record. After relock every datagram starts inside a record.
     - high
     - Records are committed whole and the packer starts only on a committed record. Each side is reset from its own domain, and a flush moves the read pointer to the last committed record boundary.
     - Not yet covered, the readout is not built. Planned testbench case readout_reset_flush.
     - Not run
   * - 4
     - BC0 comes from the fast-command word. When its last bit falls in the last unit interval of a crossing, an eye search that lands one unit interval later moves BC0, the crossing counter and every deskew read into the next crossing. Candidates then leave 25 ns later after the resync.
     - high
     - Arrival is measured in unit intervals against the grid taken from the crossing clock. The read point keeps two unit intervals of margin on both sides, and a lane that moves across it is flagged and masked, never followed.
     - Testbench case resync_latency, read-slot margin checks of the lane unit test
     - Case and unit test pass
   * - 5
     - An 8-deep deskew index taken from the crossing counter jumps at the orbit wrap, because 3,564 mod 8 = 4. Crossings 0 to 3 overwrite the rows of crossings 3,560 to 3,563 while those still wait for the neighbor pads. A test orbit that is a multiple of 8 hides the fault.
     - medium
     - Free-running deskew pointers. BC0 sets the read offset at lock and at resync and is only checked in between. Tests run the default orbit of 3,564.
     - Testbench case orbit_wrap over two wraps of 3,564, lane unit test at 3,564
     - Case and unit test pass
   * - 6
     - A quiet lane aligned one bit late reads its parity bit as a toggling frame bit, and parity still holds except around BC0. A short lock rule accepts it and a phantom pad fires on every other crossing. Separately, one bit error on a BC0 word unlocked a lane.
     - medium
     - Lock needs a full orbit without frame or parity error and two BC0 markers one orbit apart. After lock a single missing or misplaced marker counts as one parity error.
     - Testbench cases quiet_lane_lock and bc0_bit_error, quiet-lane and BC0 bit-error checks of the lane unit test
     - Both cases and unit test pass
   * - 7
     - Window tables in 2 EBR per slice cannot be read fast enough. An entry is over 43 bits with the charge-dependent fields, a true dual-port DP16KD has two ports of at most 18 bits, and three engines need three entries per cycle plus a write.
     - medium
     - Window entries live in flip-flops (8 x 46 per slice) and are selected by slot. The 16 EBR of the customer's estimate are not used.
     - EBR count of the slice out of context and of the full-size run
     - 8 DP16KD per slice, 64 on the board
   * - 8
     - The three engines use both ports of momentum copy A and one port of copy B, so copy A has no free port for the table writes.
     - low
     - The loader is multiplexed onto an engine port of each copy. Table writes are accepted only while RUN is zero and are refused with an error otherwise.
     - Testbench case table_load_running
     - Case passes
   * - 9
     - Maximum windows around the edge seeds need 22 to 26 border pads per side, but a two-lane neighbor sends 20. A track from seed 63 with its M1 hit at pad 74 is lost.
     - medium
     - The border map carries 30 pads from the upper neighbor and 20 from the lower one. Windows at the edges are clipped to it in the tables and in the model, and the model reports edge-seed efficiency separately.
     - Testbench case edge_seeds, model edge-seed efficiency
     - Case passes. Edge seeds 0.766 ± 0.004 against 0.767 ± 0.002 central
   * - 10
     - The host writes the soft-reset register as request 41. The reset clears the expected number and the reply is lost. The repeat of 41 and every later request then get errors.
     - medium
     - Sequence state and reply cache survive a soft reset. Repeats are matched on source address and port, an error reply carries the expected number, and a flagged request sets it.
     - Murphi model of the register protocol. The Ethernet ports are not built, planned testbench case soft_reset_replay.
     - Model passes. Testbench case not run
   * - 11
     - The PHY B receive clock on W2 enters a PLL input at the bottom-left corner, which is not a PCLK pin, while bank 4 lies at the bottom right. The clock reaches the primary network only through fabric routing, with a delay that depends on placement, against a 4 ns RGMII bit.
     - medium
     - PHY B receive clock on PCLKT3_0 (H25, bank 3, 2.5 V).
     - Pin check in CI, with planted faults for a PHY B clock on W2 and a PHY A clock off its PCLK pin
     - Committed table passes, both faults caught
   * - 12
     - The oscillator on A2 would take the second input of the upper-left PLL, which already takes the crossing clock.
     - low
     - Oscillator on URC_GPLL1 (A24, bank 1). The lower-right PLL stays free for a separate right-side edge clock.
     - Pin check in CI, with a planted oscillator on the crossing-clock PLL
     - Committed table passes, fault caught
   * - 13
     - A locked lane starts to deliver every word two crossings late, for example after a front-end resynchronization. Each misplaced BC0 marker only counts as one parity error, so the lane stays locked on its old deskew offset and feeds the wrong crossing's pads into the search without a flag.
     - high
     - A BC0 marker that is misplaced in two successive orbits masks and unlocks the lane. Deskew offsets are set again at relock and at every resync.
     - Testbench case lane_shift, shifted-lane checks of the lane unit test
     - Case and unit test pass. The case checks that lane 9, shifted beyond the early tap, stays masked in state 6 and is aligned again once back in time
   * - 14
     - A system reset clears the read pointer of the event FIFO while the write side, on the core clock, keeps its pointer at word 700. The packer then sees 700 words as committed and sends old records, some already sent and some partly overwritten, as new data. The frame FIFOs fail the same way on a PHY receive reset.
     - high
     - The write side resets to its preserved commit pointer, and the read side loads the synchronized commit pointer. Both pointers clear together only at power-up.
     - Not yet covered, the frame FIFOs and the event FIFO are not built. Planned cases frame_fifo_side_reset and readout_reset_flush.
     - Not run
   * - 15
     - The read point is chosen automatically at each lock from the measured arrival. When the fast-command word's last bit lands within a unit interval of the chosen boundary, two power-ups with the same cables pick read points a crossing apart, and the fixed latency differs by 25 ns between them.
     - high
     - The read slot of every lane is a setting that the host calibrates. It is kept through a core reset and never chosen automatically, and a word outside its margin raises a margin error and is masked.
     - Testbench cases read_slot_power_up and resync_latency
     - Both cases pass
   * - 16
     - The fallback for a right side that cannot share the left PLL output lists only the hand-off to the transmit gearboxes. The neighbor inputs are then sampled on the right edge clock and enter the core deskew buffers through a crossing that is neither listed nor bounded, and a pointer synchronized across it can settle a crossing differently after a resync.
     - medium
     - The neighbor inputs and all nine outputs cross between the core clock and the right-side clock through small buffers indexed by each side's own grid. The crossing is listed in the clock and reset plan with a bound on its routed delay.
     - Testbench case right_side_phase, right-grid phase sweep of the lane unit test, crossing delay check of the full-size run
     - Case passes. Sweep passes from -8 to +9 ns with five transmit cycles, and at -8, +0.7 and +8 ns with six. Crossing check passes in run 5 on four seeds (3.48 to 3.96 ns against 4.2 ns) with the transmitters and the neighbor lanes' delay-line controls placed beside their pads

The review also worked through the following and found them sound: 40 pairs on each side with 20 A/B pairs on the right for the nine outputs, on-chip termination on every left and right pair, the 480 MHz VCO with two clock dividers per side, 13 PHY B signals in the 14 pins of bank 4, three row reads per accept on one EBR port, readout of about 22 to 24 MB/s against 125 MB/s, and about 38 core cycles of latency before margin.


Runs
----

========================================== ======================================= ==================================================================
Test or run                                Command                                 Latest result
========================================== ======================================= ==================================================================
Model unit tests                           ``make -C model test``                  46 passed, 0 failed
Duplicate removal unit test                ``make -C rtl/trigger/tests/dup``       20,010 checks pass against removal in rank order
Trigger path unit test                     ``make -C rtl/trigger/tests/dup``       4,269 checks pass, depths 18 and 1 cycles
Slice unit test                            ``make -C rtl/trigger/tests/slice``     384,216 checks pass, the planted tie-rule flip fails as it must
Murphi model of the register protocol      ``make model``                          4,561,716 states, no error, liveness holds
Murphi model of the core bridge            ``make model``                          3,199,085 states, no error, liveness holds
Bridge and register testbenches            ``make -C rtl/bus``                     405 and 203 checks pass, frozen core flag included
Lane unit test                             ``make -C rtl/lanes/tests test``        24 checks pass, planted fault caught, four-state run passes
Pin check                                  ``make -C flow pins``                   committed table passes, 16 planted faults each caught
Model efficiency, 3 to 100 GeV             ``l1mu_model efficiency``               0.767 central, 0.766 edge seeds
Duplicate removal out of context, 160 MHz  ``make -C rtl/trigger/tests/dup ooc``   175.0, 180.2 and 180.7 MHz on three seeds
Slice out of context, 160 MHz              ``rtl/trigger/tests/slice/ooc.sh``      178.4, 185.2 and 183.9 MHz on three seeds
Full-size place and route, run 1           ``make -C flow pnr-seeds``              core clock 89.9 and 91.4 MHz against 120.02, fails
Full-size place and route, run 2           ``make -C flow pnr-seeds``              core clock 110.4, 111.9 and 108.9 MHz, fails, crossing 6.25 to 7.50 ns fails
Full-size place and route, run 3a          ``make -C flow pnr-seeds``              core clock 128.2, 120.4 and 119.8 MHz, seed 2 meets every clock and crossing
Full-size place and route, run 3b          ``make -C flow pnr-seeds``              core clock 129.1, 123.6 and 126.2 MHz, crossing 4.30 to 4.35 ns fails
Full-size place and route, run 4           ``make -C flow pnr-seeds``              core clock 124.2, 132.8 and 133.8 MHz, seeds 1 and 3 meet every clock and crossing
Full-size place and route, run 5           ``make -C flow pnr-seeds``              core clock 124.3, 122.2, 122.2 and 121.0 MHz, every seed meets every clock and crossing
========================================== ======================================= ==================================================================

We ran every top-level case in CI length (``make -C tb ci``) on commit 9c29f9f, which holds the core-ready fix, the registered core-block decode, the six-cycle transmitters and the border words loaded from the early tap. Every case compares every settled crossing with the model.

====================== ====== ================== ==============================
Case                   Result Compared crossings Latency from last input bit
====================== ====== ================== ==============================
smoke                  pass   7,921              15.51 crossings
crowded_duplicates     pass   4,359              15.30 crossings
resync_latency         pass   15,022             15.52 crossings
orbit_wrap             pass   8,993              15.30 crossings
quiet_lane_lock        pass   4,360              15.52 crossings
bc0_bit_error          pass   7,872              15.51 crossings
table_load_running     pass   4,360              15.51 crossings
edge_seeds             pass   4,362              15.44 crossings
lane_shift             pass   28,803             15.51 crossings
lane_stop              pass   25,718             15.55 crossings
read_slot_power_up     pass   4,263              15.52 crossings
right_side_phase       pass   11,316             15.51 crossings
clock_loss             pass   7,830              15.51 crossings
checker_self_test      pass   5,426              every planted check fired
====================== ====== ================== ==============================

Earlier runs on the committed RTL, in CI and at full length, passed 13 of the 14 cases and failed clock_loss on its register check. CLOCK_STATUS still showed the core ready while the crossing clock was stopped, and a core read was refused only after 1,693 system cycles. No full-length run has been made on 9c29f9f.

Not covered yet:

* Findings 3 and 14 and case soft_reset_replay wait for the readout and the Ethernet ports. Finding 10 is covered by the protocol model only.
* Run 5 (RTL of commit a4a1ef8 with the committed floorplan) meets every clock and every crossing bound on four seeds, with RTL that passes all 14 top-level cases. Hold has not been checked in any run, because nextpnr-ecp5 does not report it.
* The smoke case on the synthesized netlist has no result on the current RTL.
