Design review
=============

The board's plan was reviewed before any design work, against the customer's requirements only. Each finding below is a concrete case that breaks the plan, worked through step by step, with its severity, the fix now in the design, the tests and runs that cover it and their latest result. Findings 1 to 12 come from the first review. Findings 13 to 16 come from a second review of the fixed plan. Findings 17 to 25 come from a third review of the Ethernet ports, the register protocol with the bus grant, and the readout and spy memory once they were built, findings 26 to 34 from a fourth review of the run-time reference phase trim, findings 35 to 39 from a fifth review of the charge-dependent windows, and findings 40 to 44 from a sixth review of the operation hardening of release 1.2, each in a table of their own below. A later change of the architecture gets the same review and adds rows here.

A result says pass or fail only where the test has run and its result file shows it. The runs are listed with their figures after the tables.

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
     - Testbench case readout_reset_flush, readout unit test (core reset with records in the FIFO, system reset with a record half read), stream bench of event FIFO and packer
     - Case and both benches pass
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
     - Case passes. With the default tables of the run record "Model efficiency with one-station words", edge seeds 0.866 ± 0.003 against 0.856 ± 0.002 on the others
   * - 10
     - The host writes the soft-reset register as request 41. The reset clears the expected number and the reply is lost. The repeat of 41 and every later request then get errors.
     - medium
     - Sequence state and reply cache survive a soft reset. Repeats are matched on source address and port, an error reply carries the expected number, and a flagged request sets it.
     - Murphi model of the register protocol, register protocol unit test, testbench case soft_reset_replay
     - Model, unit test and case pass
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
     - Testbench cases frame_fifo_side_reset and readout_reset_flush, MAC unit test (receive reset in mid-frame, read-side reset with committed frames), readout unit test
     - Both cases and both unit tests pass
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


Review of the Ethernet ports and the readout
--------------------------------------------

The built Ethernet ports, register protocol, bus grant, readout and spy memory were given, with the requirements and the notes, to a reviewer who had no part in them. It worked rates, buffer depths, crossings, resets of one domain alone and the RGMII budget through the RTL, and reported the faults below.

