Quadrant trigger board specification
====================================

The board is one LFE5U-85F (speed grade 8, CABGA554) that serves one quadrant of the forward muon spectrometer's level-1 trigger. Every 25 ns crossing it takes 240 pad bits on 24 front-end lanes and 50 border pad bits on five neighbor lanes, all LVDS at 480 Mb/s, aligned to the 40 MHz crossing clock and to the fast-command lane. Each of the 64 M3 pads seeds a search through windows in M1, M2, M4 and M5, and a momentum table turns the nearest M1 and M2 hits into a pT code and a charge. Duplicates are removed and the two best candidates leave on four sorter lanes a fixed 45 core cycles after the crossing's reference time. Our own border pads leave on five neighbor lanes. All trigger processing runs at 120 MHz, three core cycles per crossing. Register access, readout and the spy memory use two RGMII ports on a local 125 MHz oscillator, so they stay up when the crossing clock is lost. The ports run at 1000 Mb/s full duplex only, and 10 and 100 Mb/s are not served (note "Ethernet ports", section "MDIO").

The note "Data formats" is normative for every format that crosses a unit boundary. This note gives the behaviour around those formats, the reasons for them and the main sizes. Ports and registers as seen from outside are in the note "Interface specification".

Pads and projection
-------------------

Each station is one row of projective pads along the bending coordinate. M3 pad i lies on the line to the interaction point through pad i of M1 and M2, pad i >> 1 of M4 and pad i >> 2 of M5. The own 240-bit vector, the extended vectors and their indices are given in Data formats, section "Stations and pads". We index every window in extended coordinates, so a window that reaches into a neighbor's pads needs no special case. A pad outside the extended vector never fires.

Links
-----

Link word and lock
~~~~~~~~~~~~~~~~~~

Every lane carries one 12-bit word per crossing with ten payload bits, a frame bit and a parity bit (Data formats, section "Link word"). Parity is even only on the BC0 crossing, so every lane carries its own crossing marker and deskew needs no side channel.

A lane declares word lock by the rule in Data formats, section "Lock rule". The rule needs a full orbit and two BC0 markers because a quiet lane (all pads zero) also passes the frame and parity checks when it is aligned one bit late. The true parity bit is then read as a frame bit that still toggles, and parity still holds on every crossing except around BC0. A short lock rule would accept that alignment, and a phantom pad would fire on every other crossing. Around a quiet BC0 word the late alignment shows frame errors, so a clean orbit with two markers one orbit apart rejects it.

A BC0 word with odd payload parity among words with even payload parity hides those errors, and the fast-command lane's BC0 word, which carries the BC0 command alone, is such a word. The late alignment then passes the orbit with its marker on the word before BC0. Its own words read one bit earlier are the true words, which fail their checks only on their one BC0 marker. A lane therefore counts, from the first marker of the attempt, the words that fail the frame or parity check when read one bit earlier, and refuses a lock that completes its orbit with fewer than eight of them. It then tries the alignment one bit earlier. A true alignment with random pads fails so on about three words in four. When its payload bit 9 toggles, the frame check read one bit earlier passes, and a word fails wherever the parity of payload bits 0 to 8 differs from that of the word before, on about every other word with random pads. The fast-command lane also refuses a lock whose closing marker lacks the BC0 command. The late alignment reads that word's payload bit 0 from payload bit 1 of the word before BC0, which is RESYNC.

Both refusals look only at the candidate's own words, so errors on the true alignment do not decide them.

* A data lane locks late only when link errors give the words read one bit earlier seven failures besides the BC0 marker in the attempt's orbit while the late alignment's parity holds. A flipped true frame bit together with a second bit that keeps that parity gives two, so at least four such words are needed.
* The fast-command lane locks late only when its late alignment reads RESYNC on the word before the closing BC0 and the errors above occur as well.
* A lane whose payload bit 9 toggles on every crossing is judged by the parity of its payload bits 0 to 8. It locks at its true alignment when that parity changes from one word to the next on at least seven words of the orbit, as with random pads or four isolated hits. With one to three isolated hits in each orbit it is refused at its true alignment, the alignment one bit earlier fails its attempt, and the lane alternates between the two while that lasts. With payload bits 0 to 8 always zero the words read one bit earlier are a legal stream of their own, which carries payload bit 0 on its BC0 word alone or on every word but that one, and the lane locks there, one bit early.
* In the refused case the lane locks two attempts after its sweep. With the default EYE_DWELL of 64 and an orbit of 3,564 the fast-command lane is locked within 0.98 ms of the core leaving reset.

After lock the lane keeps its own orbit position and checks every word against it.

* Every word whose parity disagrees with the marker expected at that position counts one parity error. A BC0 word with even parity is a good marker whatever the frame bits around it. A single bit error therefore counts one, on a BC0 word, on the word before it or any other, and never unlocks the lane. A marker that moved within the orbit counts two, one where it is missing and one where it appears.
* The frame bit is checked against a toggle phase taken from the word that completed the lock, not against the previous word. One flipped frame bit therefore fails one word.
* A marker that is missing from its expected position in two successive orbits unlocks the lane and counts one lock loss. The lane has then moved by whole crossings, and its old deskew offset would deliver the wrong crossing.
* A marker whose deskew position disagrees with the offset taken at lock also counts one parity error, and two such markers in successive orbits unlock the lane in the same way.
* An unlocked lane is masked at once. It runs the lock rule again at the same tap and alignment, and on success takes a new deskew offset from its next BC0 marker.
* Frame errors never unlock a lane by the marker rule. They count towards the error limit below.

A lane delivers zero pads while it is unlocked, masked in LANE_MASK, flagged with an arrival margin error, without a valid deskew offset, or with its offset outside the range of a tap (section "Deskew"). LANE_ACTIVE shows the lanes that deliver data. The fast-command lane obeys the same rules. While it is not active no fast command is decoded, and the crossing counter runs on unchecked.

Failing words
~~~~~~~~~~~~~

A locked lane checks every word it stores. A word fails when its frame bit differs from the toggle phase or its marker disagrees with the marker expected at its position. It also fails when the two words before it both failed these checks of their own. A stuck input sends the same word every crossing, with even parity, so it shows a marker everywhere and its frame bit matches the toggle phase on every second word. Its word at position 0 would then pass whenever the toggle phase has the stuck level there, and a stuck-high word would deliver ten fired pads or decode every fast command. With the rule every word of a stuck lane fails, whatever LANE_ERROR_LIMIT and RUN are, and the lane delivers again from the second word after its input returns. A failing word is delivered as zero pads for its crossing, at both deskew taps, and a failing fast-command word decodes no command. The check and the zeroing sit in the lane's capture stage, which writes the word's flag beside it and clears the payload on its way into the deskew buffer, so no latency cycle is added. The model zeroes the same words, and the testbench still compares crossing by crossing.

Each failing word is counted once in WORD_ERRORS(k), whatever number of checks it fails. FRAME_ERRORS(k) and PARITY_ERRORS(k) count the checks as before.

* A flipped payload or parity bit fails one word and counts one parity error.
* A flipped frame bit also breaks the parity, so it fails one word and counts one frame error and one parity error.
* Two flipped payload bits keep the parity and the frame bit, so the word passes with a wrong payload. The checks cannot see it.
* Two successive words that fail their own checks also fail the word after them, whatever it carries. A single failing word never costs the next.

Error limit
~~~~~~~~~~~

A locked front-end or neighbor lane counts its failing words from the start of each of its own orbits. When the count passes LANE_ERROR_LIMIT, the lane trips. It leaves lock and is masked from the next core cycle, counts the trip in LIMIT_TRIPS(k) and in LOCK_LOSSES(k), and sweeps its eye from tap 0 as a relock request would. It then relocks and takes its deskew offset from its next BC0 marker, as after every relock, so it returns at its fixed latency without a host write.

LANE_ERROR_LIMIT is 2,047 after configuration and lies in 0 to 4,095. The default trips a lane whose words fail more often than not within an orbit. A lane whose sampling point has crossed a bit edge reads every word one bit off. With busy payloads about three words in four then fail, because half the frame bits and half the parities come out wrong, which is 2,673 of 3,564. A quiet lane one bit off fails at least every second word, because its frame position then holds a payload bit, which stays zero, or the parity bit, which toggles in the opposite phase. A lane with a worn eye and sparse errors keeps its tap, and only its failing words are lost. A host that wants a lane centred again sooner writes a lower limit.

The fast-command lane follows the same rule while RUN is zero. While RUN is one it does not trip, because a sweep takes about 0.8 ms with the default EYE_DWELL, some 80 accepts at 100 kHz, in which no command would be decoded. Passing the limit then sets CORE_STATUS bit 4, which stays set until the lane is relocked or the core is reset, and the host relocks the lane at its next resync. Its read slot is never moved by the board.

Lost commands
~~~~~~~~~~~~~

A lost L1A shifts every later accept number against the other boards, so the timing unit counts what it could not decode. At the command read of every grid crossing (grid slot 2) it counts a dropped command word when lane 29 is active and its word failed, and a crossing with lane 29 inactive otherwise. Both counts are kept in COMMAND_ERRORS. Either event raises a pending flag, which the next accept queued takes into its record as error flag bit 5 and which is then cleared. Counter clear and a core reset clear the flag.

After a core reset COMMAND_ERRORS counts every crossing until lane 29 is active again, so the host clears the counters before it sets RUN, as its procedure does.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A relock write while a lane sweeps after a trip starts the sweep again from tap 0, as every relock does.
* A trip and a relock write in the same core cycle give one sweep, and the trip is counted.
* A resync while a lane sweeps does not reach the lane. The lane takes its offset from its first BC0 marker after lock, as it would without the resync.
* A LANE_ERROR_LIMIT write while running takes effect in every lane in the fourth core cycle after the register write. The count of the present orbit is kept and compared with the new limit, so a lane whose count already passes it trips then.
* A relock of lane 29 while RUN is one clears CORE_STATUS bit 4 at once, and the lane sweeps as usual.

