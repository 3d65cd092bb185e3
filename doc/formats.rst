Data formats
============

This note fixes every format that crosses a unit boundary: the link word, the lane maps, the pad vectors, the window and momentum tables, the candidate, the crossing grid and the register map. The RTL, the bit-exact model and the testbench are written against it. The readout record and the register protocol are given in the interface specification.

Stations and pads
-----------------

Each station is one row of projective pads along the bending coordinate x.

======= ===== ============= ==================
Station Pads  Own vector    Projection of seed
======= ===== ============= ==================
M1      64    bits 0-63     i
M2      64    bits 64-127   i
M3      64    bits 128-191  seed i itself
M4      32    bits 192-223  i >> 1
M5      16    bits 224-239  i >> 2
======= ===== ============= ==================

Bit k of the 240-bit own vector is pad k of M1 for k < 64, pad k - 64 of M2, and so on in station order.

The borders extend every station except M3. We receive 30 pads from the upper neighbor (pads above our highest pad) and 20 from the lower neighbor (pads below pad 0). The extended vectors, indexed from the lowest border pad, are:

======= ================ ======== ============ ======================
Station Lower border     Own      Upper border Extended vector
======= ================ ======== ============ ======================
M1      -10 to -1 (10)   0-63     64-77 (14)   88 bits, index p + 10
M2      -6 to -1 (6)     0-63     64-73 (10)   80 bits, index p + 6
M4      -3 to -1 (3)     0-31     32-35 (4)    39 bits, index p + 3
M5      -1 (1)           0-15     16-17 (2)    19 bits, index p + 1
======= ================ ======== ============ ======================

The upper side is wider because a maximum window centered on seed 63 reaches pad 75 in M1. A pad outside the extended vector never fires.

Border vectors
~~~~~~~~~~~~~~

The upper border vector U is 30 bits and the lower border vector D is 20 bits.

====== ============== ======== ================
Vector Bits           Station  Pads
====== ============== ======== ================
U      0-13           M1       64-77
U      14-23          M2       64-73
U      24-27          M4       32-35
U      28-29          M5       16-17
D      0-9            M1       -10 to -1
D      10-15          M2       -6 to -1
D      16-18          M4       -3 to -1
D      19             M5       -1
====== ============== ======== ================

Pads are in ascending order inside each field, so bit 0 of U is M1 pad 64 and bit 0 of D is M1 pad -10.

We send the mirror image. Our lower-edge pads (M1 0-13, M2 0-9, M4 0-3, M5 0-1) go to the lower neighbor in the U layout, where they become that board's upper border. Our upper-edge pads (M1 54-63, M2 58-63, M4 29-31, M5 15) go to the upper neighbor in the D layout.

Link word
---------

Every fast link carries one 12-bit word per crossing at 480 Mb/s. Bit 0 is sent first.

====== ======== ==================================================
Bits   Field    Rule
====== ======== ==================================================
0-9    payload  lane map below, payload bit 0 first
10     frame    toggles on every crossing
11     parity   odd parity over bits 0-11, even on the BC0 crossing
====== ======== ==================================================

The BC0 crossing is the first crossing of the orbit (crossing number 0). The orbit length is a register, 3,564 by default. Each lane therefore marks its own BC0, which is what deskew aligns on. A transmitter marks the BC0 of the crossing whose data it carries, not of the crossing in which the word leaves.

Lane map
--------

Receive lanes are numbered 0 to 29 and transmit lanes 0 to 8. These numbers are used in every register, counter and mask.

========= ========================= =============================================
Lane      Direction                 Payload
========= ========================= =============================================
rx 0-23   front end                 own vector bits 10k to 10k + 9 for lane k
rx 24-26  upper neighbor            U bits 0-9, 10-19, 20-29
rx 27-28  lower neighbor            D bits 0-9, 10-19
rx 29     fast command              command bits below
tx 0-2    to lower neighbor         our lower edge in U layout, bits 0-9, 10-19, 20-29
tx 3-4    to upper neighbor         our upper edge in D layout, bits 0-9, 10-19
tx 5-6    sorter                    best candidate bits 0-9, 10-19
tx 7-8    sorter                    second candidate bits 0-9, 10-19
========= ========================= =============================================