.. list-table::
   :header-rows: 1
   :widths: 3 32 6 27 17 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 17
     - A clean clone runs the readout unit test before anything creates its build folder. The bench's log redirect fails, make stops, and every later CI stage is skipped.
     - high
     - The test recipe creates its folder, and the bench's own exit status is checked instead of being hidden behind a pipe through grep.
     - CI on a clean clone, readout unit test run against the old bench
     - Readout unit test passes and failed on the old bench. CI on a clean clone: passes in 9 min 55 s at 69d9c9c
   * - 18
     - The MAC and packet unit tests and their planted faults are outside the CI target, so a regression in either unit is never seen.
     - medium
     - Both tests and their planted faults run in the unit stage of CI.
     - make unit
     - Both tests and their eight planted faults pass and are caught
   * - 19
     - The transmit clock leaves 1.6 ns after the data from an odd VCO divider with a 40 % duty cycle (3.2 ns high). A PHY strapped for its own transmit delay then sees the clock 1.6 ns late instead of within 0.5 ns, and RGMII's 3.6 ns minimum high time is broken. No budget states which PHY mode the board needs.
     - medium
     - The system PLL runs its VCO at 500 MHz and divides by four, so TXC keeps a 50 % duty cycle and lags the data by 1.75 ns. The Ethernet note gives the RGMII budget in both directions with the PHY figures marked as assumed, and states that the PHY must add its receive delay and no transmit delay.
     - MAC unit test (TXC high and low times of 3.6 ns, data stable around each TXC edge, planted odd-divider and no-shift faults), PHY timing checks of the top-level testbench
     - MAC test passes, and both planted faults are caught. No PHY timing check fires in the 26 top-level cases
   * - 20
     - The frame FIFO handshakes, frame counts, receive resets and the event FIFO pointers are in no list of crossings, so the first full-size run with the Ethernet ports fails the sign-off check or leaves them unbounded.
     - medium
     - Every new crossing has a row with its register groups and a bound of one period, and the sign-off check fails on any crossing endpoint outside a listed group.
     - Sign-off check of the full-size runs
     - Every crossing endpoint belongs to a listed group in runs C and D, and every group meets its bound (run record "Full-size place and route, run 7")
   * - 21
     - The whole Ethernet port had been placed and routed only once, at 127.9 MHz on one seed, limited by the register protocol's reply memory read without its output register.
     - medium
     - Block RAM outputs pass their output register or a fabric register, the frame FIFO's full and stop flags are registered, and the reply leaves from a word shifter. The port's block RAMs get fixed sites out of context, because two blocks with the same nets never separate in the static placer.
     - Out-of-context run of one port at 167 MHz, full-size runs
     - Receive clock 216.3, 210.6 and 207.6 MHz on three seeds. System clock 159.9, 172.0 and 145.7 MHz, so 167 MHz is met on one seed of three, a known issue
   * - 22
     - With NEIGHBOR_READ_DELAY 5 and OUTPUT_DELAY 5 the 16-entry early memories of the latency pipeline are overwritten before a row's last columns are written, and every record carries wrong rows without any flag.
     - low
     - Records built while NEIGHBOR_READ_DELAY is zero or NEIGHBOR_READ_DELAY + OUTPUT_DELAY exceeds 9 carry error flag bit 4, and the interface note states the range.
     - Readout unit test at 5 + 5, planted loss of the flag
     - Test passes and the planted fault is caught
   * - 23
     - The bus holds its grant for 64 system cycles after a SOFT_RESET bit 0 pulse, but the system reset that follows two cycles later ends the hold, which contradicts the interface note. The reply to that write is always cut by the reset, not sometimes.
     - low
     - The notes now say that the reset clears both ports' request state, so a waiting request of the other port never starts and its repeat runs, and that the host collects the SOFT_RESET reply with its repeat.
     - Register protocol unit test (soft reset between a request and its retry), testbench case soft_reset_replay
     - Unit test and case pass
   * - 24
     - The readout bench printed 7,971 passed and then aborted at exit with status 1, and the test target piped it through grep, so a crash would have passed.
     - low
     - The bench destroys its model before returning, and the target checks the exit status.
     - Readout unit test, run once on the old bench
     - Test passes, and it failed on the old bench as it must
   * - 25
     - A write of PORT_CONTROL bit 0 while the override registers are zero gives the port address 0.0.0.0, which survives soft resets. A PORT_IP write that lands between the transmitter's checksum sum and its header load sends one frame with a bad IPv4 checksum.
     - low
     - The transmitter takes the port's own addresses once per frame. The interface note gives the outcome of a write to a port's own address and tells the host to write the override addresses before PORT_CONTROL bit 0.
     - Packet layer unit test
     - Test passes. No test writes an address in the middle of a header

The reviewer also worked through the following and found them sound: the order of the sequence rules, the cache key and the half switch at commit, bad requests and short payloads, round-robin grants with words taken only from the granted port, the frame FIFO's full limit, commit and side resets, frame drops counted once through a receive reset, FCS and padding, the MDIO frame and read timing, the UDP and ICMP checksums, gap-free payloads, 46 cycles per record with the chunk mapping of words 4 to 41, and an event FIFO that fills in 213 us of the densest trigger pattern while draining 3.1 records per 240 crossings.

Review of the reference phase trim
----------------------------------

The run-time trim of the grid's phase reference and the register-set RGMII receive delays changed the clocking, so the plan of that change was reviewed again, by a reviewer who had the requirements and the plan only. The reviewer took the aperture as 0.38 ns, D as the right side's reference skew less the left side's (1.91 ns on run 6), and worked every case below from the plan's rules as written.