Eye centering
~~~~~~~~~~~~~

Each input pair passes through a DELAYF with 128 taps before its IDDRX2F. We take 25 ps per tap as an assumed figure, so the 127 steps span 3,175 ps, about 1.52 unit intervals of 2,083 ps. Every sweep therefore contains one whole eye and at least one edge.

After a core reset or a relock request (LANE_CONTROL bit 8) the lane sweeps the tap from 0 to 127. A shared tick every EYE_DWELL crossings paces all lanes. After each step the lane lets one tick pass while the delay line and its group pipeline settle, clears its error flags at the second tick and judges the tap at the third. A tap is error-free when at least one of the 12 bit alignments saw no frame error and no two even words in a row in that dwell. A single even word is not counted, because the sweep cannot tell it from a BC0 marker. We take the widest run of consecutive error-free taps and set the tap to its first tap plus half its length, rounded down. Between runs of equal width the one with the lower first tap wins. If no tap is error-free the sweep starts again. An EYE_DWELL below 3 is taken as 3, so that the settling dwell always covers the group pipeline.

A sweep takes 128 taps of three dwells, 384 x EYE_DWELL crossings. With the default EYE_DWELL of 64 that is 24,576 crossings, 0.61 ms.

At the chosen tap the lane checks the alignments once more for one dwell and takes the first error-free one, counting up from alignment 0 after a sweep and from the failed alignment plus one after a failed lock attempt. It then applies the lock rule. The rule fails on a frame error, on a second marker less than one orbit after the first, on a missing marker at the end of the orbit, or when no marker is seen in 4,095 words. The lane then moves on to the next error-free alignment at the same tap, and after all twelve it sweeps again. This is how the one-bit-late alignment of a quiet lane is passed over.

The tap and the alignment are reported in LANE_STATUS.

Bit and word alignment
~~~~~~~~~~~~~~~~~~~~~~

The IDDRX2F delivers four bits per core cycle, earliest bit first. A 12-bit word spans three core cycles, so it can end at one of 12 positions, four bit offsets in each of three slot phases. The bit alignment (LANE_STATUS bits 16-19) is that position, 0 to 11. Word alignment is done in the fabric over all 12 positions, and ALIGNWD of the IDDRX2F stays low.

The left lanes (0 to 23 and the fast-command lane 29) pass each four-bit group through one register on the core clock, so a group reaches the lane logic 8 unit intervals after its first sample. The right lanes (24 to 28) cross from the right-side clock in their side buffers, which costs a second stage, and their groups are 12 unit intervals old. The right side cannot drop that stage, because the buffer needs a register on each clock.

Lane maps
~~~~~~~~~

The lane numbers and payload maps of the 24 front-end lanes, the five neighbor lanes, the nine transmit lanes and the fast-command bits are given in Data formats, sections "Lane map" and "Fast commands". The border map (Data formats, section "Border vectors") follows from the largest windows.

* A maximum window of 24, 16, 8 or 4 pads reaches at most 12, 8, 4 or 2 pads to one side of its projection. For seed 63 that is at most M1 pad 75, M2 pad 71, M4 pad 35 and M5 pad 17. The upper border of 30 pads (14, 10, 4 and 2 per station) holds all of it.
* The lower neighbor sends on two lanes, so the lower border has only 20 pads (10, 6, 3 and 1). Maximum windows of seeds 0 and 1 lose up to two pads in M1 and M2 and one in M4, and M5 windows of seeds 0 to 3 lose one pad. The window tables clip these windows to the border map, and the model applies the same clipping. With the model's default tables (widths 23, 15, 5 and 3) only seed 0 is clipped, by one pad in M1 and one in M2.
* The model reports the efficiency of edge seeds (0 to 7 and 56 to 63) separately, so the loss from clipping is measured and not hidden in the average. Its default run finds 0.866 ± 0.003 of the 3 to 100 GeV muons on edge seeds against 0.856 ± 0.002 on the others, so clipping costs nothing measurable.

Crossing grid and read slots
----------------------------

Crossing grid
~~~~~~~~~~~~~

The grid numbers the three core cycles of a crossing as slots 0, 1 and 2 (Data formats, section "Crossing grid and read points"). It is taken from the crossing clock and never from data. The crossing-clock PLL gives a 40 MHz phase reference at a fixed phase, and the core clock samples it. Slot 0 is the core cycle that starts at the reference's rising edge.

The same sampling checks the phase of the CLKDIVF that divides the 240 MHz edge clock to the core clock. At the starts of slots 0, 1 and 2 the reference must read low, high and low. With the other divider phase it reads low, high and high, and a restart controller on the system clock restarts the divider through its reset and checks again. The core stays in reset until both sides pass (CLOCK_STATUS bits 4 and 5). The PLL phase, the sampling margins and the restart timing are given in the note "Clock and reset plan". Lane alignment can move a lane's data but never the grid.

Crossing-clock frequency
~~~~~~~~~~~~~~~~~~~~~~~~

An accelerator's crossing clock is close to 40 MHz but not exactly 40 MHz. The LHC's runs at about 40.079 MHz. The board must accept a crossing clock of up to 40.079 MHz with a tolerance of +100 ppm (an assumed figure), which is 40.083 MHz. Every clock derived from it scales with it.

=================================== ===== ================= ===============
Clock                               Ratio Highest frequency Shortest period
=================================== ===== ================= ===============
crossing clock, phase reference     1     40.083 MHz        24.948 ns
link clock (eclk_left, eclk_right)  6     240.50 MHz        4.158 ns
core_clock, sclk_right              3     120.25 MHz        8.316 ns
crossing PLL VCO                    12    481.00 MHz        2.079 ns
=================================== ===== ================= ===============

The clock plan table (constraints/clocks.csv) holds these ratios with the nominal frequency and tolerance of every source clock. The system oscillator is taken at 125 MHz and 50 ppm (assumed), the PHY receive clocks at 125 MHz and 100 ppm. The pin table constrains each clock input at its highest frequency rounded up to 1 kHz, so the crossing clock is constrained at 40.084 MHz, and the pin check fails on any other value. The crossing bounds and skew limits of the note "Clock and reset plan" are derived from the same shortest periods.

Other parts of the design were written for 40.000 MHz.

* The crossing PLL keeps its settings. Its VCO runs at 481.0 MHz, inside the ECP5 VCO range of 400 to 800 MHz.
* CROSSING_CLOCK_FREQUENCY counts over 125,000 system cycles and reads about 40,079 on the LHC clock. The counter and the clock-presence rule do not depend on the frequency.
* The clocking unit test runs the crossing clock at 40.000 MHz with up to 50 ppm of drift. The top-level testbench runs it at 40.000 MHz with 20 ppm of wander in most cases, and at 40.083 and 40.075 MHz without wander in two CI cases, each with the oscillator and both PHY receive clocks at their opposite tolerance limits (testbench note, section "Cases").

Crossing clock guard
~~~~~~~~~~~~~~~~~~~~

A crossing clock inside the PLL's lock range but above the highest frequency that the routed core supports, 40.87 MHz on the delivered seed 2 (note "Interface timing budgets", section "Frequency range"), passes every grid check while core paths fail. The clock monitor therefore judges each measurement of CROSSING_CLOCK_FREQUENCY against a fixed band of 39,000 to 41,000 counts, 39.0 to 41.0 MHz, both limits inside the band. The band holds the highest crossing clock of 40.083 MHz and lies below the routed limit of seeds 3 and 4. The delivered seed 2's limit of 40.87 MHz and seed 1's of 40.15 MHz lie just inside it, so on those images the guard leaves a slice of frequencies below 41.0 MHz in which core paths fail.

* While the guard is on, one measurement outside the band trips it. CLOCK_STATUS bit 6 rises and the core is held in reset as a loss of the crossing PLL's lock holds it.
* Two successive measurements inside the band release it. The lanes then sweep and relock, and the board is back at its fixed latency at the next resync, as after a clock loss.
* The guard is released after configuration, so a board starts without waiting 2 ms for measurements.
* The verdict, the count of successive measurements in the band and the last measurement are kept through every reset and set only at configuration, so a soft reset cannot release a tripped guard. The meter's window restarts at a system reset.
* CLOCK_GUARD bit 0 turns the guard off. The bit is kept through every reset and cleared only at configuration, so the scan procedures, which write CLOCK_CONTROL as a whole word, and a system reset leave it alone. Turning the guard off releases it at once, and turning it on again lets the next measurement judge.

A measurement takes 1 ms, so a trip follows a frequency step within 2 ms and a release follows the return within 1 to 3 ms. The short ends come from a step early in a window, which carries that window's count across the band edge. After a stop of the clock the release comes 1.975 to 3 ms after the clock returns at 40 MHz, because a window that the clock runs for at least 975 us measures inside the band. A stopped clock measures low and trips the guard too, unless the stop lasts less than about 25 us, which costs fewer than 1,000 counts.

Requests that meet:

* A trip during a phase-reference scan holds the core, so the point being measured gives no lock. The host's scan reads CLOCK_STATUS bit 6, waits for the release and starts the scan again from its first step.
* A trip together with a clock loss holds the core until the PLL has locked, both grids are good and two successive measurements lie in the band, whichever comes last.
* A system reset while the guard is tripped keeps the verdict. A core soft reset then ends with the core still held until the guard releases.
* Writing CLOCK_GUARD bit 0 while the guard is tripped releases it at once. Writing it back to zero arms the guard for the next measurement, which trips it again if the clock is still out of the band.

