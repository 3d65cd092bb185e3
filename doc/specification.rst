Quadrant trigger board specification
====================================

The board is one LFE5U-85F (speed grade 8, CABGA554) that serves one quadrant of the forward muon spectrometer's level-1 trigger. Every 25 ns crossing it takes 240 pad bits on 24 front-end lanes and 50 border pad bits on five neighbor lanes, all LVDS at 480 Mb/s, aligned to the 40 MHz crossing clock and to the fast-command lane. Each of the 64 M3 pads seeds a search through windows in M1, M2, M4 and M5, and a momentum table turns the nearest M1 and M2 hits into a pT code and a charge. Duplicates are removed and the two best candidates leave on four sorter lanes a fixed 45 core cycles after the crossing's reference time. Our own border pads leave on five neighbor lanes. All trigger processing runs at 120 MHz, three core cycles per crossing. Register access, readout and the spy memory use two RGMII ports on a local 125 MHz oscillator, so they stay up when the crossing clock is lost. In this release the Ethernet ports, the readout and the spy memory are not built. Their ports and formats are fixed here so the next release does not move them.

The note "Data formats" is normative for every format that crosses a unit boundary. This note gives the behaviour around those formats, the reasons for them and the main sizes. Ports and registers as seen from outside are in the note "Interface specification".

Pads and projection
-------------------

Each station is one row of projective pads along the bending coordinate. M3 pad i lies on the line to the interaction point through pad i of M1 and M2, pad i >> 1 of M4 and pad i >> 2 of M5. The own 240-bit vector, the extended vectors and their indices are given in Data formats, section "Stations and pads". We index every window in extended coordinates, so a window that reaches into a neighbor's pads needs no special case. A pad outside the extended vector never fires.

Links
-----

Link word and lock
~~~~~~~~~~~~~~~~~~

Every lane carries one 12-bit word per crossing with ten payload bits, a frame bit and a parity bit (Data formats, section "Link word"). Parity is even only on the BC0 crossing, so every lane carries its own crossing marker and deskew needs no side channel.

A lane declares word lock by the rule in Data formats, section "Lock rule". The rule needs a full orbit and two BC0 markers because a quiet lane (all pads zero) also passes the frame and parity checks when it is aligned one bit late. The true parity bit is then read as a frame bit that still toggles, and parity still holds on every crossing except around BC0. A short lock rule would accept that alignment, and a phantom pad would fire on every other crossing. Around BC0 the late alignment shows a parity error, so a clean orbit with two markers one orbit apart rejects it.

After lock the lane behaves as follows.

* A single missing or misplaced BC0 marker counts as one parity error and leaves the lane locked, so one bit error on a BC0 word never unlocks a lane.
* A marker that is missing or misplaced in two successive orbits unlocks the lane and counts one lock loss. The lane has then moved by whole crossings, and its old deskew offset would deliver the wrong crossing. The lane relocks and takes a new offset from its BC0 marker.
* Frame and parity errors are counted. They unlock the lane only through the two-orbit marker rule above.

A lane delivers zero pads while it is unlocked, masked in LANE_MASK, or flagged with an arrival margin error. LANE_ACTIVE shows the lanes that deliver data. The fast-command lane obeys the same rules. While it is not active no fast command is decoded, and the crossing counter runs on unchecked.

Eye centering
~~~~~~~~~~~~~

Each input pair passes through a DELAYF with 128 taps before its IDDRX2F. We take 25 ps per tap as an assumed figure, so the sweep spans 3.2 ns, about 1.5 unit intervals of 2,083 ps. Every sweep therefore contains one whole eye and at least one edge.

After a core reset, a lock loss or a relock request (LANE_CONTROL bit 8), the lane sweeps the tap from 0 to 127. At each tap it checks frame and parity for EYE_DWELL crossings at each of the 12 bit alignments. A tap is error-free for an alignment when no frame or parity error was seen there. We then take the widest run of consecutive taps that are error-free for one alignment, and set the tap to the center of that run, (first + last) / 2 rounded down. Between runs of equal width the one with the lower first tap wins. If no tap is error-free the sweep starts again.