Payload bit j of a lane holds bit j of its field, so the lowest-numbered pad is sent first.

Fast commands
~~~~~~~~~~~~~

=== ====================== ==================================================
Bit Command                Action
=== ====================== ==================================================
0   BC0                    first crossing of the orbit
1   RESYNC                 realign every lane and the crossing counter
2   L1A                    level-1 accept for the crossing that carries it
3   SPY_TRIGGER            stop the spy memory after its programmed delay
4   EVENT_COUNTER_RESET    clear the accept number
5-9 reserved               sent as zero, ignored
=== ====================== ==================================================

Lock rule
~~~~~~~~~

A lane declares word lock only after one full orbit with no frame or parity error and two BC0 markers exactly one orbit apart. The same words read one bit earlier must fail their frame or parity check on at least eight words of that orbit, counted from the first marker. Read so, a word's bit 0 is the parity bit of the word before, its frame bit is payload bit 9 and its parity bit is the frame bit. The fast-command lane also needs the BC0 command in the closing marker. A lock that fails either condition is refused and the lane tries the alignment one bit earlier. A lane aligned one bit late passes the orbit whenever its BC0 word carries payload bit 0, and its words read one bit earlier are the true ones, which fail on their BC0 marker alone. Once locked, a lane judges its markers by parity alone. A missing or misplaced BC0 marker counts as one parity error and does not unlock the lane on its own. A marker that is misplaced in two successive orbits does unlock it, because the lane has then moved by whole crossings. The lane is masked, relocks, and takes a new deskew offset from BC0.

A lane that is not locked, is masked by the host, or has an arrival margin error delivers zero pads.

Once locked, a lane checks the frame bit of every word against a toggle phase taken at lock, and the marker against its expected position. A word that fails either check, or whose two predecessors both failed them, is delivered as zero pads, and a failing fast-command word decodes no command. A lane with more than LANE_ERROR_LIMIT failing words in one of its orbits is masked, counts the trip and a lock loss, sweeps its eye again and relocks. The fast-command lane does not trip while RUN is one.

Crossing grid and read points
-----------------------------

The core runs at 120 MHz, three cycles per crossing. The grid numbers these cycles slot 0, 1 and 2 and is taken from the crossing clock, never from data. Slot 0 starts at the rising edge of the PLL's 40 MHz phase reference.

Every receive lane measures its word arrival, the unit interval of the grid (0 to 11, slot s covers intervals 4s to 4s + 3) in which the last bit of the word reaches the pins. Each lane has a read slot, loaded by the host with the tables and kept through a core reset. The word is taken at the start of that slot. A word whose last bit lies fewer than two unit intervals before the read slot, or fewer than two after it, is an arrival margin error: the lane is flagged, counted and masked, and it is never moved to another crossing automatically.

The fast-command lane is read at its read slot r, and a BC0 command there sets the crossing counter. Its arrival therefore fixes the reference time of each crossing, the start of slot r in the grid crossing in which the word is read. Data lanes are aligned to that counter by their own BC0 markers. Their deskew offsets are set at lock and again at every resync, and checked on every later BC0.

Latency
~~~~~~~

The last bit of crossing n's sorter words leaves exactly 15 crossings (45 core cycles) after the reference time of crossing n. Every output lane loads its words at a fixed slot offset from r, chosen so that the serializer's own delay completes the 45 cycles. The latency from the last input bit is 15 crossings plus the time from that bit to the reference time, so it stays within the 16 crossings that the requirements allow while the latest front-end lane delivers its last bit within the 10 unit intervals before the reference time. The other 2 unit intervals are kept for the cell delays at the pins. The host places the read slot of the fast-command lane 2 to 5 unit intervals after its arrival. Earlier front-end lanes wait in their deskew buffers. The output delay register, in whole crossings, holds the value that makes the 45 cycles exact, and the testbench measures it.