Read slots
~~~~~~~~~~

Every receive lane measures its arrival, the unit interval 0 to 11 of the grid crossing in which its word's last bit reaches the pins, and takes its word at the start of its read slot r (LANE_CONTROL bits 0-1). The read slot is a setting that the host calibrates and loads with the tables. It is kept through a core reset and is never chosen or moved by the lane.

The lane derives the arrival from its bit alignment and its tap. It takes the sampling point as half a unit interval after the bit reached the pins, plus the delay line at 25 ps per tap, so the tap moves the arrival back by one unit interval from tap 42 and by two from tap 125.

The distance from the arrival a to the read point is d = (4r - a) mod 12 unit intervals. The word is in time for 2 ≤ d ≤ 10. For d of 11, 0 or 1 the lane has an arrival margin error. It is then flagged in LANE_STATUS and masked, and MARGIN_ERRORS counts each time the error appears. The flag follows the arrival and the read slot, which only a relock or a new read slot can change. The lane is never moved to another crossing.

With two unit intervals of margin on both sides, a move of one unit interval after a new eye search can at most raise a margin error. It can never carry the word across the read point into another crossing.

Capture and processing grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word appears in the fabric e unit intervals after its last bit reached the pins, 6 to 11 on the left and 10 to 15 on the right, depending on the tap and the bit offset within its group. It is stored 4 unit intervals later, and the lane keeps its last two stored words. The capture register samples them at a fixed time after the read point P, whatever the alignment and the tap.

====== ========== ============================= ======================
Side   Capture    Wanted word stored by         Older word taken when
====== ========== ============================= ======================
left   P + 16 UI  P - 2 + 11 + 4, on a cycle    e + 4 <= d'
                  edge P + 12
right  P + 20 UI  P - 2 + 15 + 4, on a cycle    e <= d'
                  edge P + 16
====== ========== ============================= ======================

Here d' is d, or 12 when d is 0, so that the last bit reached the pins at P - d'. The wanted word is stored in time for the capture on both sides. The next word is stored 12 unit intervals later and has replaced the wanted one at the capture exactly when the last column holds, and the capture then takes the older word. The older word is never two words back, because e - d' is at least -4. The lane note "Lane receivers and transmitters", section "Capture at the read slot", gives the full derivation.

The capture is also the write into the deskew buffer, so a left word can be read from P + 4 cycles and a right word from P + 5 cycles.

The host places the read slot of the fast-command lane 2 to 5 unit intervals after its arrival. The start of that slot is the reference time R of every crossing (Data formats, section "Crossing grid and read points"), so the calibration fixes the board's latency for as long as the setting is kept. The fast-command word of crossing n is captured at R + 4 and presented for three cycles.

The timing unit numbers the core cycles a second time, as the processing grid. Its slot 0 is R + 5, the cycle after the capture, which is core slot r + 2 (modulo 3). The fast command is decoded in grid slot 2, and the crossing counter (``reference_crossing``) reads n from R + 5 to R + 7 and changes only at the end of grid slot 2. The deskew write pointer steps at the same edge. The search crossing starts at grid slot 1, R + 6 plus whole crossings, and carries the write pointer taken at that slot.

Data lanes have host-loaded read slots too. A data lane's slot sets its margin check and its capture, and deskew then places the word in its crossing. The host gives every front-end lane a read point no later than R + 1 cycle, which the early tap needs (section "Deskew"). Among the slots that keep this rule it takes the one whose distance d lies farthest from the margin limits 2 and 10.

Deskew
~~~~~~

Each data lane writes its captured words into a 16-entry buffer of 10 bits, three TRELLIS_DPR16X4 cells in distributed memory, which hold 16 entries at no extra cost against 8. The 4-bit write pointer is shared by all lanes, runs free and steps once per grid crossing, and each lane places its read taps from it by its lag. A tap of read delay D delivers, in every crossing it reads, the word of crossing ``reference_crossing - D`` (Data formats, section "Internal interfaces"). Front-end lanes have an early tap at D = 0, read on the grid crossing for the border path, and a search tap at D = NEIGHBOR_READ_DELAY, read on the search crossing. Neighbor lanes have the search tap only.

* The lag L is the value of the crossing counter, read as a signed number around the orbit wrap, when the lane writes its own BC0 word. It is taken at the BC0 that completes the lock and at the first BC0 after every resync, both only while the counter is set.
* Until the lag is taken the lane is locked but not active (LANE_STATUS state 5) and delivers zero pads.
* Afterwards the lag is only checked. A mismatch counts as a misplaced marker under the lock rule, so two in successive orbits unlock the lane and the new lock takes the new lag.
* A tap reads the entry written D - L grid crossings earlier. The early tap needs that entry written in an earlier grid crossing and not yet overwritten, so 1 <= D - L <= 15. A lane that writes in grid slot 0 writes before the search crossing of that grid crossing starts, so its word is one search crossing older than L says. With f = 1 for such a lane and 0 otherwise the search tap needs 1 <= D - L + f <= 15.
* A lane outside the range of one of its taps stays locked, shows LANE_STATUS state 6 and is masked.
* The early tap is a register that reads its entry one cycle ahead, takes the word being written when the capture writes that entry, and applies the next cycle's gate. It delivers the same word as a gated read of the buffer in every cycle, and it lets the border words cross the die in two halves without a cycle of latency (note "Lane receivers and transmitters", section "Deskew").

====================== =================== =======================
Tap                    Delay D             Lag range
====================== =================== =======================
early, lanes 0 to 23   0                   -15 to -1
search, lanes 0 to 28  NEIGHBOR_READ_DELAY D - 15 + f to D - 1 + f
====================== =================== =======================

Every front-end lane whose read point lies at R + 1 cycle or earlier writes by R + 5 and has a lag of -1 or less, so D = 0 serves it. A front-end lane read later is outside the early range and stays masked.

We never index the buffer by the crossing counter, because the orbit of 3,564 crossings is not a multiple of 16 (3,564 mod 16 = 12). At the orbit wrap such an index jumps from row 11 to row 0, and crossings 0 to 11 would overwrite the rows of crossings 3,552 to 3,563 after 12 crossings instead of 16, while a search tap up to 15 crossings deep may still need them.

A host that moves a read slot while running leaves up to 15 entries written at the old slot, and the lane delivers them until they are overwritten.

Trigger algorithm
-----------------

Tables and words
~~~~~~~~~~~~~~~~

The 46-bit window entry, the 8K x 9 momentum word and its address, the 20-bit sorter candidate and the 34-bit candidate record are defined in Data formats, sections "Windows", "Momentum table", "Candidate word" and "Internal interfaces". The fields m1_start_alternate and m2_start_alternate are the starts of window set 1 (section "Charge-dependent windows"), and bit 12 of the momentum address is the winning window set. While SEARCH_CONTROL bit 0 (CHARGE_WINDOWS) is zero, both fields are stored and read back but not used, bit 12 is zero and every result is that of release 1.0. The model's tables use 0.5 GeV per pT code, limited to 1 to 255.

Tables are written only while RUN is zero. A DP16KD read that meets a write to the same address returns undefined data, and the loader shares an engine port of each momentum copy, so a write while running is refused with an error and changes nothing. A momentum read uses the same port and is refused in the same way, while window reads are answered from a shadow copy at any time.

Candidate and nearest hit
~~~~~~~~~~~~~~~~~~~~~~~~~

For seed i the window of station m covers the extended pads proj + start + j for j from 0 to width - 1, where proj is i in M1 and M2, i >> 1 in M4 and i >> 2 in M5. Seed i makes a candidate when all of the following hold.

* M3 pad i fired.
* Every window width is above zero. A width of zero disables the seed, and a width above the station's maximum (24, 16, 8, 4) is taken as the maximum.
* M4 and M5 each have at least one fired pad in their window.
* M1 and M2 each have at least one fired pad in their window.
* The momentum word addressed by the kept M1 and M2 window indices has a pT code above zero.

The kept hit in M1 is the fired pad in the window nearest to pad i, and on equal distance the lower pad. The same rule gives the kept hit in M2. Pads outside the extended vector never fire, so a window that reaches beyond the border map is clipped without further logic. The window index of a kept hit is p - (proj + start), which lies between 0 and width - 1.

The candidate word carries the momentum table's pT code and charge, the seed index, the bend (kept M2 pad minus i, saturated to -8 and 7) and the border flag. The border flag is set when the kept M1 pad or the kept M2 pad lies below pad 0 or above pad 63.

This is the rule while CHARGE_WINDOWS is zero. With it set, the kept hits, the indices and the momentum address follow the next section, and the rest of this section holds unchanged.

Charge-dependent windows
~~~~~~~~~~~~~~~~~~~~~~~~

A muon's hits in M1 and M2 lie off the seed's line to the interaction point by about its charge times the station's bending over its pT, 27 pad GeV in M1 and 15 in M2 in the model. One window that serves both charges must reach as far to either side. With one window per charge, each reaches far on its own side only, so a noise hit on the wrong side no longer takes the place of the muon's own hit.

Each seed keeps its one 46-bit entry. Window set 0 is the M1 and M2 start and width of release 1.0. Window set 1 takes m1_start_alternate and m2_start_alternate as its starts and shares the widths of set 0. M4 and M5 keep one window. The tables are meant for negative muons in set 0 and positive ones in set 1, but the board does not rely on that, because the charge comes from the momentum word. While CHARGE_WINDOWS is zero, set 1 is replaced by set 0.