.. list-table::
   :header-rows: 1
   :widths: 3 32 6 27 17 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 26
     - Nothing tied the two dividers to each other. With D = 1.91 ns and the left reference 3.0 ns after the left slot-0 sample, the left passes in its wanted phase and the right only in the other, so the restart loop settles with sclk_right 4.31 ns after the core clock. The side buffers then need 8.46 ns in a core period of 8.316 ns.
     - high
     - Each grid also samples the other side's slot-0 flag through three registers and wants low, high, low from it, which fails on one side for either half-period pairing. One controller restarts both dividers together, because one side's restart would fail the other side's check.
     - Clocking unit test with the right divider one edge period late and a reference skew difference of 1.04 ns, planted grid without the check
     - Never both grids good in 363 restarts, of which 181 passed both reference checks. The planted grid comes good and is caught
   * - 27
     - The scan read a missing common position as opposite divider phases, but with the same pairing and D = 3.9 ns there is none either, and with the wrong pairing at D = 1.0 ns it found about 2 positions and accepted them. The promised margin of 1.76 ns per sample ignored D.
     - medium
     - The margin is stated with D, as half the common run less 0.13 ns. The host accepts 4 common positions or more, at least 0.39 ns per sample. With the pairing check a missing common run means a pairing to restart or a D beyond the window.
     - Interface specification, section "Reference phase and receive delays", cases reference_trim_nominal, _early, _late, _late_other and _both_phases
     - The nominal scan keeps position 0 of a 15-position window, and the early and late ones move 8 steps and match the nominal latency of 15.5464 crossings. On a window edge the scan first keeps either divider phase, and since the host checks the fast-command arrival afterwards and moves the reference half a core period and restarts on the other phase, reference_trim_late_other and reference_trim_both_phases end at the nominal latency in the release 1.1 run. The path with fewer than 4 common positions never ran, because both grids behave alike in the models
   * - 28
     - Scan step 1 had no outcome after a second failed wait, and bit 0 held a controller only in RUN, so a divider on a window edge could settle either way during the scan.
     - medium
     - With bit 0 set, SETTLE goes on to RUN on a bad verdict or its time-out, so every scan runs on fixed dividers. The scan sets bit 0 first and waits 20 us.
     - Clocking unit test, scan set in HOLD, in SETTLE and in the unsettleable pairing loop
     - Pass, RUN after at most 1,033 system cycles with the dividers kept
   * - 29
     - A PORT_RECEIVE_DELAY write outside -39 to +88 asks for a tap that does not exist, so bit 31 never clears and every later write of the register ends with a bus error until board_reset_n.
     - medium
     - The write is clamped to -39 to +88 and the register reads the clamped value once it is reached.
     - Case trim_registers
     - Pass, writes of -50 and +100 read back -39 and +88
   * - 30
     - A host on one port that moves that port's receive delay out of the eye loses every later request to it and cannot move it back.
     - medium
     - The interface specification gives a centring procedure that moves a port's delay through the other port only, and a board with one port cabled keeps the default.
     - Interface specification, section "Reference phase and receive delays"
     - Procedure stated, not run on the board
   * - 31
     - The RGMII delay-line controls cross from the system clock into I/O cells on the receive clock and had no crossing row and no rule for DIRECTION before MOVE.
     - medium
     - DIRECTION settles three system cycles before MOVE rises, and the crossing table has a row for the controls.
     - Structural crossing check in CI, routed sign-off
     - Both control rows pass the structural check and the routed sign-off on seeds 2, 3 and 4 of the release run
   * - 32
     - REFERENCE_PHASE counted modulo 256 while the reference repeats every 96 steps, so a stored +130 read back as -126 and named a phase two core periods away.
     - low
     - The offset counts modulo 96 and reads -48 to +47.
     - Case trim_registers
     - Pass, +50 reads back -46
   * - 33
     - A reset or a crossing PLL unlock during a phase or delay move, and the PLL's phase after a relock, had no stated outcome.
     - low
     - The interface specification states that only the power-up reset stops a move, that a cut step may go uncounted, that steps are written only while the PLL is locked, and that the relock keeps the phase, which is in the list of figures to confirm on the board.
     - Interface specification, section "Where requests meet"
     - Stated, the relock figure is not measured
   * - 34
     - The budgets note named the RGMII delay cell DELAYG while the Ethernet note uses DELAYF.
     - low
     - Both notes say DELAYF.
     - Reading of both notes
     - Corrected

The reviewer also recomputed and found sound the window of 16 steps, the 2 us wait per position against the re-arm, 23 crossings and the synchronizers, the restart after a trim landing on the same phases, the load slots, the neighbor budget of 10.2 ns, the RGMII margins and the reading of the dynamic phase ports.