Windows
-------

Each of the 64 seeds has a window entry of 46 bits. A window covers pads ``p = proj + start + j`` for ``j`` from 0 to ``width - 1`` in extended coordinates, where proj is the seed's projection in that station.

===== ======================= ===============================================
Bits  Field                   Range
===== ======================= ===============================================
0-5   m1_start                signed, -32 to 31
6-10  m1_width                0 to 24
11-15 m2_start                signed, -16 to 15
16-20 m2_width                0 to 16
21-24 m4_start                signed, -8 to 7
25-28 m4_width                0 to 8
29-31 m5_start                signed, -4 to 3
32-34 m5_width                0 to 4
35-40 m1_start_alternate      signed, -32 to 31, M1 start of window set 1
41-45 m2_start_alternate      signed, -16 to 15, M2 start of window set 1
===== ======================= ===============================================

A width of zero in any station disables the seed. A width above its maximum is treated as the maximum. Window set 0 is m1_start and m2_start with their widths, and window set 1 is m1_start_alternate and m2_start_alternate with the same widths. Set 1 is used only while SEARCH_CONTROL bit 0 (CHARGE_WINDOWS) is set.

Candidate rule
~~~~~~~~~~~~~~

Seed i makes a candidate when M3 pad i fired, M4 and M5 each have at least one hit in their window, and M1 and M2 each have at least one hit in their window. The kept M1 hit is the one nearest to pad i, and on a tie the lower pad. The same holds for M2. The window index of a hit is ``p - (proj + start)``, 0 to width - 1. This is the rule while CHARGE_WINDOWS is zero. With it set, the two window sets are searched by the one-sided rule of the specification, section "Charge-dependent windows", the address takes the winning set in bit 12 and the indices count from that set's starts, modulo 32 in M1 and 16 in M2.

Momentum table
~~~~~~~~~~~~~~

Each slice owns eight consecutive seeds (slice s holds seeds 8s to 8s + 7) and one 8K x 9 table, kept in two identical copies.

======= ===============================
Address Field
======= ===============================
0-3     M2 window index
4-8     M1 window index
9-11    seed within the slice (i mod 8)
12      winning window set, zero while CHARGE_WINDOWS is zero
======= ===============================

====== ============================================
Bits   Field
====== ============================================
0-7    pT code, zero rejects the candidate
8      charge, one for a positive muon
====== ============================================

Candidate word
~~~~~~~~~~~~~~

===== ========= ========================================================
Bits  Field     Content
===== ========= ========================================================
0-7   pt        pT code from the momentum table
8     charge    from the momentum table
9-14  seed      M3 pad index
15-18 bend      M2 hit pad minus seed, signed, saturated to -8 to 7
19    border    the kept M1 or M2 hit lies in a border pad
===== ========= ========================================================

An empty candidate is all zeros. Because a zero pT code rejects, a valid candidate is never zero.

Ranking and duplicate removal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidates are ranked by pT code, higher first, and then by lower seed index, so the order is total. Two candidates are duplicates when they keep the same M1 pad or the same M2 pad. The best candidate is sent first. The second is the best of those that share no kept M1 or M2 pad with it. This equals removing every duplicate in rank order and sending the first two left.

Register map
------------

Registers are 32 bits wide on word addresses. Unused bits read as zero.

System block
~~~~~~~~~~~~

These live in the system domain and answer while the core is missing.