For seed i, M1 and M2 alike, with offsets counted from the projected pad i and window q covering the offsets start_q to end_q - 1, where end_q = start_q + width:

#. The search span runs from min(start_0, start_1) to max(end_0, end_1) - 1. Pads outside it are masked.
#. Two one-sided encoders search the span. The lower one finds b, the highest fired offset at or below 0. The upper one finds a, the lowest fired offset above 0.
#. Under set q, b counts when b >= start_q, and a counts when a < end_q. The kept hit under q is the one that counts, the nearer one when both count, and b when their distances are equal. Its window index is (kept offset - start_q) modulo 32 in M1 and modulo 16 in M2.
#. Set q has a candidate when M3 pad i fired, M4 and M5 have hits in their windows, and M1 and M2 both have a kept hit under q.
#. When both sets have a candidate, the set whose kept M1 hit is nearer to pad i wins. On equal M1 distances the set whose kept M2 hit is nearer wins, and on equal M2 distances set 0 wins. When one set has a candidate, it wins.
#. The momentum address is {winning set, i mod 8, M1 index, M2 index} with both indices taken under the winning set. The record's kept pads, bend and border flag are those of the winning set. Only the winning set's momentum word is read, so a zero pT code there rejects the seed even when the other set has a candidate. The ranking and the duplicate removal are unchanged.

The kept hit under q is the nearest fired pad in window q whenever window q covers offset 0 or the two sets are equal, so with CHARGE_WINDOWS zero the rule gives release 1.0's nearest hit with ties to the lower pad. The one-sided rule is the definition for every window, covering or not, and the model follows it bit for bit. The model's table generator writes only covering windows.

Each kept hit is b or a, so the set choice compares |b| with a in each station and needs both outcomes of the compare, nearer and equal. Two cases of seed 20, with M1 width 13 at starts -11 and -1 and M2 width 9 at starts -7 and -1, show why.

* M1 fires at -3 and +3 and M2 at -6 and +2. Set 0 keeps -3 and -6, set 1 keeps +3 and +2. The M1 distances are equal, so M2 decides and set 1 wins with address bit 12 set. A compare that only tells whether b is at least as near would give set 0.
* With M2 starts -4 and -16 and width 8, M2 firing only at 0 and M1 only at +5, set 1 keeps M2 offset 0 as b, because 0 >= -16, with index 16, which is 0 in the 4-bit field. The board sends that candidate, although window 1 (offsets -16 to -9) does not contain the hit.

CHARGE_WINDOWS and RUN are both taken at the search crossing start of each crossing, and travel with it through the trigger path. All seeds of a crossing are searched with the CHARGE_WINDOWS taken at its start, and the crossing's sorter words are sent only when the RUN taken there was one. SEARCH_CONTROL refuses writes while RUN is one, so every candidate that is sent was searched with the settings of its run.

The readout row stores every search input of its crossing but not the winning set, since the rows are full at 396 bits (11 DP16KD of 36 bits). A reader recomputes the set, the kept hits and the address from the row's search taps and the loaded tables with the rule above (interface specification, section "Readout datagrams").

Ranking and duplicate removal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidates are ranked by pT code, higher first, and on equal codes by the lower seed index. Seeds are distinct, so the order is total and no further tie-break exists. Two candidates are duplicates when they keep the same M1 pad or the same M2 pad, compared as extended indices. An empty record (pT code zero) never ranks and never shares a pad, and a winner with a zero pT code is sent as an all-zero word.

The unit works in two passes.

#. A tournament over the 64 records finds the best candidate. At equal pT codes the input with the lower seed wins each match.
#. Every record is compared with the best one's kept M1 and M2 pads. Records that share a pad, and the best record itself, are removed.
#. A second tournament over the remaining records finds the second candidate. If none remain, the second candidate is empty.

The result equals removing every duplicate in rank order and sending the first two that are left. Rank-order removal walks the candidates from the top and drops each one that shares a pad with a candidate already kept. The top candidate is always kept, and it is the first pass's winner. Until a second candidate is kept, the only kept candidate is the top one, so every candidate met before the second kept one is dropped exactly because it shares a pad with the top one. The second kept candidate is therefore the highest-ranked candidate that shares no pad with the top one, which is the second pass's winner. The argument stops at two, because a third candidate would have to be tested against the second as well. This is why two tournaments and 64 comparisons replace a pairwise network.

Latency
-------

The last bit of crossing n's sorter words leaves exactly 45 core cycles after the reference time R of crossing n (Data formats, section "Latency"). We count every step in core cycles from R, as the lane note "Lane receivers and transmitters" derives it in its section "Latency budget".

The path that sets the latency runs through the neighbors. Our own pads of crossing n leave for the neighbors from the early tap, and their border pads of crossing n come back to our search tap. A neighbor runs this design on the same crossing clock, so its border words of crossing n leave its pins when ours leave ours. We take the cable as 3 cycles (5 m), an assumed figure.

=============================================== ======= =====================================================
Step                                            Cycles  Reason
=============================================== ======= =====================================================
fast-command and front-end words captured       R + 4   left capture 16 UI after a read point at R
early tap stable                                R + 5   grid slot 0, front-end read points up to R + 1
border words loaded                             R + 5   from the early tap, our neighbor load slot
last border bit at our pins                     R + 11  six transmit cycles
neighbor's last border bit at our pins          R + 14  same design, 3-cycle cable
neighbor read point                             R + 15  first slot start 2 UI after the last bit, d = 5
neighbor word written                           R + 20  right capture at 20 UI, L = 4, f = 0
search crossing start                           R + 21  grid slot 1, D = 5 gives D - L + f = 1
first cycle of the sorter word                  R + 39  18 cycles of trigger path, OUTPUT_DELAY 0
sorter load                                     R + 39  core slot r, the first cycle of the word
last sorter bit                                 R + 45  six transmit cycles
=============================================== ======= =====================================================

The trigger path takes its 18 cycles from the search crossing start to the first cycle of the sorter word as follows.

================================================= ======
Stage                                             Cycles
================================================= ======
Pad register, search tap to the slice's crossing  1
Search slice, crossing_start to records_valid     9
Duplicate removal, records_valid to its outputs   7
Run gate, output delay line and tap register      1
Total                                             18
================================================= ======

The run gate zeroes a crossing's sorter words unless the RUN taken at its search crossing start was one. That flag and CHARGE_WINDOWS enter the slices with the crossing's pads, so the gate needs no cycle of its own.

A transmitter takes six cycles from the start of its load slot to the end of the last bit (TRANSMIT_CYCLES of the timing unit). In the load slot a register next to the gearbox takes bits 0 to 3, the ODDRX2F takes them at the right-side edge that ends the next slot, moves them to its shift register one cycle later, and the three groups of the word take three cycles on the wire. The register next to the gearbox is the sixth cycle. It keeps the transmit clock crossing to one short hop (section "Right-side clocking"). The border words load straight from the early tap, which keeps our last border bit at R + 11 with six transmit cycles. The load slots follow from these counts, the neighbor load slot at r + 2 and the sorter load slot at r (modulo 3), as the note "Clock and reset plan" derives them in its section "Load slots".

The defaults follow from the budget. NEIGHBOR_READ_DELAY is 5 and OUTPUT_DELAY is 0. Each step of OUTPUT_DELAY adds one crossing to the sorter words, so any other value breaks the 45 cycles.

The budget keeps one cycle on the early side of the search crossing and none after it.

* The neighbor's last bit may end up to R + 15.75, 3 UI later than the assumed cable gives, because a read point at R + 16 still writes at R + 21 in grid slot 0 (f = 1, D - L + f = 1). The cable may therefore be up to 4.75 cycles, 39.6 ns. A longer cable needs NEIGHBOR_READ_DELAY 6, and the sorter word then comes one crossing too late for 45 cycles.
* The trigger path may take no more than its 18 cycles, because its word must start by R + 39, the sorter load cycle itself. The sixth transmit cycle took the spare cycle that was here.
* A neighbor word that ends earlier is read from an older entry at the same NEIGHBOR_READ_DELAY, down to D - L + f = 15.

The latency from the last front-end bit is 45 cycles plus the time from that bit to R. The latest front-end lane delivers its last bit at most 10 unit intervals (2.5 cycles) before R, so this latency is at most 47.5 cycles between the cells. The remaining 4.16 ns of the customer's 16 crossings hold the 2.43 ns that the input and output cells add at the pins and part of the clock insertion (note "Interface timing budgets", section "Latency at the pins").

Resync
------

A RESYNC fast command, or bit 1 of CORE_CONTROL, puts the board back on its fixed latency without reconfiguration. The timing unit decodes the command in grid slot 2 and then does the following.

* It clears counter_set (CORE_STATUS bit 2) and re-arms the crossing counter. The counter runs on from its old value until the next BC0 command, which makes the grid crossing that starts next, the BC0's own crossing, count 0. Later BC0 commands are only checked.
* A BC0 in the same word as the RESYNC is that next BC0 command and sets the counter at once.
* Every data lane drops its deskew offset and takes a new one from its first BC0 marker after the counter is set. Until then the lane delivers zero pads. A front-end lane writes its BC0 word before the BC0 command sets the counter, so it delivers pads again only from its BC0 word of the next orbit. The neighbor lanes write theirs after it and come back in the same orbit.
* The sorter and neighbor outputs send zero payload from the resync until the counter is set and 16 more crossings have started, so the first crossing after the resync's BC0 has left the pipeline. The words keep their frame and parity, and their BC0 markers follow the crossing counter from its first set after the core reset, also while the resync has cleared counter_set, so the far ends stay locked. A resync shortly after a BC0 therefore leaves that crossing's marker on its sorter words.
* CORE_STATUS bit 3 is high for the same time.
* The window ends 16 grid crossings after the counter is set. It covers the pipeline only while OUTPUT_DELAY 0 and NEIGHBOR_READ_DELAY 5 hold the latency at 45 cycles, so a larger OUTPUT_DELAY lets the last crossings from before the resync leave with their payload.