Review of the charge-dependent windows
--------------------------------------

The plan of the charge-dependent M1 and M2 windows was reviewed, with the requirements and the specification of release 1.0, by a reviewer who had no part in it. Every case uses seed 20 with M1 windows of width 13 at starts -11 (set 0) and -1 (set 1) and M2 windows of width 9 at starts -7 and -1, offsets from the projected pad, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 3 32 6 27 17 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 35
     - M1 fires at -3 and +3 and M2 at -6 and +2, so set 0 keeps -3 and -6 and set 1 keeps +3 and +2. The M1 distances are equal and M2 should give set 1. A set choice that reused the encoder's bit for b being at least as near as a picked set 0 and sent pT code 5 negative instead of 17 positive.
     - medium
     - Each station compares the distances of b and a with both outcomes, strictly nearer and equal, and the set choice takes M1, then M2, then set 0.
     - Model unit tests, slice unit test of the charge windows, case charge_window_ties
     - Pass in the release 1.1 run. The model's unit tests give set 1 for the review's case, the engine bench checks every set-choice outcome against the model with its planted tie fault caught, and charge_window_ties sends pT code and charge of set 1
   * - 36
     - Counted by the specification's rules, the second starts, the span, the membership compares, the equal compare, the set choice, the index from the winning start and the enable select come to about 109 LUT4 per engine, 327 per slice, 12.7 % of the slice alone (2,579) and 11.1 % in the board (2,933), above the customer's tenth.
     - medium
     - The added logic is counted part by part and the slice is measured out of context and in the board against release 1.0. A growth above a tenth is reported with its cause, and no function is cut.
     - Specification, section "Main sizes", slice out of context and synthesis of the board
     - Missed against the tenth. By the count 705 LUT4 a slice are added and 522 go, 183 net, 7 % of 2,579. The slice alone measures 2,847 LUT-equivalents, 10.4 % above 2,579 and 9.8 % below the release 1.0 slice as built (3,156), and 2,782 in the board against 2,933
   * - 37
     - With CHARGE_WINDOWS in the core control register, a write of it together with RUN still sent up to six crossings searched with the bit at zero, and a release 1.0 script that writes 0x3 for a resync cleared the bit and was refused, so its resync was lost.
     - medium
     - The bit has its own register, SEARCH_CONTROL, whose writes are refused while RUN is one. The run gate takes RUN with CHARGE_WINDOWS at the search crossing start.
     - Bus unit test, case search_control
     - Pass in the release 1.1 run. The bus bench covers both orders on one and on two ports, resync and stop writes and the kept value through a core reset, with 3 planted faults caught, and search_control passes
   * - 38
     - The readout rows are 396 bits, exactly 11 by 36, so storing the two winners' sets needed one more DP16KD in each of the latency and spy memories and changed the record rows.
     - low
     - The set is not stored. The row holds every search input, and the model recomputes the set from the row and the loaded tables.
     - Readout record check of every charge-window case against the model's rows
     - Pass in the release 1.1 run. Every record and spy row of the six charge-window cases matches the model's row, and the set is not stored
   * - 39
     - With M2 starts -4 and -16 and width 8, M2 firing only at 0 and M1 only at +5, the nearest hit in window 1 finds no M2 hit, while the one-sided compare keeps 0 with index 16, which wraps to 0 in the 4-bit field. The board sent a candidate that a model of the plain rule did not.
     - low
     - The one-sided membership with the index modulo its field is the definition for every window in the specification and the model. It equals the nearest hit in window q for covering windows, which the table generator writes.
     - Model unit tests, slice unit test of the charge windows, case charge_window_non_covering
     - Pass in the release 1.1 run. The model's unit test and the engine bench's hand case give the wrapped index 0, and in charge_window_non_covering the sent candidates keep 4,960 hits outside their window, 1,893 with a wrapped index, every crossing matching the model

The review also found sound the release 1.0 results with CHARGE_WINDOWS zero, the nearest hit in each set's window for covering windows, indices of 5 and 4 bits and a 13-bit address with the shared widths, a span that fits the search vectors at every field limit, and the latency sums of 45 cycles from the reference time, 47.5 of 48 cycles from the latest front-end bit and 18 cycles in the trigger path with 9 in the slice.