======== =========================== ==== ================================================
Address  Name                        Mode Content
======== =========================== ==== ================================================
0x000000 BOARD_ID                    RO   0x4C314D55
0x000001 FIRMWARE_VERSION            RO   build constant
0x000002 GEOGRAPHIC_ADDRESS          RO   bits 0-4
0x000003 SOFT_RESET                  WO   bit 0 system, 1 core, 2 PHY receive A, 3 PHY receive B
0x000004 CLOCK_STATUS                RO   bit 0 crossing PLL locked, 1 system PLL locked, 2 core ready, 3 crossing clock present, 4 grid phase good, 5 right grid phase good, while scanning the grids' own verdicts, 6 crossing clock guard tripped
0x000005 CROSSING_CLOCK_FREQUENCY    RO   crossing-clock cycles in the last 1 ms of system clock
0x000006 CLOCK_CONTROL               RW   bit 0 scan (a lost grid verdict does not restart its divider), bit 1 re-arm both grids (self-clearing), bit 2 restart both dividers (self-clearing)
0x000007 REFERENCE_PHASE             RW   write: bits 0-7 signed steps to move the phase reference, one eighth of a VCO period each, positive later. Read: bits 0-7 signed offset from the build's phase, bit 31 busy
0x000008 SCRATCH                     RW   free
0x00000B CLOCK_GUARD                 RW   bit 0 guard off. Read: bit 0 as written, bit 1 guard tripped
0x000010 READOUT_CONTROL             RW   bit 0 enable, bit 1 send on port B instead of A
0x000011 READOUT_DESTINATION         RW   IPv4 address of the readout host
0x000012 READOUT_PORT                RW   bits 0-15, UDP port of the readout host
0x000013 READOUT_MAC_HIGH            RW   bits 0-15, first two bytes of the readout host's MAC
0x000014 READOUT_MAC_LOW             RW   last four bytes of the readout host's MAC
0x000015 READOUT_DATAGRAMS           RO   datagrams sent since the system reset
0x000020 PORT_CONTROL(p)             RW   0x000020 + 0x10 p: bit 0 use the override addresses below instead of the geographic ones
0x000021 PORT_MAC_HIGH(p)            RW   0x000021 + 0x10 p: override MAC bytes 0-1 in bits 0-15
0x000022 PORT_MAC_LOW(p)             RW   0x000022 + 0x10 p: override MAC bytes 2-5
0x000023 PORT_IP(p)                  RW   0x000023 + 0x10 p: override IPv4 address
0x000024 PORT_STATUS(p)              RO   0x000024 + 0x10 p: bit 0 receive clock present, bit 1 PHY configured through MDIO
0x000025 FRAMES_RECEIVED(p)          RO   0x000025 + 0x10 p: good frames committed
0x000026 FRAMES_DROPPED(p)           RO   0x000026 + 0x10 p: frames dropped (FCS, length, FIFO full, receive reset)
0x000027 PACKETS_IGNORED(p)          RO   0x000027 + 0x10 p: good frames that no handler took
0x000028 FRAMES_SENT(p)              RO   0x000028 + 0x10 p: frames sent
0x000029 MDIO_ACCESS(p)              RW   0x000029 + 0x10 p: write starts a clause 22 access with bits 0-15 data, 16-20 register, 21-25 PHY address, 26 write. Read gives bits 0-15 last read data, bit 31 busy
0x00002A PORT_RECEIVE_DELAY(p)       RW   0x00002A + 0x10 p: bits 0-7 signed receive delay in taps from the RGMII budget's delay. Read: bits 0-7 the delay reached, bit 31 busy
0x00002B BURSTS_UNFRAMED(p)          RO   0x00002B + 0x10 p: receive bursts that never showed the start delimiter
======== =========================== ==== ================================================

Port p is 0 for port A and 1 for port B. The counters are 32 bits wide and wrap.

Core block
~~~~~~~~~~

These are reached through the core bridge. An access while the core is not ready ends at once with an error.