A resync does not re-center eyes and does not move read slots, so the reference time and the latency are the same after every resync. A lane whose eye was re-centered since the last resync either keeps its crossing or carries a margin error and is masked. A resync does not clear counters or the accept number.

Resets and clock loss
---------------------

Reset domains
~~~~~~~~~~~~~

The board has one reset per clock domain, released synchronously in that domain. The right-side logic on the right divided clock is reset with the core.

.. list-table::
   :header-rows: 1
   :widths: 12 26 34 28

   * - Domain
     - Held in reset by
     - Held
     - Kept
   * - System
     - board_reset_n, power-up until the system PLL locks, SOFT_RESET bit 0
     - register bus, system side of the core bridge, system block registers, clock monitor, MAC transmitters, readout packer and event FIFO read side
     - core block settings, sequence state and reply caches of both ports, the PORT_* and READOUT_* settings, the MDIO master and its PHY configuration, the PHY reset stretch, CLOCK_GUARD, the guard's verdict and the last frequency measurement, event FIFO write side and commit pointer
   * - Core
     - board_reset_n, system PLL unlocked, crossing PLL unlocked, crossing clock guard tripped, either grid phase check failing, SOFT_RESET bit 1
     - lane receivers (unlocked, masked, counters cleared), timing unit (counter not set but left armed, so the first BC0 command after the reset sets it with no RESYNC, accept number cleared), trigger pipeline, transmitters, core side of the bridge, spy (stopped), event FIFO write side
     - window and momentum tables, window shadow, every RW register of the core block (LANE_CONTROL read slots, LANE_MASK, RUN and the others)
   * - PHY receive A, B
     - board_reset_n, receive clock missing, SOFT_RESET bit 2 or 3
     - RGMII receiver, frame FIFO write side
     - frame FIFO read side and committed frames, the other port

The RW registers of the core block have power-up values and no reset at all, so board_reset_n keeps them too. A SOFT_RESET bit asserts its domain for 16 system cycles.

The PHY reset pins follow the power-up domain with a stretch. They stay low while the power-up reset is asserted and for PHY_RESET_CYCLES more system cycles after its release (1,250,000, 10 ms, an assumed PHY figure), so a pulse of one system cycle on board_reset_n still gives each PHY its whole reset. The count runs on the system clock in the power-up domain, and while the system PLL is unlocked the power-up reset already holds the PHYs, so no clock or crossing is added. The MDIO start-up waits its 20 ms from the end of the stretch. A system reset during the stretch touches neither.

No port accepts a transfer while the logic behind it is in reset.

* While the core is in reset, the crossing PLL is unlocked or the crossing clock is missing, the core-ready flag (CLOCK_STATUS bit 2) is low. An access to the core block that starts then ends at once with an error, and one already in flight ends with an error 16 system cycles after the flag drops. The system block answers normally.
* While the core is in reset the lanes are unlocked and deliver zero pads, and the transmitters and their gearboxes are held, so the outputs send zeros. All-zero words fail the frame and parity checks, so the far ends unlock and count rather than take our data.
* While a PHY receive domain is in reset its frames are dropped and counted. Frames that were committed before the reset are still read out.
* While the system is in reset the register bus takes no request and no datagram is sent.

A core reset clears the lane error counters and does not count a lock loss. After a clock loss the host sees the event in CLOCK_STATUS and in the relocked lanes, not in the counters.

Clock loss
~~~~~~~~~~

When the crossing clock stops, the clock monitor in the system domain drops CLOCK_STATUS bit 3 once the clock has been missing for 64 system cycles, the crossing PLL loses lock and the core is held in reset. The register bus keeps answering on the local oscillator.

The core-ready flag comes from the core clock domain, and a stopped core clock cannot clear it. The system side therefore calls the core ready only while that flag, the crossing PLL lock (CLOCK_STATUS bit 0) and the clock's presence (bit 3) are all high. CLOCK_STATUS bit 2 falls when bit 0 or bit 3 falls, and from then on every access to the core block is refused at once with an error, also while the bridge still waits for the acknowledge of an earlier access to fall or drains it. The flag rises again only after the core has left its reset and the bridge has armed. When the clock returns, the PLL relocks, both divider phases are checked, the lanes sweep their eyes and relock, and the board is back at its fixed latency at the next resync. No register needs to be written again, because the tables, read slots, masks and delays are kept.

When a PHY receive clock stops, only that port's receive domain is held in reset. The other port, the register bus and the core carry on.

FIFO side resets
~~~~~~~~~~~~~~~~

The dual-clock FIFOs (event FIFO, frame FIFOs) commit whole records or frames. The write side keeps a commit pointer beside its write pointer and publishes only the commit pointer to the read side. Each side is reset from its own domain.

* A write-side reset returns the write pointer to the commit pointer. The uncommitted record or frame is dropped, and nothing already committed is lost.
* A read-side reset loads the read pointer from the synchronized commit pointer. Everything committed is flushed, and the reader restarts on a record boundary.
* Both pointers clear together only at power-up.

A reset of one side therefore never replays old entries as committed data, and a datagram never starts inside a record.

Right-side clocking
-------------------

The right banks (2 and 3) take the crossing PLL's 240 MHz output through an edge clock bridge (ECLKBRIDGECS), because nextpnr cannot route it to the right ECLKSYNCB directly. They have their own CLKDIVF and divided clock (sclk_right), which we call the right-side clock. The neighbor inputs (lanes 24 to 28) are sampled on it, and all nine outputs are serialized from it. Each side derives its own grid from the same 40 MHz phase reference with its own divider phase check, so the two grids mark the same crossing.

The neighbor lanes cross from the right-side clock to the core clock as raw four-bit groups straight after their IDDRX2F, through three-entry side buffers indexed by each side's own grid slot, so all their lane logic runs on the core clock. The transmitters need no buffer. Each copies its word into three group registers on the core clock next to its ODDRX2F, bits 0 to 3 at the end of the load slot, bits 4 to 11 one slot later and bits 8 to 11 again one slot after that. The ODDRX2F reads each group one slot after it was written. A right-side register per word type picks the group from the right grid's slot and the load slot. The quiet gate sits before the group registers, so the crossing path is one register, the group select and the ODDRX2F input. No pointer is synchronized from one side to the other, so the offset between the sides is fixed by the grids and cannot change between resyncs.

* The crossings are listed in the note "Clock and reset plan" with their registers.
* Their bound is the routed delay from the written register to its reader. We plan half a core cycle, 4.2 ns, which leaves the other half for the skew between the two divided clocks. An entry or group is not written again for two more cycles, so hold has the same margin.
* nextpnr does not time paths between the two clocks, so the flow reads the routed delay of each clock pair from the routed design and checks it against the bound.
* The second full-size run, before the group registers, measured 6.25, 7.50 and 6.47 ns from core_clock to sclk_right on three seeds, from the sorter delay register through the quiet gate and the group select into an ODDRX2F input. It failed the bound. The group registers next to the gearboxes were added for this and cost the sixth transmit cycle (section "Latency"). With them run 3a measured 4.04 and 4.11 ns on seeds 2 and 3, within the bound. Once the border words came from the early tap, run 3b placed the group registers and their select near the middle of the chip and measured 4.30 to 4.35 ns on all three seeds, which fails. nextpnr does not time the crossing and so does not pull these cells toward the pads, and they have to be placed next to their pads by hand. A placement region in flow/floorplan.py keeps them beside the right-edge pads, and run 4 measured 3.79 and 3.74 ns on seeds 1 and 3, within the bound, and 4.26 ns on seed 2, where a delay-line control of neighbor lane 28 was the worst path. With those controls in the same region, run 5 measured 3.48 to 3.96 ns on four seeds.

Readout and spy memory
----------------------

The readout unit (rtl/readout) keeps every crossing's inputs and outputs as one 396-bit row in the latency pipeline, copies three rows and a header into the event FIFO for each level-1 accept, and records the same rows in the spy memory. All of it runs on the core clock except the read side of the event FIFO, which runs on the system clock and feeds the readout packer. Its registers sit behind the core registers at 0x012000 to 0x015FFF.

Latency pipeline
~~~~~~~~~~~~~~~~

The pipeline holds 512 rows, and the row pointer steps at the end of grid slot 2 with the crossing counter. The pointer runs free, so rows keep crossing order across the orbit wrap for the same reason as the deskew buffers.

======= ========================================================================
Bits    Content
======= ========================================================================
0-299   receive payload of lane k at bits 10k to 10k + 9, after masking
300-389 transmit payload of lane t at bits 300 + 10t to 309 + 10t
390     BC0, the crossing counter read zero
391     L1A in this crossing
392     SPY_TRIGGER in this crossing
393     RUN
394     resync in progress, outputs forced to zero
395     crossing counter set
======= ========================================================================

The parts of crossing n exist at different times, so each part is taken at a fixed grid position and each group of EBR columns is written when its last part exists. The rows are split on a block boundary into bits 0 to 323 (nine DP16KD) and bits 324 to 395 (two DP16KD), so the split costs no block. D is NEIGHBOR_READ_DELAY and d is OUTPUT_DELAY.

================================================ ============ ============================================ ======================================
Part of crossing n                               Row bits     Taken                                        Written
================================================ ============ ============================================ ======================================
fast-command word, zero while lane 29 inactive   290-299      grid slot 2 before grid crossing n           with bits 0-323
border words as the transmitters load them       300-349      grid slot 0 of n, zero when resync_active    300-323 with bits 0-323,
                                                              was set in the slot before                   324-349 with bits 324-395