Review of the operation hardening
---------------------------------

Release 1.2 masks and counts bad lanes on the board, guards the crossing clock's frequency and stretches the PHY resets. Its plan was reviewed, with the requirements, the specification, the clock and reset plan, the budgets and the lane notes, by a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 3 32 6 27 17 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 40
     - Lane 29 drifts past LANE_ERROR_LIMIT while running and sweeps again. The sweep and the lock orbit take about 24,600 crossings, some 0.8 ms without commands, so about 80 accepts are lost at 100 kHz, and a RESYNC or counter reset in that time is lost too. ACCEPT_COUNT and the records show nothing, and every later accept number lies about 80 below the other boards'. Zeroing failing words also drops an L1A on a bit error anywhere in its word.
     - high
     - Dropped fast-command words and crossings with lane 29 inactive are counted in COMMAND_ERRORS and set error flag bit 5 in the next record. While RUN is one, lane 29 past its limit only raises CORE_STATUS bit 4, and the host relocks it at a resync.
     - Case command_drops, lane unit test of the word checks
     - command_drops passes. The word-check bench passes 44 of 44, among them a failing command word that decodes nothing and lane 29 past its limit while running, which raises CORE_STATUS bit 4, keeps its lock and read slot and is not swept again
   * - 41
     - A frame check against the previous word's frame bit fails word n and word n + 1 for one flipped frame bit on word n. Two words are zeroed, three errors counted, and a command in word n + 1 is lost.
     - medium
     - After lock the frame bit is checked against a toggle phase taken at lock, and each failing word is counted once in WORD_ERRORS.
     - Case frame_bit_flip, lane unit test of the word checks
     - frame_bit_flip passes. In the word-check bench one flipped frame bit zeroes one word, which WORD_ERRORS counts once
   * - 42
     - A test stand at 38.0 MHz turns the guard off in CLOCK_CONTROL. The scan's first step writes CLOCK_CONTROL 1 as a whole word and clears the bit, the next measurement trips the guard, the fast-command lane never locks and the trim fails. A system reset clears the bit too.
     - medium
     - The guard's enable is bit 0 of its own register, CLOCK_GUARD, kept through every reset and cleared only at configuration.
     - Case with the guard off during a scan, clock monitor unit test
     - clock_guard_low_off and clock_guard_scan pass. The guard bench keeps the guard off through measurements, system resets and board_reset_n at the monitor's port. No case runs a scan with the guard off at 38.0 MHz
   * - 43
     - Counting the PHY reset stretch on the oscillator pad adds a clock that the clock table does not name, so the crossing check stops on it, and three crossings (board reset into the counter, the stretch into the system clock, the PHY reset outputs) have no row.
     - medium
     - The stretch counts on the system clock in the power-up domain after the power-up release. While the system PLL is unlocked the power-up reset already holds the PHYs, so no clock or crossing is added.
     - Structural crossing check, case with a board_reset_n pulse of one system cycle, reset unit test
     - The structural check passes with no new clock or row. board_reset_pulse passes, and the stretch bench passes 10 of 10 with the stretch exact to the cycle after a pulse of one cycle
   * - 44
     - A crossing clock at 43.5 MHz trips the guard. A soft reset clears the meter and releases the guard, and for up to 1 ms the core runs above the routed limit of the lowest seed, accepts table and lane writes that every reset keeps, and can send candidates.
     - medium
     - The guard's verdict, its count of measurements in the band and the last measurement are kept through every reset. Only two successive measurements in the band release it.
     - Case with a soft reset while the guard is tripped, clock monitor unit test
     - clock_guard_high passes. The guard bench keeps the verdict, the count in the band and the last measurement through a system reset and board_reset_n, and a core soft reset while tripped ends with the core held

The review also found sound a tracker per side, which waits at most 13 cycles for a judgement (3 on the right) against 27 cycles between a lane's judgements, the zeroing in the capture stage, which keeps the early tap and the latency of 45 cycles, the deskew lag taken again at the BC0 that completes a relock with the fast-command read slot unchanged, the band of 39.0 to 41.0 MHz, which holds 40.083 MHz and lies below the delivered image's routed limit (note "Interface timing budgets", section "Frequency range"), the guard joining the reset row of the PLL lock, and about 20 to 25 LUT4 per lane with the device at 67 %.