The tap and the alignment found are reported in LANE_STATUS. The lane then applies the lock rule at that alignment. If the lock rule fails, for example on the one-bit-late alignment of a quiet lane, the sweep starts again with that alignment excluded until the next relock request.

Bit and word alignment
~~~~~~~~~~~~~~~~~~~~~~

The IDDRX2F delivers four bits per core cycle, earliest bit first. A 12-bit word spans three core cycles, so it can start at one of 12 positions, four bit offsets in each of three slot phases. The bit alignment (LANE_STATUS bits 16-19) is that position, 0 to 11.

Lane maps
~~~~~~~~~

The lane numbers and payload maps of the 24 front-end lanes, the five neighbor lanes, the nine transmit lanes and the fast-command bits are given in Data formats, sections "Lane map" and "Fast commands". The border map (Data formats, section "Border vectors") follows from the largest windows.

* A maximum window placed as centrally as its width allows (start -11 in M1, -7 in M2, -3 in M4 and -1 in M5) reaches M1 pad 75, M2 pad 71, M4 pad 35 and M5 pad 17 for seed 63. The upper border of 30 pads holds all of it, with two pads to spare in M1 and M2.
* The lower neighbor sends on two lanes, so the lower border has only 20 pads. The window tables clip the windows of the lowest seeds to it (seeds 0 to 2 with the model's tables), and the model applies the same clipping.
* The model reports the efficiency of edge seeds separately, so the loss from clipping is measured and not hidden in the average.

Crossing grid and read slots
----------------------------

Crossing grid
~~~~~~~~~~~~~

The grid numbers the three core cycles of a crossing as slots 0, 1 and 2 (Data formats, section "Crossing grid and read points"). It is taken from the crossing clock and never from data. The crossing-clock PLL gives a 40 MHz phase reference at a fixed phase, and the core clock samples it. Slot 0 is the core cycle that starts at the reference's rising edge.

The same sampling checks the phase of the CLKDIVF that divides the 240 MHz edge clock to the core clock. The reference must read as one high cycle and two low cycles, in a fixed position against the divider output. If it does not, the divider is restarted through its reset and checked again, and the core stays in reset until the check passes (CLOCK_STATUS bit 4). The right-side CLKDIVF has its own check (CLOCK_STATUS bit 5). Lane alignment can move a lane's data but never the grid.

Read slots
~~~~~~~~~~

Every receive lane measures its arrival, the unit interval 0 to 11 of the grid crossing in which its word's last bit reaches the pins, and takes its word at the start of its read slot r (LANE_CONTROL bits 0-1). The read slot is a setting that the host calibrates and loads with the tables. It is kept through a core reset and is never chosen or moved by the lane.

The distance from the arrival a to the read point is d = (4r - a) mod 12 unit intervals. The word is in time for 2 ≤ d ≤ 10. For d of 11, 0 or 1 the lane has an arrival margin error. It is then flagged in LANE_STATUS, counted in MARGIN_ERRORS, and masked until it relocks. It is never moved to another crossing.

With two unit intervals of margin on both sides, a move of one unit interval after a new eye search can at most raise a margin error. It can never carry the word across the read point into another crossing.

The host places the read slot of the fast-command lane 2 to 5 unit intervals after its arrival. The start of that slot is the reference time of every crossing (Data formats, section "Crossing grid and read points"), so the calibration fixes the board's latency for as long as the setting is kept.

Deskew
~~~~~~

Each data lane writes its words into an 8-entry buffer with a free-running write pointer, one entry per crossing at its read slot. A free-running read pointer advances at slot 0. The buffer delivers, in every grid crossing, the word of crossing reference_crossing - D, where D is the tap's read delay (Data formats, section "Internal interfaces"). Front-end lanes have a border tap at D = 1 and a search tap at D = NEIGHBOR_READ_DELAY. Neighbor lanes have the search tap only.

* The read offset is set from the lane's BC0 marker once the crossing counter is set, at lock and again on the lane's first BC0 marker after every resync.
* Between those points the offset is only checked. On every BC0 marker the lane compares the marked word's position with the counter, and a mismatch is the misplaced marker of the lock rule.

We never index the buffer by the crossing counter, because the orbit of 3,564 crossings is not a multiple of 8 (3,564 mod 8 = 4). At the orbit wrap such an index jumps, and crossings 0 to 3 would overwrite the rows of crossings 3,560 to 3,563 while they still wait for the neighbor pads.

A front-end word may be written up to one crossing before its reference time, and its entry is written again eight crossings after that, so a tap may be set to at most 6 crossings. Earlier lanes simply wait longer in the buffer.

Trigger algorithm
-----------------

Tables and words
~~~~~~~~~~~~~~~~

The 46-bit window entry, the 8K x 9 momentum word and its address, the 20-bit sorter candidate and the 34-bit candidate record are defined in Data formats, sections "Windows", "Momentum table", "Candidate word" and "Internal interfaces". The fields m1_start_alternate and m2_start_alternate are reserved for the charge-dependent M1 and M2 windows of the next release. They are stored and read back, and the search ignores them. Bit 12 of the momentum address (window set) is zero in this release.

Tables are written only while RUN is zero. A DP16KD read that meets a write to the same address returns undefined data, and the loader shares an engine port of each momentum copy, so a write while running is refused with an error and changes nothing.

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

Ranking and duplicate removal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidates are ranked by pT code, higher first, and on equal codes by the lower seed index. Seeds are distinct, so the order is total and no further tie-break exists. Two candidates are duplicates when they keep the same M1 pad or the same M2 pad, compared as extended indices. An empty record (candidate word zero) never ranks and never shares a pad.

The unit works in two passes.

#. A tournament over the 64 records finds the best candidate. At equal pT codes the input with the lower seed wins each match.
#. Every record is compared with the best one's kept M1 and M2 pads. Records that share a pad, and the best record itself, are removed.
#. A second tournament over the remaining records finds the second candidate. If none remain, the second candidate is empty.

The result equals removing every duplicate in rank order and sending the first two that are left. Rank-order removal walks the candidates from the top and drops each one that shares a pad with a candidate already kept. The top candidate is always kept, and it is the first pass's winner. Until a second candidate is kept, the only kept candidate is the top one, so every candidate met before the second kept one is dropped exactly because it shares a pad with the top one. The second kept candidate is therefore the highest-ranked candidate that shares no pad with the top one, which is the second pass's winner. The argument stops at two, because a third candidate would have to be tested against the second as well. This is why two tournaments and 64 comparisons replace a pairwise network.

Latency
-------

The last bit of crossing n's sorter words leaves exactly 45 core cycles after the reference time of crossing n (Data formats, section "Latency"). The latest front-end lane delivers its last bit at most 12 unit intervals (3 core cycles) before the reference time, so the latency from the last input bit is at most 48 cycles, which is the customer's 16 crossings.

The path that sets the latency runs through the neighbors. Our own pads of crossing n reach the border tap one crossing after the reference time, go out to the neighbors, and come back as their border pads, which the search tap takes NEIGHBOR_READ_DELAY crossings after the reference time. The neighbors run the same firmware on the same crossing clock, so their border words of crossing n arrive when ours reach them. OUTPUT_DELAY fills the rest of the 45 cycles in whole crossings, and the sorter transmitters load their words at a fixed slot offset from the read slot r of the fast-command lane.

The budget below counts from the last bit of the latest front-end lane with r = 0. A different r moves the grid crossing boundaries but not the total, because the transmitters' load slot moves with r. The figures are planned. The figures measured on the RTL are given in the column "RTL" where a unit has landed.

============================================================== ======= ===== ==========
Stage                                                          Planned RTL   Cumulative
============================================================== ======= ===== ==========
Receive: DELAYF, IDDRX2F, gearbox, word taken at its read slot 3                3
Deskew to the border tap (D = 1)                               3                6
Border select and transmit load                                2                8
Serializer to the neighbor: buffer, gearbox, ODDRX2F, 12 UI    4               12
Cable to the neighbor, 5 m assumed                             3               15
Neighbor receive and deskew to the search tap (D = 5)          3               18
Search: window select, confirm, nearest hit                    7               25
Momentum lookup                                                3               28
Duplicate removal and two-best sort                            7               35
Output delay and wait for the load slot                        9               44
Serializer to the sorter                                       4               48
============================================================== ======= ===== ==========

The stages before the output delay take 39 cycles. The output delay takes the remaining 9 cycles, which is 3 crossings (OUTPUT_DELAY = 3). This is also the margin for pipeline stages added during closure, because each added stage is taken out of the output delay.

* The border path from the border tap to the search tap is 4 crossings (12 cycles), and its stages add up to 12 cycles. A longer cable or a later neighbor needs NEIGHBOR_READ_DELAY raised by one, and OUTPUT_DELAY lowered by one to keep the 45 cycles.
* NEIGHBOR_READ_DELAY + OUTPUT_DELAY stays constant for a given RTL, so the testbench can check either against the other.

Resync
------

A RESYNC fast command, or bit 1 of CORE_CONTROL, puts the board back on its fixed latency without reconfiguration. When the command is read at the fast-command lane's read slot it does the following.

* It re-arms the crossing counter. The next BC0 command sets the counter to zero, and later BC0 commands are only checked. The counter runs on from its old value until then.
* Every data lane re-sets its deskew offset on its next BC0 marker after the counter has been set.
* The sorter and neighbor outputs send zero payload from the resync until the first crossing after the resync's BC0 has left the pipeline. The words keep their frame and parity, and their BC0 markers follow the crossing counter, so the far ends stay locked.
* CORE_STATUS bit 3 is high for the same time.

A resync does not re-center eyes and does not move read slots, so the reference time and the latency are the same after every resync. A lane whose eye was re-centered since the last resync either keeps its crossing or carries a margin error and is masked. A resync does not clear counters or the accept number.

Resets and clock loss
---------------------

Reset domains
~~~~~~~~~~~~~

The board has one reset per clock domain, released synchronously in that domain. The right-side logic on the right divided clock is reset with the core.

================ ================================ ====================================================== ==========================================================
Domain           Held in reset by                 Held                                                   Kept
================ ================================ ====================================================== ==========================================================
System           board_reset_n, power-up until    register bus, system side of the core bridge, system   core block, sequence state and reply caches of both
                 the system PLL locks,            block registers, clock monitor, MAC transmitters,      ports, event FIFO write side and commit pointer
                 SOFT_RESET bit 0                 readout packer and event FIFO read side
Core             board_reset_n, crossing PLL      lane receivers (unlocked, masked), timing unit         window and momentum tables, window shadow, every RW
                 unlocked, either grid phase      (counter not set), trigger pipeline, transmitters,     register of the core block (LANE_CONTROL read slots,
                 check failing, SOFT_RESET bit 1  core side of the bridge, spy (stopped), event FIFO     LANE_MASK, RUN and the others), error counters
                                                  write side
PHY receive A, B board_reset_n, receive clock     RGMII receiver, frame FIFO write side                  frame FIFO read side and committed frames, the other port
                 missing, SOFT_RESET bit 2 or 3
================ ================================ ====================================================== ==========================================================

No port accepts a transfer while the logic behind it is in reset.

* While the core is in reset the core-ready flag is low, and every access to the core block ends at once with an error. The system block answers normally.
* While the core is in reset the lanes are unlocked and deliver zero pads, and the transmitters send all-zero words. All-zero words fail the frame and parity checks, so the far ends unlock and count rather than take our data.
* While a PHY receive domain is in reset its frames are dropped and counted. Frames that were committed before the reset are still read out.
* While the system is in reset the register bus takes no request and no datagram is sent.

A core reset does not count a lock loss, and it leaves the error counters as they were, so the evidence of a fault survives the reset that it caused.

Clock loss
~~~~~~~~~~

When the crossing clock stops, the clock monitor in the system domain drops CLOCK_STATUS bit 3, the crossing PLL loses lock and the core is held in reset. The register bus keeps answering on the local oscillator. When the clock returns, the PLL relocks, both divider phases are checked, the lanes sweep their eyes and relock, and the board is back at its fixed latency at the next resync. No register needs to be written again, because the tables, read slots, masks and delays are kept.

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

The right banks (2 and 3) have their own edge clock and their own divided clock, which we call the right-side clock. The neighbor inputs (lanes 24 to 28) are sampled on it, and all nine outputs are serialized from it. Each side derives its own grid from the same 40 MHz phase reference with its own divider phase check, so the two grids mark the same crossing.

The neighbor inputs and the transmit words cross between the core clock and the right-side clock through small buffers indexed by each side's own grid slot. The writer fills entry s in its slot s, and the reader takes entry s one slot later in its own grid. No pointer is synchronized from one side to the other, so the offset between the sides is fixed by the grids and cannot change between resyncs.

* The crossing is listed in the note "Clock and reset plan" with its registers.
* Its bound is the routed delay from a buffer entry to its reader. We plan half a core cycle, 4.2 ns, which leaves the other half for the skew between the two divided clocks. The entry is not written again for two more cycles, so hold has the same margin.
* nextpnr does not time paths between the two clocks, so the bound is checked from the routed design in the full-size run.

Readout and spy memory
----------------------

These units are not built in this release. The formats below are fixed now because the latency pipeline, the event FIFO and the readout datagram depend on them.

Latency pipeline
~~~~~~~~~~~~~~~~

The latency pipeline writes one 396-bit row per crossing into 512 rows, once the outputs of that crossing exist. The row address is a free-running pointer, for the same orbit-wrap reason as the deskew buffers.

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

A level-1 accept read in crossing m accepts crossing n = m - ACCEPT_LATENCY, where ACCEPT_LATENCY is a readout register of 0 to 255 crossings. With the default of zero the accept is for the crossing that carries it, as in Data formats. The readout copies rows n - 1, n and n + 1 once row n + 1 has been written. The three reads take one crossing on one EBR port. The oldest row needed lies at most ACCEPT_LATENCY + 2 rows behind the newest, so 512 rows leave room for the readout to fall behind.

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
                       dropped since the previous record, others zero
18-67   row n - 1      bits 0-389 of the latency pipeline row
68-117  row n          bits 0-389 of the latency pipeline row
118-167 row n + 1      bits 0-389 of the latency pipeline row
======= ============== =====================================================================

The rows follow crossing order across the orbit wrap, so row n - 1 of crossing 0 is crossing 3,563 of the previous orbit. A record is written into the event FIFO and committed whole. When the FIFO cannot take a whole record the record is dropped and counted, and the accept number still advances, so the next record shows the gap.

Spy memory
~~~~~~~~~~

The spy memory records the same 396-bit rows as the latency pipeline, 512 crossings deep, continuously while armed. A trigger stops it SPY_STOP_DELAY crossings later (0 to 511), so it then holds 511 - SPY_STOP_DELAY crossings before the trigger crossing and SPY_STOP_DELAY after it.

* Triggers come from a register write, from the SPY_TRIGGER fast command, or from a match on any sorter candidate with a pT code at or above a programmed threshold. Each source has its own enable.
* Once stopped, the memory is frozen until the host arms it again. Triggers while stopped are ignored.
* The host reads it back through the core bridge while it is stopped, row by row from the oldest, 13 words of 32 bits per row with the last word holding bits 384 to 395.

Main sizes
----------

Latency
~~~~~~~

The budget in the section "Latency" takes 39 of the 48 cycles before the output delay, and the RTL's stage counts replace the planned ones as units land. The fixed 45 cycles from the reference time hold as long as the sum of the stages before the output delay, measured from the reference time, stays at or below 45 cycles. With the planned stages that sum is 36 cycles, which leaves 9 cycles, or 3 crossings, of margin.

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

A lane receiver keeps its deskew buffer in flip-flops and reads it through an 8:1 multiplexer per tap.

======================================================= ================================ ==========
Part of one receiver                                    Arithmetic                       LUT4
======================================================= ================================ ==========
Eye sweep: tap, run, best run, center, dwell counter                                     45
Bit and word alignment                                  12 bits x 12:1                   72
Frame and parity check                                                                   8
Lock state, BC0 tracking, orbit position                12-bit counter and compare       25
Arrival and margin check                                                                 15
Deskew read, front-end lane with two taps               2 x 12 bits x 4, plus pointers   115
Masking                                                                                  10
Four 16-bit saturating counters                         4 x (8 + 5)                      52
Share of the status read multiplexer                                                     50
Front-end lane total                                                                     392
Neighbor or fast-command lane total, one tap                                             340
======================================================= ================================ ==========

=========================================== ===================== ======== ==============
Unit                                        Arithmetic            Planned  Customer
=========================================== ===================== ======== ==============
Lane receivers                              24 x 392 + 6 x 340    11,450   6,000
Lane transmitters                           9 x 40                360      900
Seed-and-search slices                      8 x 2,750             22,000   32,000
Momentum lookup                             8 x 100               800      3,200
Duplicate removal and two-best sort                               4,180    2,500
Latency pipeline, spy memory, readout       customer figure       2,500    2,500
Ethernet ports, MAC and register bus        customer figure       4,400    4,400
Timing, fast commands, clock monitor        customer figure       1,200    1,200
Total                                                             46,890   52,700
=========================================== ===================== ======== ==============

The planned total is 56 % of the 83,640 LUT4 in the device. Two units move away from the customer's estimate. The duplicate removal grows to 4,180, for the reason given above. The lane receivers come out near 390 LUT4 per lane against the customer's 200, mostly in the deskew read multiplexers, the bit alignment and the counters. The slices come out below the estimate, because the shifters are logarithmic and the window entries need no EBR read logic. Synthesis of each unit replaces these figures, and the run records give the measured counts.

Block RAM
~~~~~~~~~

Every memory below uses DP16KD blocks of 18 Kb. The widest mode is 512 x 36, so a 396-bit row needs 11 blocks side by side.

======================================================= ======================================= ===
Use                                                     Arithmetic                              EBR
======================================================= ======================================= ===
Momentum tables                                         8 slices x 2 copies x 4 (8K x 9)        64
Latency pipeline                                        512 x 396 bits, 396 / 36                11
Spy memory                                              512 x 396 bits                          11
Event FIFO                                              3,072 words of 36 bits, 73 records      6
Spy trigger and stop state                                                                      2
Ethernet frame FIFOs, reply caches, packet buffers      6 per port x 2                          12
Fast-command history                                    4,096 crossings x 9 bits                2
Window shadow for readback                              64 x 46 bits as 128 x 36                1
Total                                                                                           109
======================================================= ======================================= ===

The total is 52 % of the 208 EBR in the device and below the customer's 124. The customer's 16 EBR for window tables are not used. A window entry is 46 bits, a DP16KD port is at most 18 bits wide in true dual-port mode, and three engines need three entries per cycle plus a write, so the entries live in flip-flops (8 x 46 per slice). The window shadow takes a second block if it is kept 72 bits wide, which gives 110.

In this release only the momentum tables and the window shadow are built, 65 EBR.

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