BC0, L1A, SPY_TRIGGER, counter set               390-392, 395 grid slot 0 of n                             with bits 324-395
front-end and neighbor search taps               0-289        search_start (grid slot 1) of n + D          bits 0-323 in the same cycle
sorter words, RUN and resync in progress         350-389,     sorter load (grid slot 1) of n + 6 + D + d   bits 324-395 in the same cycle
                                                 393, 394
================================================ ============ ============================================ ======================================

* The early parts wait in two distributed memories of 16 entries (34 and 30 bits), indexed by the low bits of the row pointer. They cover 6 + D + d up to 15, which holds while D + d is at most 9. The defaults give 11. Outside that range, or with D = 0, the rows of a record are not those of its crossings, so every record then carries error flag bit 4, and the readout bench checks the flag at D = 5 and d = 5.
* The trigger path takes 18 cycles, six crossings, from search_start to the sorter load. A sorter word loaded in grid crossing g therefore belongs to crossing g - 6 - D - d, and the row of crossing n holds the candidates found in crossing n's data, also when a nonzero OUTPUT_DELAY sends them late.
* The RUN bit is the run flag that the trigger path took at the crossing's search crossing start and that gated its sorter words, so a row with RUN zero carries zero sorter payload. The resync flag is taken in grid slot 0 of the sorter load's crossing, where the transmitters' quiet gate takes it, so the resync bit marks rows whose sorter words were forced to zero.
* BC0 is the crossing counter reading zero, with or without counter set.

Beside the pipeline, a header history of two DP16KD keeps the crossing number, orbit bits 0 to 29 and LANE_ACTIVE of every row, written in grid slot 0.

Accepts
~~~~~~~

The timing unit pulses accept in grid slot 0 of the grid crossing m that carried the L1A, with ACCEPT_COUNT already counting it. The readout then queues row n of crossing n = m - ACCEPT_LATENCY, the accept number, the resync state and whether an accept was dropped before it. ACCEPT_LATENCY is 0 to 255.

* A queued accept waits until row n + 1 is complete, that is until the newest row with all its columns lies 1 to 495 rows past row n. At ACCEPT_LATENCY 0 and the default delays this is 12 crossings after the L1A.
* The builder reads row n for its flags while it writes the four header words, then rows n - 1, n and n + 1 one per word, and writes one 32-bit word per core cycle into the event FIFO. A record takes 46 cycles, 15.3 crossings, with the pipeline's four stages of issue, block latch, block output register and word register. The words of one row take consecutive chunk pairs, so a shift register loaded at the row's first word hands them out.
* The queue holds 16 accepts, so accepts in consecutive crossings are all taken. The first leaves the queue 12 crossings after its L1A and the builder frees one entry per 15.3 crossings, so a run of 17 back-to-back accepts is built whole and the 18th finds the queue full.
* The last of 16 queued accepts starts at most 16 x 46 cycles, 245 crossings, after its L1A. At ACCEPT_LATENCY 255 it reads row n - 1 no later than 255 + 245 + 6 = 506 crossings after crossing n, before the row is overwritten 511 + D crossings after it.

The header takes the crossing, LANE_ACTIVE and the low orbit bits from the header history at row n. Orbit bits 30 and 31 come from the present orbit counter, less one when its low bits are below the stored ones, which is exact while fewer than 2^30 orbits pass between crossing n and its record. The error flags are the following.

===== =====================================================================================
Bit   Set when
===== =====================================================================================
0     row n has RUN low
1     row n has the counter not set
2     row n has the resync bit, or resync_active was high when the L1A was read
3     a record was dropped, at the queue or at the event FIFO, since the previous record in accept order
4     the delay settings lie outside the rows' range (section "Latency pipeline")
5     a fast-command word was dropped or lane 29 was inactive since the previous accept queued (section "Lost commands")
===== =====================================================================================

Bit 2 covers an L1A read together with a RESYNC at any ACCEPT_LATENCY, because the timing unit raises resync_active in the cycle of the accept pulse. EVENT_COUNTER_RESET and L1A in one word give accept number 1, because the timing unit clears the count before it counts the accept.

Readout record
~~~~~~~~~~~~~~

Each accept gives one record of 168 bytes, a header of 18 bytes and three rows of 50 bytes. Multi-byte header fields are big-endian. In a row, bit b of the 390 payload bits lies in byte b >> 3 of the row at bit position b & 7, and bits 390 to 399 are zero.

======= ============== =====================================================================
Bytes   Field          Content
======= ============== =====================================================================
0-1     length         168
2-3     crossing       accepted crossing n, bits 0-11
4-7     orbit          orbit counter at crossing n
8-11    accept number  ACCEPT_COUNT after this accept, so the first after a reset is 1
12-15   lane mask      LANE_ACTIVE at crossing n, bit k for receive lane k
16-17   error flags    bit 0 RUN low, 1 counter not set, 2 resync in progress, 3 records
                       dropped since the previous record, 4 delay settings outside the
                       rows' range, 5 commands lost, others zero
18-67   row n - 1      bits 0-389 of the latency pipeline row
68-117  row n          bits 0-389 of the latency pipeline row
118-167 row n + 1      bits 0-389 of the latency pipeline row
======= ============== =====================================================================

The rows follow crossing order across the orbit wrap, so row n - 1 of crossing 0 is crossing 3,563 of the previous orbit. Bytes 16 and 17 hold the error flags with bit 0 in byte 17.

Event FIFO
~~~~~~~~~~

The event FIFO holds 32 records in four DP16KD of 2,048 words. Each record has a slot of 64 words and fills 42 of them, so a word address is the slot and the word. The core side writes, the system side reads, and the two sides exchange slot pointers of six bits (five and a wrap bit) in Gray code through two registers each.

* The write side publishes its commit pointer in the cycle after a record's last word, so the reader never sees a slot before all its words are written.
* The read side frees a slot when it has taken the record's last word. The writer starts a record only when a whole slot is free.
* The read port is first-word fall-through. event_records gives the committed records not yet read to their last word, 0 to 32.
* The memory is read through its block output registers, so event_valid rests for two system cycles after each pop and the read side gives at most one word every three cycles. event_records follows a pop one cycle later, and a commit reaches it four system cycles after the commit pointer changes (two synchronizer registers, the Gray decode and the count).

A record that finds no free slot when its build would start is dropped whole and counted in DROPPED_RECORDS. An accept that finds the queue full is dropped and counted in the same way. The accept number still advances for a dropped record, and bit 3 is set in the next record in accept order, so the host sees both the gap and its cause.

Each side is reset from its own domain with the rule of section "FIFO side resets".

* A core reset clears the queue and the builder and returns the write address to the first word of the uncommitted slot. Committed records stay readable, and the record being built is dropped without a count.
* A system reset takes the commit pointer that the read side sees during the reset and walks the read pointer up to it one slot per cycle, at most 32 cycles. event_valid stays low until the walk ends, and reading restarts on a record boundary. The walk keeps the Gray code moving one step at a time.
* Both pointers start at zero from the configuration, and no reset clears them. board_reset_n acts as a reset of both sides.

The depth rests on these accept rules.

* The mean accept rate is at most 100 kHz, the customer's figure.
* The trigger system keeps the usual trigger rules, at most 1 accept in 3 crossings, 2 in 25, 3 in 100 and 4 in 240. These are assumed figures.
* The readout port carries no register traffic, so the host uses the other port for registers.

The drain is one port at 1 Gb/s. A record alone in a datagram takes 168 + 74 bytes on the wire, 1.94 us or 77.4 crossings (section "Readout bandwidth"), and a record in a datagram of eight takes 56.7 crossings.

* In any 240 crossings the rules let 4 accepts in while 3.1 records drain, so the backlog grows by at most 0.9 records per 6 us. To fill 32 slots the trigger must keep the densest pattern the rules allow, 6.7 times the mean rate, for 213 us.
* At the mean rate with random arrivals the drain is busy 19 % of the time. For a queue with a fixed service time the chance that the backlog passes k records falls by the factor z per record, where z = exp(0.194 (z - 1)) gives z = 15. Passing 32 records has a chance of about 15^-32, 10^-37, per accept.
* Accepts in consecutive crossings, which the rules exclude, reach the FIFO at most 17 at a time (section "Accepts"). The FIFO takes such a run on top of 15 waiting records.

So 32 records are enough, and the FIFO takes four blocks instead of the six in the memory plan. The two blocks planned for spy trigger and stop state hold the header history, because the spy's state is a few registers (section "Block RAM").

Spy memory
~~~~~~~~~~

The spy memory has its own 512 rows of 396 bits in 11 DP16KD and is written with the latency pipeline's column writes while it is armed. A write of SPY_CONTROL bit 0 arms it and restarts recording.

* A trigger comes from a SPY_CONTROL write with bit 1, from the SPY_TRIGGER fast command, or from a sorter candidate whose pT code is nonzero and at least SPY_MATCH, each only while its enable (bits 4 to 6) is set. A register trigger uses the enable bit of the same write.
* The trigger crossing is the grid crossing in which the trigger is seen. That is the crossing in which the write lands, the crossing that carried SPY_TRIGGER, or for a match the crossing whose sorter load carries the candidate, 6 + D + d crossings after the candidate's own crossing.
* Each column group stops after writing the row of the trigger crossing plus SPY_STOP_DELAY (0 to 511). The stop row is compared with a lap bit, so a stop 511 rows ahead is not taken for the row just behind. When both groups have stopped, every row holds one crossing in all its columns.
* The memory then holds 511 - SPY_STOP_DELAY crossings before the trigger crossing and SPY_STOP_DELAY after it. SPY_ROW(r, w) reads word w of row r, r = 0 being the oldest, so the trigger crossing is row 511 - SPY_STOP_DELAY, which SPY_STATUS bits 16 to 24 also give. Word w holds row bits 32w to 32w + 31, and word 12 holds bits 384 to 395.