Runs
----

========================================== ============================================= ==================================================================
Test or run                                Command                                       Latest result
========================================== ============================================= ==================================================================
Model unit tests                           ``make -C model test``                        68 passed, 0 failed
Duplicate removal unit test                ``make -C rtl/trigger/tests/dup``             20,010 checks pass against removal in rank order
Trigger path unit test                     ``make -C rtl/trigger/tests/dup``             4,269 checks pass, depths 18 and 1 cycles
Slice unit test                            ``make -C rtl/trigger/tests/slice``           384,216 checks pass, the planted tie-rule flip fails as it must
Charge-window unit test                    ``make -C rtl/trigger/tests/engine``          39,848,729 checks pass, every set-choice outcome met, planted tie fault caught
Murphi model of the register protocol      ``make model``                                4,561,716 states, no error, liveness holds
Murphi model of the core bridge            ``make model``                                9,074,800 states in 60 s, no error, liveness holds
Bridge and bus testbenches                 ``make -C rtl/bus``                           405 and 744 checks pass, 9 planted faults caught
Register protocol unit test                ``make -C rtl/ethernet/tests/protocol``       198 checks pass, 7 planted faults caught
MAC unit test                              ``make -C rtl/ethernet/tests/mac``            22 checks at +100 and -100 ppm, 6 planted faults caught
Packet layer unit test                     ``make -C rtl/ethernet/tests/packet``         23 checks pass, 3 planted faults caught
Readout unit test                          ``make -C rtl/readout/tests``                 7,975 and 1,030 checks pass, 7 planted faults caught
Lane unit test                             ``make -C rtl/lanes/tests test``              26 checks pass, planted faults caught, four-state run passes
Four-state run of the whole top            ``make -C signoff/fourstate test``            3,750 samples without X or Z, 2 planted resets caught
Pin check                                  ``make -C flow pins``                         committed table passes, 17 planted faults each caught
Model efficiency, 3 to 100 GeV             ``l1mu_model efficiency``                     0.856 central, 0.871 edge, 0.857 with charge windows
Out of context at a third above the clock  ``make ooc``                                  slice, duplicate removal, 30 lanes, trigger path and readout meet on three seeds, the Ethernet port's system clock on one
Full-size place and route, runs 1 to 5     ``make -C flow pnr-seeds``                    without the Ethernet ports and the readout, run 5 met every clock on four seeds
Full-size place and route, run 6           ``make -C flow pnr-seeds``                    with the Ethernet ports and the readout, core and system clocks fail on four seeds, hold met
Full-size place and route, run 7           ``make -C flow pnr-seeds``                    every clock, hold and crossing met on four seeds, core clock 128.95 to 133.60 MHz
Full-size place and route, release 1.0     ``make results``                              every clock, hold and crossing met on seeds 2, 3 and 4, core clock 125.34 to 130.94 MHz, seed 1 stalls
Full-size place and route, release 1.1     ``make results``                              every clock, hold and crossing met on seeds 2 and 3, core clock 127.34 and 129.02 MHz; seed 1 core clock, seed 4 board reset row
========================================== ============================================= ==================================================================

The release run of commit 542616b (run record "Release 1.1") ran every top-level case at CI length within ``make ci``, with the host reaching the board only through its two Ethernet ports. Every case compares every settled crossing with the model and every readout record with the model's record of its crossing. All 54 cases pass at CI length and at full length, six of them with CHARGE_WINDOWS set, and no miss is listed. The full-length readout run checked 825,363 crossings at 16.66 MB/s of records against the 15 MB/s required. In the release 1.0 run of ab7f4f8, 44 of 46 cases passed at CI length and 42 at full length.

Not covered yet:

* The refusal of a core access within 4 system cycles is checked in the bridge unit testbench only, because Ethernet hides cycle timing from the host. The first cycle after each reset is placed from the design's hierarchy by the first-cycle cases, in RTL only.
* The CI cases load the momentum words of their own crossings only, and unloaded words read zero in simulation, while the interface note calls them undefined.