======== =========================== ==== ================================================
Address  Name                        Mode Content
======== =========================== ==== ================================================
0x010000 CORE_CONTROL                RW   bit 0 RUN (candidates are sent only while set), bit 1 resync request (self-clearing), bit 2 counter clear (self-clearing)
0x010001 CORE_STATUS                 RO   bit 0 running, 1 grid good, 2 crossing counter set, 3 resync in progress, 4 fast-command lane past LANE_ERROR_LIMIT while running
0x010002 ORBIT_LENGTH                RW   crossings per orbit, default 3564
0x010003 OUTPUT_DELAY                RW   crossings added before the sorter transmitters, default from the latency derivation
0x010004 NEIGHBOR_READ_DELAY         RW   crossings from reference time to the search read, default 5
0x010005 LANE_MASK                   RW   bits 0-29, one masks the receive lane
0x010006 LANE_LOCKED                 RO   bits 0-29
0x010007 LANE_ACTIVE                 RO   bits 0-29, locked, in time and not masked
0x010008 CROSSING_COUNTER            RO   bits 0-11 crossing, 16-31 low bits of the orbit counter
0x010009 ACCEPT_COUNT                RO   level-1 accepts since the last event counter reset
0x01000A EYE_DWELL                   RW   crossings per eye-scan point, default 64
0x01000B SEARCH_CONTROL              RW   bit 0 CHARGE_WINDOWS (one searches M1 and M2 in window sets 0 and 1, zero in set 0 alone), default 0
0x01000D LANE_ERROR_LIMIT            RW   bits 0-11, failing words per orbit above which a lane is masked and swept again, default 2047
0x01000E COMMAND_ERRORS              RO   bits 0-15 fast-command words dropped, 16-31 crossings with lane 29 inactive
0x010100 LANE_CONTROL(k)             RW   0x010100 + 16k: bits 0-1 read slot, bit 8 relock (self-clearing)
0x010101 LANE_STATUS(k)              RO   bit 0 locked, 1 margin error, 2-4 state, 8-14 delay tap, 16-19 bit alignment, 20-23 arrival, 24-26 deskew offset
0x010102 FRAME_ERRORS(k)             RO   count, frame bits against the toggle phase taken at lock
0x010103 PARITY_ERRORS(k)            RO   count, misplaced BC0 markers included
0x010104 LOCK_LOSSES(k)              RO   count
0x010105 MARGIN_ERRORS(k)            RO   count
0x010107 WORD_ERRORS(k)              RO   bits 0-15 failing words, each counted once, 16-31 LIMIT_TRIPS, times the lane passed LANE_ERROR_LIMIT
0x011000 WINDOW_LOW(i)               RW   0x011000 + 2i: entry bits 0-31 of seed i
0x011001 WINDOW_HIGH(i)              RW   0x011001 + 2i: entry bits 32-45, writing it updates the entry
0x012000 ACCEPT_LATENCY              RW   bits 0-7, crossings from the accepted crossing to its L1A
0x012001 DROPPED_RECORDS             RO   16 bits, saturating, records dropped at the accept queue or the event FIFO
0x012002 RECORDS_WRITTEN             RO   records committed to the event FIFO since the core reset
0x012010 SPY_CONTROL                 RW   bit 0 arm (self-clearing), bit 1 trigger (self-clearing), bits 4-6 enables of register, fast-command and match triggers
0x012011 SPY_STATUS                  RO   bit 0 armed, 1 stopped, bits 16-24 row of the trigger crossing
0x012012 SPY_STOP_DELAY              RW   bits 0-8, crossings from the trigger crossing to the stop
0x012013 SPY_MATCH                   RW   bits 0-7, lowest pT code that triggers
0x014000 SPY_ROW(r, w)               RO   0x014000 + 16r + w: word w (0-12) of spy row r, 0 the oldest, only while stopped
0x020000 MOMENTUM(s, a)              RW   0x020000 + 0x2000 s + a: word a of slice s, both copies
======== =========================== ==== ================================================

Writes to the window and momentum tables are accepted only while RUN is zero and get an error reply otherwise. The error counters COMMAND_ERRORS, FRAME_ERRORS, PARITY_ERRORS, LOCK_LOSSES, MARGIN_ERRORS, WORD_ERRORS and DROPPED_RECORDS saturate and are cleared together by counter clear. Counter clear leaves the two counts that wrap. ACCEPT_COUNT is cleared by EVENT_COUNTER_RESET and by a core reset, and RECORDS_WRITTEN only by a core reset.

Table load format
~~~~~~~~~~~~~~~~~