Once stopped, the memory is frozen until it is armed again. A trigger while a stop is pending, while stopped or during readback is ignored, and a read of SPY_ROW while not stopped gets a bus error. Rows are not cleared when the memory is armed, so a trigger less than 512 crossings after the arm leaves older rows from before the arm. A core reset stops the memory. If it was recording, the newest complete row becomes the stop row, and the oldest rows can hold receive columns of up to 6 + D + d crossings later than their other columns. The memory holds zeros after configuration.

Resources
~~~~~~~~~

Synthesis of the readout unit alone with synth_ecp5 (Yosys 0.69, commit 934bda3) gives the following.

============================ ======
Cell                         Count
============================ ======
LUT4                         1,766
CCU2C                        149
TRELLIS_DPR16X4              28
TRELLIS_FF                   886
DP16KD                       28
============================ ======

That is 2,232 LUT-equivalents against the customer's 2,500 and 28 EBR against 30, counting a CCU2C as two LUT4 and a TRELLIS_DPR16X4 as six. Every DP16KD is read through its own output register, so the 792 flip-flops of the two row registers of the first version (commit c71fbba, 1,162 flip-flops) now sit in the blocks. The largest parts are the builder's 384-bit row shift register with its load multiplexers, the spy readback's selection of one of 13 words, and the accept queue.

In the out-of-context run of the unit with the readout packer (commit 934bda3, three seeds at 160 and 167 MHz), the slowest seed reaches 177 MHz on the core clock and 188 MHz on the system clock.

Main sizes
----------

Latency
~~~~~~~

The plan's stages fill the 45 cycles after the reference time, including 9 cycles (3 crossings) of output delay as the margin for stages added during closure. The RTL fills the same 45 cycles with OUTPUT_DELAY 0 (section "Latency"). The capture, the transmitters and the neighbor exchange took the plan's output delay, and the border path, which loads the transmitters from the early tap, gave back the rest.

========================================================= ==== ===
Stage                                                     Plan RTL
========================================================= ==== ===
Read point to the captured fast-command word              0    4
Deskew to the early tap                                   3    1
Border select and payload register                        2    0
Transmit load to the last bit on the wire                 4    6
Cable to the neighbor, 5 m assumed                        3    3
Neighbor read point, capture and deskew to the search     3    7
Pad register, search and momentum lookup                  10   10
Duplicate removal and two-best sort                       7    7
Output delay, output register and wait for the load slot  9    1
Transmit load to the last bit on the wire                 4    6
Total from the reference time                             45   45
========================================================= ==== ===

The margin left is one cycle before the search crossing, worth 1.75 cycles of cable beyond the assumed 3.

Logic
~~~~~

We count LUT4 with these rules. A 2:1 multiplexer costs one LUT4, and a wider multiplexer costs about one LUT4 per two inputs through the slice's PFUMX and L6MUX. An n-bit magnitude compare or counter costs n/2 LUT4 on the carry chain, and an n-bit equality costs about n/2 LUT4.

A search engine selects its four windows with logarithmic shifters. A shifter for w output bits over a shift range up to 2^k needs stages of width w + 2^j - 1 for j from k - 1 down to 0.

================================================= ======================================= =======
Part of one engine                                Arithmetic                              LUT4
================================================= ======================================= =======
Window entry select, 3 entries by slot            46 bits x 2                             92
Window starts, proj + start per station           4 small adders                          14
M1 window, 24 of 88 pads, 70 shifts               87 + 55 + 39 + 31 + 27 + 25 + 24        288
M2 window, 16 of 80 pads, 38 shifts               47 + 31 + 23 + 19 + 17 + 16             153
M4 window, 8 of 39 pads                           23 + 15 + 11 + 9 + 8                    66
M5 window, 4 of 19 pads                           11 + 7 + 5 + 4                          27
Width masks                                       52 bits plus decoders                   72
M4 and M5 confirm, M3 seed bit                    OR trees                                6
M1 nearest hit, 24 pads                           split, two priority encoders, compare   100
M2 nearest hit, 16 pads                           same                                    70
Momentum address, bend, border flag                                                       25
Engine total                                                                              910
================================================= ======================================= =======

A slice has three engines (2,730 LUT4), a window table of 8 x 46 flip-flops with a write decode, and a momentum lookup whose four EBR per copy need a 4:1 read multiplexer of 9 bits per port plus the loader multiplexer on two ports (3 x 18 + 44, about 100 LUT4).

The charge-dependent windows add the parts below to each engine, counted by the same rules. The set choice is built twice, once beside each station's indices, because the placer sets the M1 and M2 encoders of one engine far apart. Two parts of release 1.0 go. The M1 and M2 masks keep one bound on each side of the projected pad, since a hit beyond a set's start never counts under it, and the encoders no longer subtract a window start in every group.

================================================= ========================================= ====
Part of one engine                                Arithmetic                                LUT4
================================================= ========================================= ====
Alternate starts and ends in the entry select     26 bits x 3 entries / 2                   39
Search span bounds by CHARGE_WINDOWS              24 two-way selects                        24
Membership of the hits below and above, both sets (7 + 8) + (6 + 7) bits of compare         28
Distance compare, sum and equal test              (9 + 7 + 9) / 2 + (9 + 6 + 9) / 2 + 2     27
Kept hit of each set, beside each set choice      4 flags per station, 4 times              16
Nearest group with a hit                          11 groups                                 11
Set choice, twice                                 2 x 7, candidate flag 2                   16
Index from the start of each set, winning index   8 subtractions of 5 or 4 bits, 27 selects 45
Record fields of the winning set                  14 position bits and 2 sides              16
Share of the slice's table decoder                (13 + 11) / 2 + 26, over three engines    13
Added                                                                                       235
M1 and M2 masks with one bound per position       87 + 47 positions                         -134
Per-group index subtraction                       11 x 5 / 2 + 6 x 4 / 2                    -40
Net                                                                                         61
================================================= ========================================= ====

The added parts come to 705 LUT4 a slice, more than a quarter of the 2,579 LUT-equivalents of the slice before the per-group subtraction and more than the customer's tenth. The entry select of 26 more bits, the indices of both sets and the second set choice take most of it. Net of the parts that go, the count is 183 LUT4 a slice, 7 % of 2,579. The encoders of 16-pad groups with a 4-bit place each are smaller than the old ones with an 8-bit code each, which the count does not cover. The measured slice is in the table below.

The duplicate removal uses two tournaments of 63 matches. A match compares 8-bit pT codes (8 LUT4) and passes on the winner's pT code and seed index (8 + L LUT4 at level L), so a tournament costs 63 x 16 + 120 = 1,128 LUT4. The winner's pads and candidate fields are fetched by its index afterwards.

=============================================== ========================== =====
Part of the duplicate removal                   Arithmetic                 LUT4
=============================================== ========================== =====
First tournament                                63 x 16 + 120              1,128
Fetch best M1 and M2 pads                       14 bits x 32               448
Fetch best candidate fields                     12 bits x 32               384
Sharing compare                                 64 x (2 x 4 equality + 1)  576
Second tournament with removal mask             1,128 + 128                1,256
Fetch second candidate fields                   12 bits x 32               384
Total                                                                      4,176
=============================================== ========================== =====

A pairwise network over the 1,196 pairs of seeds that can share a hit needs a rank compare and two pad compares per pair, about 18 LUT4 each, or about 21,500 LUT4. The two-pass unit costs a fifth of that.

The plan kept a receiver's deskew buffer in flip-flops and read it through an 8:1 multiplexer per tap. The built receiver holds 16 entries in distributed memory instead (section "Deskew").

==================================================== ============================== ==== ========= ========= ========= =========
Part of one receiver                                 Arithmetic                     Plan Front-end Front-end Neighbor  Neighbor
                                                                                         before    after     before    after
==================================================== ============================== ==== ========= ========= ========= =========
Eye sweep: tap, run, best run, center, dwell counter                                45   154       91        158       93
Bit and word alignment, frame and parity check       12 bits x 12:1                 80   77        82        77        79
Lock state, BC0 tracking, orbit position             12-bit counter and compare     25   125       109       122       116
Arrival and margin check                                                            15   58        31        57        33
Deskew read, front-end lane with two taps            2 x 12 bits x 4, plus pointers 115  88        72        57        46
Masking                                                                             10   22        22        12        12
Four 16-bit saturating counters                      4 x (8 + 5)                    52   50        50        50        50
Share of the status read multiplexer                                                50   31        31        31        31
Grid and counter copies                                                             0    6         6         6         6
Front-end lane total                                                                392  611       495
Neighbor or fast-command lane total, one tap                                        340                      571       465
==================================================== ============================== ==== ========= ========= ========= =========

The plan column counts LUT4. The measured columns count LUT-equivalents (defined below the next table) from ``make breakdown`` in rtl/lanes/tests, a synthesis of the 30 receivers alone in which every cell is charged to the function of the registers it feeds. The counters, the register read, the shared sweep tracker and the grid registers are spread evenly over the 30 lanes. Before is the RTL of commit 73e6156, after is commit 2d444a4. The fast-command lane went from 504 to 418. The eye sweep lost its run tracking to the shared tracker, and the arrival and margin check lost its carry chains to tables. The word checks after lock, the error limit, WORD_ERRORS and the second sweep tracker are not in this table. The lane note ("Lane receivers and transmitters", section "Resources") derives what they add part by part.

=========================================== ================== ======= ========= ======== ===== ========= ====
Unit                                        Arithmetic         Planned Alone     In board Share Customer  EBR
=========================================== ================== ======= ========= ======== ===== ========= ====
Lane receivers                              24 x 392 + 6 x 340 11,450  17,365    17,791   30 %  6,000     0
Lane transmitters                           9 x 40             360     243       209      0 %   900       0
Seed-and-search slices with momentum lookup 8 x (2,750 + 100)  22,800  22,776    22,251   37 %  35,200    64
Duplicate removal and two-best sort                            4,180   6,368     6,285    11 %  2,500     0
Trigger path registers and output delay                                          635      1 %
Latency pipeline, spy memory, readout       customer figure    2,500   2,232     2,454    4 %   2,500     28
Ethernet ports, MAC and register bus        customer figure    4,400   7,557     8,722    15 %  4,400     10
Timing, fast commands, clock monitor        customer figure    1,200             1,056    2 %   1,200     0
Total                                                          46,890            59,422   100 % 52,700    102
=========================================== ================== ======= ========= ======== ===== ========= ====

Both measured columns count LUT-equivalents, LUT4 plus two for every CCU2C and six for every TRELLIS_DPR16X4, the slice positions these cells take. "Alone" comes from a synthesis of the unit by itself with synth_ecp5. "In board" counts the cells of each unit in the flattened netlist that place and route takes (``make sizes`` in the release 1.2.5 run of commit 51d75f0), by the instance path of each cell, and 19 LUT-equivalents named after top-level nets belong to no unit. The release 1.2 run of commit 8f294a2 counted 17,035 for the receivers and 58,264 in all, and the release 1.1 run of commit 542616b 14,702 and 56,270. The customer's EBR column is 0, 0, 16 + 64, 0, 30, 12 and 2 for the same rows, 124 in all.

* The receivers alone are the 30 lanes with their counters and both sweep trackers, 13,507 LUT4, 1,044 CCU2C and 295 TRELLIS_DPR16X4 at commit bf340d2 (lane note "Lane receivers and transmitters", section "Resources"). Release 1.1 took 14,888 LUT-equivalents alone at commit 2d444a4. The transmitters are 243 LUT4 with their group registers.
* The slice figure alone is eight times the out-of-context run of one slice with the charge-dependent windows at 9 cycles (commit 65d43e4), 2,405 LUT4 and 221 CCU2C, 2,847 LUT-equivalents a slice. The release 1.0 slice (commit ab7f4f8) takes 2,830 LUT4 and 163 CCU2C, 3,156 LUT-equivalents, with the nearest-hit encoders' per-group index subtraction of commit ebe03bf. The 2,579 of commit 41f3ad7 came before that subtraction. In the board a slice takes 2,782 LUT-equivalents, against 2,933 in release 1.0.
* The per-group subtraction let the trigger path meet 160 MHz out of context on three seeds in the run of ebe03bf (160.1 to 164.5 MHz). The release 1.0 run of ab7f4f8 missed on all three (155.1, 157.3 and 159.2 MHz), commit 655536d met on two (156.5, 162.9 and 161.2 MHz), with the charge-dependent windows commit 65d43e4 met on all three (162.0, 167.3 and 161.7 MHz, record "Trigger path out of context at 160 MHz"), and the release 1.1 run of 542616b, which also carries the run flag through the output delay line, meets on one (164.2, 153.1 and 157.1 MHz).
* The duplicate removal is its out-of-context run at 7 cycles in the release 1.1 run, 3,848 LUT4 and 1,260 CCU2C.
* The readout figure alone is its synthesis at commit 934bda3. The Ethernet figure alone is two ports at 3,420 LUT-equivalents each with the register bus at 717.

The board comes to 59,422 LUT-equivalents, 71 % of the 83,640 LUT4 in the device, against the customer's 52,700 and our plan's 46,890. Synthesis reports 57,166 LUT4 with carries (68.3 %), 43,746 FF and 102 DP16KD.

* The word checks, the error limit, WORD_ERRORS and the second sweep tracker took the receivers from 14,702 to 17,035 LUT-equivalents in the board in release 1.2, 2,333 more or 78 a lane. The lane note plans 58 a lane for them and measures 91 on lane 0, of which 20 are other rows of the lane that ABC mapped again. The rest of the board came out 339 LUT-equivalents smaller, 230 of them in the slices, whose function did not change, so ABC maps them differently from run to run. The early tap's register and read ahead of release 1.2.1 leave the receivers at 17,043, 50 flip-flops and their input logic, with ABC mapping the rest differently.
* The registered MOVE and DIRECTION outputs of release 1.2.2 add 60 flip-flops to the receivers, 8,982 in the board against 8,922 in release 1.2.1, and the receivers grew from 17,043 to 17,138 LUT-equivalents. The timing unit's figure fell from 1,015 to 676 in the same run, and we have not traced which of its cells synthesis mapped differently.
* The lane mends of release 1.2.3 add to each lane the search tap's per-crossing gate and the clean flag of the alignment one bit earlier, 60 flip-flops in all (9,042 in the board), and the receivers grew from 17,138 to 17,667 LUT-equivalents. The transmitters hold the payload bits and BC0 flags of the load slot, 56 flip-flops more (198). The register bus's second busy registers add 5 flip-flops to the Ethernet row, which went from 8,800 to 8,956, and the timing unit's row fell to 597, both without a change of function, so we take them as ABC mapping differently.
* The lane mends of release 1.2.4 add to each lane the count of steady words, two held check bits, two failing flags and the alignment command, and drop the clean flag of the alignment one bit earlier with its twelve-way select. The receivers' flip-flops rose from 9,042 to 9,343 and their LUT-equivalents fell from 17,667 to 17,657. The slices, the readout, the Ethernet ports and the timing unit moved by 6 to 122 LUT-equivalents without a change of their RTL, which we take as ABC mapping differently.
* Release 1.2.5 adds to each lane the parity bit of the stored word and of the word before, and the count of steady words becomes the count of the earlier alignment's failing words. The receivers' flip-flops rose from 9,343 to 9,403 and their LUT-equivalents from 17,657 to 17,791. The register bus registers its two block flags with the address, and the Ethernet row fell from 8,863 to 8,722. The timing unit's row rose from 603 to 1,056 and the slices' from 22,045 to 22,251 without a change of their RTL, which we take as ABC mapping differently, as in earlier releases.

* The duplicate removal grows past the plan because its four-way tournament rounds make all six compares of four items side by side to reach 160 MHz, 252 compares instead of 126. Each compare is the borrow of a 9-bit subtraction on 5 CCU2C.
* The lane receivers are about 2.8 times the customer's figure and 1.5 times the plan. Besides alignment, framing, parity and counters, each lane holds the twelve-alignment checkers, the tap sweep's delay-line control, the lock and BC0 state, the read-slot capture and margin logic, a two-tap deskew buffer with its range checks and 32 kept copies of the timing registers. The run tracking of the sweep, the counters and the register read are shared between the lanes.
* The slices come out at 65 % of the estimate, because the window masks are built from thermometer codes and the window entries need no EBR read logic.

Block RAM
~~~~~~~~~

Every memory below uses DP16KD blocks of 18 Kb. The widest mode is 512 x 36, so a 396-bit row needs 11 blocks side by side.

================================================== ================================== ===
Use                                                Arithmetic                         EBR
================================================== ================================== ===
Momentum tables                                    8 slices x 2 copies x 4 (8K x 9)   64
Latency pipeline                                   512 x 396 bits, 396 / 36           11
Spy memory                                         512 x 396 bits                     11
Event FIFO                                         32 slots of 64 words of 32 bits    4
Accept header history                              512 x 72 bits, 72 / 36             2
Ethernet frame FIFOs, reply caches, packet buffers 6 per port x 2                     12
Fast-command history                               4,096 crossings x 9 bits           2
Total                                                                                 106
================================================== ================================== ===

The total is 51 % of the 208 EBR in the device and below the customer's 124. The customer's 16 EBR for window tables are not used. A window entry is 46 bits, a DP16KD port is at most 18 bits wide in true dual-port mode, and three engines need three entries per cycle plus a write, so the entries live in flip-flops (8 x 46 per slice). The window shadow for readback (64 x 46 bits) is kept in distributed RAM, and the deskew buffers are in distributed RAM or flip-flops, so neither takes a block.

The slice's out-of-context run shows exactly 8 DP16KD per slice. The board's synthesis shows 102 DP16KD: 64 in the momentum tables, 28 in the readout and 5 in each Ethernet port (2 frame FIFO, 1 reply cache, 2 packet buffers). The fast-command history of the plan is not built, so the board uses 4 EBR fewer than the plan's 106.

Readout bandwidth
~~~~~~~~~~~~~~~~~

At the customer's maximum accept rate of 100 kHz, records of 168 bytes need 16.8 MB/s. Each datagram adds 74 bytes on the wire: preamble and start delimiter (8), MAC header (14), IPv4 (20), UDP (8), readout header (8), frame check (4) and the inter-frame gap (12).

======================================== ===================== ============= =========
Packing                                  Bytes per record      At 100 kHz    Of 125 MB/s
======================================== ===================== ============= =========
Eight records per datagram (1,472 limit) (8 x 168 + 74) / 8    17.7 MB/s     14 %
One record per datagram                  168 + 74              24.2 MB/s     19 %
======================================== ===================== ============= =========

The packer sends whatever committed records it holds, up to eight, so the rate lies between the two rows. One port carries the readout with more than five times the bandwidth it needs. The customer's figure of 15 MB/s counts records of 150 bytes without header.