Tables travel as text, one register write per line, ``W <address> <data>`` in hexadecimal without prefix (six address digits, eight data digits), and ``#`` starts a comment. Readers also take a ``0x`` prefix. The model writes this format and the testbench replays it through the register bus.

Internal interfaces
-------------------

The units meet on the core clock at the following signals. Names are the RTL's.

Timing
~~~~~~

The timing unit drives every core unit with the grid and the crossing counter.

====================== ===== =====================================================
Signal                 Width Meaning
====================== ===== =====================================================
slot                   2     slot of the current core cycle on the crossing grid
grid_slot              2     processing grid slot, 0 at R + 5 (core slot r + 2)
grid_slot_next         2     grid_slot of the following cycle, also when the grid moves with r
search_start           1     high in grid slot 1, the search crossing's start, given to the trigger path as crossing_start
reference_crossing     12    n from R + 5 to R + 7 for crossing n, changes only at the end of grid slot 2
counter_set            1     the crossing counter has been set by BC0 since the last resync or core reset
resync                 1     one-cycle pulse when a RESYNC command is read
orbit_length           12    register ORBIT_LENGTH
neighbor_load_slot     2     core slot in which the neighbor transmitters load from the early tap, r + 2 (modulo 3)
sorter_load_slot       2     core slot in which the sorter transmitters load, r, with six transmit cycles
====================== ===== =====================================================

The processing grid starts one cycle after the fast-command word is captured, so every delay in the core is fixed against the reference time R. A data lane's deskew buffer delivers the word of crossing ``reference_crossing - D`` (modulo the orbit), where D is the tap's read delay in crossings. Front-end lanes have two taps, D = 0 for the border path (stable in grid slots 0 to 2) and D = NEIGHBOR_READ_DELAY for the search (stable from grid slot 1 to the next grid slot 0). Neighbor lanes have the search tap only. A front-end lane's read point must lie no later than R + 1 cycle, or the early tap cannot serve it and the lane is masked as late.

Candidate record
~~~~~~~~~~~~~~~~

A slice hands each seed's result to the duplicate removal as a 34-bit record. A record with a zero pT code is empty. A seed without a candidate gives an all-zero record, except a seed of slot 2 (seeds 6 and 7 of a slice) that the momentum table rejects, whose record keeps its other fields beside the zero pT code. The records_valid strobe pulses once per crossing, and the records hold from that cycle until the next pulse, at least three cycles.

===== =========================================================
Bits  Field
===== =========================================================
0-19  candidate word, zero when there is no candidate
20-26 kept M1 pad, extended index p + 10
27-33 kept M2 pad, extended index p + 6
===== =========================================================

Core register port
~~~~~~~~~~~~~~~~~~

The core side of the bridge presents one access at a time.

==================== ===== ==============================================
Signal               Width Meaning
==================== ===== ==============================================
core_request         1     one-cycle pulse starting an access
core_write           1     write when high
core_address         24    full register address
core_write_data      32    write data
core_done            1     one-cycle pulse ending the access
core_error           1     with core_done, the access was refused
core_read_data       32    with core_done, the read data
==================== ===== ==============================================

Table writes reach the trigger path as single-cycle strobes (window_write with window_seed and window_entry, momentum_write with momentum_slice, momentum_address and momentum_data), issued only while RUN is zero.

Host register port
~~~~~~~~~~~~~~~~~~

The system side of the register bus is a level request held until a one-cycle done, on the system clock. Until the Ethernet ports exist, the board top ties it off and the testbench forces it. The bus has two such ports, A and B, and takes a word request only from the port that holds its grant.

==================== ===== ==============================================
Signal               Width Meaning
==================== ===== ==============================================
host_claim           1     held high for a whole request, words included
host_granted         1     the port holds the grant, until its claim falls
host_request         1     held high until host_done, then low for at least one cycle
host_write           1     write when high
host_address         24    register address
host_write_data      32    write data
host_done            1     one-cycle pulse ending the access
host_error           1     with host_done, the access was refused or timed out
host_read_data       32    with host_done, the read data
==================== ===== ==============================================
