Interface specification
=======================

The board is seen from outside through its LVDS lanes, its clocks, a few slow pins and two RGMII ports. The lanes carry the formats of the note "Data formats". The Ethernet ports carry the register protocol and the readout datagrams defined here. The host reaches every register only through the two Ethernet ports, and the board has no other register path.

The balls, banks and pairs of every port are generated into the note "Pin and bank plan". The behaviour behind the ports is in the note "Quadrant trigger board specification".

Board ports
-----------

LVDS ports have one Verilog port per pair, on the true side. LVDS inputs use the on-chip 100 ohm termination.

========================= ========= ===== ========== ==============================================================
Port                      Direction Width Standard   Function
========================= ========= ===== ========== ==============================================================
crossing_clock            in        1     LVDS       40 MHz crossing clock, reference of the crossing PLL
frontend_lane[23:0]       in        24    LVDS       front-end links, bit k is receive lane k
neighbor_lane[4:0]        in        5     LVDS       neighbor links, bit k is receive lane 24 + k
fast_command_lane         in        1     LVDS       fast-command link, receive lane 29
neighbor_out[4:0]         out       5     LVDS       border pads to the neighbors, bit k is transmit lane k
sorter_out[3:0]           out       4     LVDS       two best candidates, bit k is transmit lane 5 + k
oscillator                in        1     LVCMOS25   local 125 MHz oscillator, reference of the system PLL
board_reset_n             in        1     LVCMOS33   board reset, low holds every domain in reset
geographic_address[4:0]   in        5     LVCMOS33   slot address from the backplane
led[3:0]                  out       4     LVCMOS33   status lights, table below
phy_a_rx_clock            in        1     LVCMOS25   RGMII receive clock, 125 MHz
phy_a_rx_data[3:0]        in        4     LVCMOS25   RGMII receive data, both edges
phy_a_rx_control          in        1     LVCMOS25   RGMII receive control
phy_a_tx_clock            out       1     LVCMOS25   RGMII transmit clock, 125 MHz
phy_a_tx_data[3:0]        out       4     LVCMOS25   RGMII transmit data, both edges
phy_a_tx_control          out       1     LVCMOS25   RGMII transmit control
phy_a_mdc                 out       1     LVCMOS25   management clock
phy_a_mdio                inout     1     LVCMOS25   management data
phy_a_reset_n             out       1     LVCMOS33   PHY reset, low resets the PHY
phy_b_*                   as A      as A  as A       same signals for PHY B
========================= ========= ===== ========== ==============================================================

Every LVDS link runs at 480 Mb/s with one 12-bit word per crossing, bit 0 first. The front-end lanes of a crossing must deliver their last bits to the pins within the 10 unit intervals before the reference time, and the neighbor lanes in time for the search tap. The 2 unit intervals kept at the early end hold the 2.43 ns that the input and output cells add at the pins and part of the clock insertion (note "Interface timing budgets", section "Latency at the pins"). The sorter words of crossing n must end exactly 45 core cycles after the reference time of crossing n (Data formats, section "Latency"). The specification, section "Latency", derives the 45 cycles for the RTL with OUTPUT_DELAY 0 and NEIGHBOR_READ_DELAY 5, and the neighbor lanes must end their last bit by 15.75 core cycles after the reference time.

=== ==========================================================
LED Lit when
=== ==========================================================
0   crossing PLL locked
1   system PLL locked
2   RUN set while the core is out of reset
3   any receive lane not locked while the core is out of reset
=== ==========================================================

Both PHY resets are released PHY_RESET_CYCLES system cycles (10 ms) after the system PLL has locked and board_reset_n is high. Each port then configures its PHY through MDIO for 1000 Mb/s full duplex only (note "Ethernet ports", section "MDIO"). MDIO needs a pull-up on the board.

Registers
---------

Registers are 32 bits wide on 24-bit word addresses. The map, the addresses and the fields are given in Data formats, section "Register map". The tables below add the power-up values and the resets that clear each register. A register not listed as cleared by a reset keeps its value through it. Unused bits read as zero and ignore writes.

* A write to a read-only register and any access to an unmapped address end with a bus error and change nothing. A read of SOFT_RESET returns zero without an error.
* Self-clearing bits (resync request, counter clear, relock) are one-cycle pulses and read as zero.
* The bridge rules, its timeout of 4,096 system cycles and the derivation of its limits are given in the note "Register protocol and core bridge".

System block
~~~~~~~~~~~~

The system block is cleared by a system reset and by board_reset_n. It answers while the core is missing or in reset. The readout and port settings are the exception. They are cleared only at power-up (board_reset_n or the system PLL out of lock), so a soft reset leaves both ports on the addresses that the host uses and the host can collect the reply to the soft reset there.

======================== =========== =============================================================
Register                 Power-up    Details
======================== =========== =============================================================
BOARD_ID                 0x4C314D55  "L1MU" in ASCII
FIRMWARE_VERSION         build       build constant
GEOGRAPHIC_ADDRESS       pins        geographic_address synchronized to the system clock
SOFT_RESET               0           reads zero, a one in a bit asserts that domain's reset
CLOCK_STATUS             live        status bits, none latched, bit 2 low while bit 0 or bit 3 is low or bit 6 is high
CROSSING_CLOCK_FREQUENCY 0           updated every 125,000 system cycles, 40,000 at 40.000 MHz, kept through every reset, zero only after configuration
CLOCK_CONTROL            0           cleared by a system reset, which ends a scan
CLOCK_GUARD              0           bit 0 guard off, kept through every reset, zero only after configuration. Read: bit 0 as written, bit 1 guard tripped
REFERENCE_PHASE          0           offset kept through every reset, zero only after configuration, like the PLL itself
SCRATCH                  0           free
READOUT_CONTROL          0           readout disabled, kept through a system reset
READOUT_DESTINATION      0           kept through a system reset, as are READOUT_PORT and READOUT_MAC_*
READOUT_DATAGRAMS        0           count of the readout packer, cleared by a system reset
PORT_CONTROL(p)          0           geographic addresses, kept through a system reset
PORT_MAC_*(p)            0           kept through a system reset, as is PORT_IP(p)
PORT_STATUS(p)           live        from the port, none latched
FRAMES_RECEIVED(p)       0           counts of the port, as are FRAMES_DROPPED, PACKETS_IGNORED, FRAMES_SENT and BURSTS_UNFRAMED, cleared by a system reset
MDIO_ACCESS(p)           0           a write while bit 31 (busy) is set ends with a bus error and starts nothing
PORT_RECEIVE_DELAY(p)    0           kept through a system reset, cleared at power-up with the delay line reloaded
BURSTS_UNFRAMED(p)       0           receive bursts without a start delimiter, as the note "Ethernet ports", section "MAC" defines them
======================== =========== =============================================================

A write to SOFT_RESET completes on the register bus, and its reply is written into the reply cache, before the reset is asserted. The bus collects the bits that a port writes while it holds the grant and pulses them when the port lowers its claim, which the register protocol does after its cache update. Each bit then asserts its domain for 16 system cycles, and each domain is released by its own synchronizer. A pulse that sets bit 0 brings the system reset two cycles later. It clears the request state of both ports, so a request of the other port that waited for the grant is dropped before it starts and its repeat runs normally. The bus would also hold its grant for 64 system cycles after such a pulse, but the reset ends that hold at once. The reply to the SOFT_RESET write leaves after the claim falls, so the reset always cuts it, and the host collects it from the cache with its repeat.

Reference phase and receive delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both grids sample the 40 MHz phase reference, and their verdict is only as good as the reference's position between the samples (note "Clock and reset plan", section "Crossing grid"). REFERENCE_PHASE moves the reference at run time through the crossing PLL's dynamic phase ports, so a board whose clock insertion differs from our model can be centred without a new bitstream.

* A write of n (bits 0-7, two's complement) sends the magnitude of n in steps to the PLL, later for positive n. Each step moves the reference by one eighth of a VCO period, 260 ps at 481 MHz, and 96 steps make a whole reference period. The write completes at once and bit 31 reads high until the last step has been sent, 12 system cycles per step.
* The read value is the sum of the steps sent since configuration, modulo 96, from -48 to +47. The PLL keeps its phase through every reset of the design, so the register does too.
* A write while bit 31 is set ends with a bus error and sends nothing.
* The host writes REFERENCE_PHASE only while CLOCK_STATUS bit 0 shows the crossing PLL locked. What the PLL does with steps while unlocked is not known.
* Steps while running move the samples with the reference. Once a sample crosses an edge of the reference, a verdict turns bad and both dividers restart, which resets the core. The host therefore moves the reference only with RUN clear and requests a resync afterwards.

CLOCK_CONTROL bit 0 (scan) keeps both dividers in the phases they have. A verdict that is lost while scanning restarts nothing, and CLOCK_STATUS bits 4 and 5 then show the verdicts of the left and the right grid themselves. A restart that is under way when bit 0 is set ends in RUN after at most 1,033 system cycles (8 in HOLD, 1,024 in SETTLE and one to leave it), whatever the verdicts. Bit 1 clears both verdicts and their history without touching the dividers, and each grid decides again within 23 crossings (7 to fill its history, the first of them the cycle of the release, and 16 clean ones). Outside a scan the cleared verdicts count as lost, so bit 1 alone also restarts both dividers once. Bit 2 restarts both dividers once, as a loss of the crossing PLL's lock would. The core is held in reset whenever either verdict is not good, so a scan always resets the core.

Each grid also checks that the other side's slot 0 falls in the same core cycle as its own (note "Clock and reset plan", section "Crossing grid"), so a good verdict on both sides means the same divider phase on both sides.

The host centres the reference once per board with the following scan and keeps the result with the board's settings.

#. Clear RUN, write CLOCK_CONTROL 1 and wait 20 us. Both dividers then keep their phases. The RUN write ends with a bus error while the core is held in reset, and RUN is then already clear after configuration.
#. Write REFERENCE_PHASE -16.
#. For each of 32 positions, write CLOCK_CONTROL 3, wait at least 2 us (80 crossings), read CLOCK_STATUS bits 4 and 5, and write REFERENCE_PHASE +1. The 32 positions cover one core period, and the last write returns the reference to where the scan started.
#. The positions with a good verdict form one run per side, which may wrap from the last position to the first. When at least 4 positions are good on both sides, the host moves the reference to the middle one of them, the lower of two middles.
#. Write CLOCK_CONTROL 0 and wait up to 100 us for CLOCK_STATUS bits 4 and 5.
#. Wait up to 1 ms for the fast-command lane to lock (LANE_STATUS(29) bit 0) and read its arrival a. When a equals the installation's arrival a0 modulo 4, the trim is done.
#. When a differs from a0 by 2 modulo 4, the scan kept the other divider phase. Write REFERENCE_PHASE -16 if the chosen position lies at or after the scan's start, +16 otherwise, and wait until bit 31 falls. Write CLOCK_CONTROL 4, wait up to 100 us for CLOCK_STATUS bits 2, 4 and 5 and read the arrival again once the lane has locked. It must now be a + 2 after -16 and a - 2 after +16, modulo 12.
#. Request a resync and calibrate the read slots as in the table load sequence below.

A crossing clock guard trip during the scan holds the core in reset, so the fast-command lane cannot lock and a grid verdict read then means nothing. Before each step the host reads CLOCK_STATUS bit 6, and when it is set it waits for the guard's release and starts the scan again from step 1. The scan writes CLOCK_CONTROL as a whole word, which leaves the guard alone, because the guard's enable lives in CLOCK_GUARD.

The host may load the tables while the lanes lock. The move and the restart of step 7 reset the core, so no table write may be in flight from the REFERENCE_PHASE write until CLOCK_STATUS bit 2 is back, or it ends with a bus error.

With fewer than 4 common positions the host moves the reference to the middle of the left run, or of the right run when the left has none, writes CLOCK_CONTROL 4 and waits up to 100 us for bits 4 and 5. The restart loop then settles both dividers on the phases that pass at that position, the pairing check included, and the host scans again from step 1. A second scan with fewer than 4 common positions means that the two sides' insertions differ by more than the window allows, and the board is out of its specification.

The window of one divider phase is 16 positions wide less the sampling aperture, and the scan covers twice that, so it finds the window for any insertion difference. Both sides sample the same reference, so the common run is the window less the difference between the two sides' insertions, and each sample keeps half of the run less half a position to the nearest edge. Four positions leave each sample at least 0.39 ns. A scan keeps the divider phases that it started with. When the build's phase lies on a window edge, the restart loop holds either phase when scan mode is set, and the two phases put the reference time one link-clock period (2 UI) apart. The grid verdicts cannot tell them apart, so steps 6 and 7 settle it from the fast-command arrival. After every configuration the PLL starts again from the build's phase, and the host writes the stored REFERENCE_PHASE before it calibrates the read slots. Only the wanted phase passes there, so the restart loop finds it at every power-up.

The wanted phase is the one that puts the reference time where the installation expects it against the fast command, and so the sorter and neighbor words where the receivers downstream take them.

* Every board of an installation receives the fast command at the same phase against the crossing clock at its connector. The arrival a0 that the build's phase gives is therefore one installation setting, which the host keeps with the timing system's settings and not with a board's trim.
* We derive a0 = floor(p + 11) mod 12, where p is the timing system's documented delay from the crossing-clock edge at the connector to the fast-command word's first bit, in UI. In our models the build's phase starts slot 0 at that edge, and the word's last bit comes 11 UI after its first. The testbench's skew of 8.5 UI gives a0 = 7.
* On a board the offset between that edge and slot 0 also holds the LVDS input buffer and the clock insertion, which our models leave out (note "Interface timing budgets", section "Arrival and read slots"). The first board of an installation confirms a0 by the phase at which the receivers downstream take its words.

The two divider phases start slot 0 one edge-clock period apart, so their arrivals always differ by 2 UI. A reference moved by a whole core period (32 steps) keeps the phase and only renumbers the slots, which moves the arrival by 4 UI, and the read slot calibration then finds the same R. The host therefore compares a with a0 modulo 4, and with a0 = 7 the other phase reads 5 or 9.

An arrival an odd number of UI from a0 matches neither phase. The fast command then reaches the board about a UI from where the installation's setting puts it, through its cable, the timing system or a wrong a0, and no move of the reference corrects that. The host stores no trim and reports the board. A second move in one trim, or an arrival after the move that is not 2 UI from the first, is treated the same way.

The move of step 7 needs no second scan.

* The scan's 32 positions are one core period, and the other phase samples one edge-clock period later, half a core period or 16 positions. The windows of the two phases therefore alternate every 16 positions, each 16 positions wide less the aperture.
* Both sides and both phases shift alike, so the middle of the kept phase's common run lies 16 positions from the middle of the wanted phase's, and the move keeps the scan's margin of half the run less half a position.
* There the other phase's samples lie 8 steps (2.08 ns) from both edges of its window. A restart that picks it gets a bad verdict once the grid's history is full, about 8 crossings after the release, and the controller returns to HOLD. The wanted phase passes within 23 crossings (note "Clock and reset plan", section "Divider restart"). Each restart picks either phase with about equal odds, so the loop settles on the wanted phase after two restarts on average, well inside the 100 us wait.
* Moving toward the scan's start keeps the reference among the positions scanned. Either direction gives the same R.

PORT_RECEIVE_DELAY(p) sets the delay of port p's five RGMII receive pins in taps of the DELAYF delay line (25 ps each, an assumed figure) from the delay that the RGMII budget chooses (note "Ethernet ports", section "RGMII timing budget"). The reload value lies at tap 39 of 128, so a write is clamped to -39 to +88 and the register reads back the clamped value once reached. After a write the port moves its delay by one tap every 16 system cycles, with DIRECTION set three cycles before MOVE rises, and bit 31 reads high until the delay is reached. A move shifts the sampling point under a running frame, and a frame that fails its FCS is dropped and counted as any other. A delay past the data eye takes every nibble one edge late, which moves the start delimiter across a byte boundary. The MAC then skips the whole burst and counts it in BURSTS_UNFRAMED(p), not in FRAMES_DROPPED(p) (note "Ethernet ports", section "MAC"). A write while bit 31 is set ends with a bus error.

The host centres a port's receive delay through the other port, because a delay outside the eye stops every request to the port being moved. It steps PORT_RECEIVE_DELAY(p) over the range in steps of 4 taps. At each step it waits for bit 31 to clear, reads FRAMES_DROPPED(p) and BURSTS_UNFRAMED(p), sends 100 register reads to port p and reads both counters again. A step is without a loss when all 100 replies came and neither counter moved. The host sets the middle of the widest range of steps without a loss. A board with one port cabled keeps the default delay.

Core block
~~~~~~~~~~

The RW registers of the core block and the window shadow have power-up values and no reset, so every reset keeps them, board_reset_n included. The board therefore returns to its calibrated latency after a clock loss without any register being written again. The error counters are cleared by counter clear and by a core reset.

=================== ========= ===========================================================
Register            Power-up  Details
=================== ========= ===========================================================
CORE_CONTROL        0         bit 0 RUN, kept through every reset
CORE_STATUS         0         bit 0 reads RUN, bits 1-3 live, bit 4 the fast-command lane passed LANE_ERROR_LIMIT while running, cleared by a relock of lane 29 and by a core reset
ORBIT_LENGTH        3564      bits 0-11
OUTPUT_DELAY        0         bits 0-3, whole crossings
NEIGHBOR_READ_DELAY 5         bits 0-2, crossings
LANE_MASK           0         bits 0-29
LANE_LOCKED         0         cleared by a core reset
LANE_ACTIVE         0         cleared by a core reset
CROSSING_COUNTER    0         bits 12-15 read zero, cleared by a core reset. The orbit counter in bits 16-31 and in the record's orbit field steps each time the crossing counter becomes 0, also when a BC0 sets it
ACCEPT_COUNT        0         32 bits, cleared by EVENT_COUNTER_RESET and by a core reset
EYE_DWELL           64        bits 0-15, values below 3 are taken as 3
SEARCH_CONTROL      0         bit 0 CHARGE_WINDOWS, bits 1-31 read zero, kept through every reset like the other settings, written only while RUN is zero, otherwise a bus error
LANE_ERROR_LIMIT    2047      bits 0-11, failing words per orbit that a lane may show, kept through every reset, written at any time
COMMAND_ERRORS      0         bits 0-15 dropped fast-command words, bits 16-31 crossings with lane 29 inactive, each 16 bits, saturating, cleared by counter clear and by a core reset
LANE_CONTROL(k)     0         read slot in bits 0-1, reads back the read slot only
LANE_STATUS(k)      0         cleared by a core reset, state codes below, read through the lane unit
FRAME_ERRORS(k)     0         16 bits, saturating at 0xFFFF
PARITY_ERRORS(k)    0         16 bits, saturating
LOCK_LOSSES(k)      0         16 bits, saturating
MARGIN_ERRORS(k)    0         16 bits, saturating, one count each time the error appears
WORD_ERRORS(k)      0         bits 0-15 failing words, bits 16-31 LIMIT_TRIPS, each 16 bits, saturating
WINDOW_LOW(i)       0         write stages bits 0-31, read returns the committed entry
WINDOW_HIGH(i)      0         write commits bits 32-45 with the staged low word
MOMENTUM(s, a)      undefined bits 0-8, read and written only while RUN is zero, otherwise a bus error
=================== ========= ===========================================================

* One staging register holds the last WINDOW_LOW write for all seeds, so the low and high words of one entry are written back to back.
* A read slot of 3 is stored but matches no grid slot, so the lane then captures no word and decodes no fast command. The host writes only 0 to 2.
* A momentum read that gets no answer from the trigger path in 32 core cycles ends with a bus error.
* Registers 1 to 5 and 7 of a lane (LANE_STATUS to MARGIN_ERRORS, and WORD_ERRORS) are read through the lane unit, whose read data is valid LANE_READ_LATENCY core cycles after the register block selects the lane and register. The board top sets LANE_READ_LATENCY to 3, and the block waits that long before it answers. A write to these registers, or any access to offset 6 or to offsets 8 to 15 of a lane, ends with a bus error.
* The block decodes every access one core cycle after the request, so every core access takes one cycle more than its own step.
* RUN guards the window and momentum tables and SEARCH_CONTROL. Every other RW register takes a write while running. A refused SEARCH_CONTROL write changes nothing, and a read is answered at any time.
* A CORE_CONTROL write (RUN, resync or counter clear) never changes SEARCH_CONTROL.
* Readout rows are exact only while NEIGHBOR_READ_DELAY is at least 1 and NEIGHBOR_READ_DELAY + OUTPUT_DELAY is at most 9. Records built with other settings carry error flag bit 4.
* The defaults of OUTPUT_DELAY (0) and NEIGHBOR_READ_DELAY (5) are the values that the specification derives for 45 cycles. The default of OUTPUT_DELAY is a parameter of the board top.

The LANE_STATUS state field (bits 2-4) reads as follows.

===== ==============================================================
State Meaning
===== ==============================================================
0     reset
1     eye sweep
2     choosing an alignment at the chosen tap
3     lock rule running
4     locked with its deskew offset in range
5     locked, waiting for the BC0 marker that sets the deskew offset
6     locked, deskew offset outside the range of a tap
===== ==============================================================

The fast-command lane has no deskew buffer and never shows states 5 or 6. Bit 0 is set in states 4 to 6, and a margin error sets bit 1 in states 4 to 6. The arrival (bits 20-23) and the deskew offset (bits 24-26, the low bits of the signed lag) are valid once the lane is locked.

Window and momentum contents are never cleared. After power-up the window shadow reads zero and the momentum words are undefined, so the host loads both tables before it sets RUN.

Readout and spy registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The core registers pass every access from 0x012000 to 0x015FFF to the readout unit, which answers on a port like the core register port. Its RW registers follow the rule of the core block, with power-up values and no reset.

================= ========= ===============================================================================
Register          Power-up  Details
================= ========= ===============================================================================
ACCEPT_LATENCY    0         bits 0-7, taken when an L1A is read
DROPPED_RECORDS   0         16 bits, saturating, cleared by counter clear and by a core reset
RECORDS_WRITTEN   0         32 bits, wraps, cleared by a core reset and left by counter clear
SPY_CONTROL       0         bits 4-6 read back, bits 0 and 1 are one-cycle pulses and read zero
SPY_STATUS        stopped   bit 0 recording, bit 1 stopped, bits 16-24 row r of the trigger crossing
SPY_STOP_DELAY    256       bits 0-8
SPY_MATCH         255       bits 0-7, a candidate with a nonzero pT code at or above it triggers
SPY_ROW(r, w)     0         word w of row r, words 13-15 read zero, a bus error unless stopped
================= ========= ===============================================================================

* A write to a read-only register, a SPY_ROW write and an access to any other address of the range end with a bus error.
* A SPY_CONTROL write sets the enables from bits 4 to 6. Bit 0 arms the spy memory and restarts recording. Bit 1 triggers it only if bit 4 of the same write is set, and in a write that also sets bit 0 the trigger is ignored.
* DROPPED_RECORDS counts records dropped at the event FIFO and accepts dropped at a full accept queue. A record lost to a core reset while it was being built is not counted. Records that a system reset flushes from the event FIFO are not counted either and set no error flag bit 3, and the accept numbers show the gap.
* SPY_STATUS bit 0 is high from the arm until the memory has stopped, and bit 1 from then until the next arm. A core reset stops the memory, so bit 1 is set after every core reset and after configuration.
* A SPY_ROW read answers three core cycles later than the other readout registers, because the row address, the block's output register and the word select take a cycle each.

Table load sequence
~~~~~~~~~~~~~~~~~~~

We load the tables in the format of Data formats, section "Table load format", in this order.

#. Clear RUN.
#. Write WINDOW_LOW(i) and then WINDOW_HIGH(i) for every seed.
#. Write MOMENTUM(s, a) for every slice and address.
#. Write LANE_CONTROL(k) read slots, OUTPUT_DELAY and NEIGHBOR_READ_DELAY.
#. Request a resync and set RUN once CORE_STATUS bit 2 shows the counter set.

The read slot of the fast-command lane is calibrated once. The host reads the arrival a from LANE_STATUS(29) and writes the read slot r with 4r between a + 2 and a + 5 unit intervals, modulo 12. The start of that slot is the reference time R. Every data lane then gets a read slot from its own arrival with d = (4r - a) mod 12 between 2 and 10, and a front-end lane's read point lies no later than R + 1 core cycle, or the lane stays masked in LANE_STATUS state 6.

Register protocol
-----------------

Each Ethernet port answers ARP and UDP on its own fixed addresses. The register protocol uses UDP port 50001 on the board, and replies go to the source address and port of the request.

======= ========================================================
Item    Value
======= ========================================================
MAC     02:4C:31:4D:g:p, g the geographic address, p 0 for A, 1 for B
IPv4    10.76.g.(1 + p)
UDP     50001 for registers, 50002 as the source of readout
======= ========================================================

Request
~~~~~~~

All fields are big-endian.

===== ======== ===================================================================
Bytes Field    Content
===== ======== ===================================================================
0-1   sequence request sequence number
2     flags    bit 0 RESYNC, the other bits zero
3     opcode   1 read, 2 write, 3 read block, 4 write block
4-7   address  register address in bits 0-23, bits 24-31 zero
8-9   count    words, 1 for read and write, 1 to 256 for the block operations
10-11 reserved zero
12-   data     count words for write and write block, none for reads
===== ======== ===================================================================

A block operation accesses count consecutive addresses from the given one. A request whose length does not match its opcode and count, or whose opcode or count is out of range, is a bad request.

Reply
~~~~~

===== ======== ===================================================================
Bytes Field    Content
===== ======== ===================================================================
0-1   sequence the request's sequence number
2     flags    bit 7 set, bit 0 as in the request
3     status   0 done, 1 sequence error, 2 bus error, 3 bad request
4-7   address  as in the request
8-9   count    words completed
10-11 expected the port's expected sequence number after this request
12-   data     read data, count words
===== ======== ===================================================================

A bus error is an access that the register bus refused or that timed out. The request stops at that word, count gives the words completed before it, and the data holds the words read so far.

Sequence rules
~~~~~~~~~~~~~~

Each port keeps its own expected number (16 bits, zero at power-up), a reply cache of one entry, and a record of the last flagged request it executed. The cache holds the reply to the last executed request with that request's source address, source port and number. The port handles a request by the first rule that applies.

#. A request from the cached source with the cached number is a repeat. The cached reply is sent again and nothing is executed.
#. A request with the RESYNC flag that matches the record of the last flagged request is a late copy. It gets a sequence error reply and is not executed.
#. Any other request with the RESYNC flag sets the expected number to its own number and is executed.
#. A request with the expected number is executed.
#. Any other request gets a sequence error reply that carries the expected number. Nothing is executed and the cache is unchanged.

An executed request, bad requests included, sets the expected number to its own number plus one (modulo 65,536) and replaces the cached reply. The sequence check, the execution and the cache update happen in one grant of the register bus, so a request that is dropped before its grant leaves no trace and its repeat is still accepted.

* A host opens a session with a flagged request, or learns the expected number from a sequence error reply.
* A soft reset of any domain keeps the expected number, the cache and the flagged record of both ports. The reply to a write of SOFT_RESET bit 0 is lost with the reset, and the host's repeat collects it from the cache.
* Only one host may use a port. A second source on the same port takes over the expected number, and the first host can no longer tell an executed request from a refused one.
* The sequence number wraps after 65,536 requests. A datagram that lives in the network that long is executed as new, which the protocol cannot detect.

These are the rules of the Murphi model of the register protocol. Its runs and what it leaves out are given in the note "Register protocol and core bridge".

Execution
~~~~~~~~~

A port handles one request at a time. It takes the 12-byte header, claims the register bus, and makes the sequence check, the word accesses and the cache update under one grant. The claim falls after the cache update. The reply is sent once the whole payload has been taken, and the next request is taken once the reply is sent.

* The words of a block run in address order, one bus access each, and the address wraps from 0xFFFFFF to 0. Write data streams from the request as the words are written.
* The reply to a read carries count words of data. The reply to a write carries no data, and its count gives the words written.
* A bad request gets status 3 and count 0, and its whole payload is taken and discarded. It is an executed request for the sequence rules, so it is cached and moves the expected number.
* A payload shorter than the 12-byte header is dropped without a reply and changes nothing.
* Flag bits 1 to 7, address bits 24 to 31 and the reserved field are not checked. The reply echoes the address as received, and the bus sees bits 0 to 23.
* A sequence error reply is built from the request and is never cached.
* The record of the last flagged request holds its source address, source port and number, like the cache key.
* A system reset alone cannot fall inside a request from the host, because SOFT_RESET waits for the claim to fall. Should one arrive from elsewhere, the words already done stay done, the sequence state and the cache keep the previous request, and the host's retry runs the whole request again.

The reply cache holds a whole reply, up to 1,036 bytes. The data words are kept in one DP16KD per port, split into two halves of 256 words, and the header fields beside the key in registers. A new reply is written into the half that the cache does not use, and the key, the header and the half switch together in the cycle that commits the request, so a reset in mid-execution never leaves a half-written reply behind a valid key.

Readout datagrams
-----------------

The readout sends records (specification, section "Readout record") in UDP datagrams from board port 50002 to the destination that the readout registers set. Records are packed whole, so a datagram never starts or ends inside a record.

===== ========= ============================================================
Bytes Field     Content
===== ========= ============================================================
0-3   sequence  datagram sequence number, plus one per datagram, zero after a system reset
4-5   records   number of records, 1 to 8
6-7   length    record length in bytes, 168
8-    records   the records in accept order
===== ========= ============================================================

The packer sends a datagram as soon as it holds at least one committed record, with up to eight records. A gap in the datagram sequence shows a lost datagram, and a gap in the accept numbers shows records dropped at a full event FIFO.

A record does not carry the window set of its candidates. A reader that needs it takes the search taps of the triggered crossing's row (bits 0 to 289, the front-end and neighbor pads as the search read them), rebuilds the extended M1 to M5 vectors of the Data formats note, and applies the search rule of the specification with the window entries and the CHARGE_WINDOWS value that were loaded for the run. The kept hits, the winning set and the momentum address follow, and the address read in the loaded momentum table gives the row's sorter words back.

Where requests meet
-------------------

Each outcome below is the contract, and the top-level testbench case that plays it is named in the testbench note.

Two Ethernet ports on one register
    The bus grants whole requests in turn between the ports. A port raises its claim before its sequence check and lowers it after its cache update, and the bus takes word accesses only from the port that holds the grant. When both ports claim, the grant goes to the port that did not hold it last. Each request, a block included, runs to its end before the other port's request starts. The order between the two ports is free, and the register ends with the value of whichever write ran last, never a mixture of two blocks. A claim that falls before it is granted leaves no trace. We checked this against the RTL with two register protocol instances on one bus and 256-word blocks arriving together.

A table write while running
    A write to WINDOW_LOW, WINDOW_HIGH or MOMENTUM while RUN is set gets a bus error. The table and its shadow are unchanged. A MOMENTUM read while running also gets a bus error, while WINDOW reads are answered from the shadow at any time.

A SEARCH_CONTROL write against RUN
    A SEARCH_CONTROL write before the RUN write is taken, and every crossing that the run sends is searched with the new value. A SEARCH_CONTROL write after the RUN write gets a bus error, and the run keeps the value from before. When the two writes come from the two ports, the bus grants whole requests one at a time, so the order of the grants decides in the same way, and the order is free. The host writes SEARCH_CONTROL, reads it back and then sets RUN, and it reads SEARCH_CONTROL again after any bus error.

A resync or stop write while CHARGE_WINDOWS is set
    A resync write (CORE_CONTROL 0x3) while running requests the resync and keeps RUN and CHARGE_WINDOWS, and a counter clear (0x5) does the same. A stop write (0x0) clears RUN and keeps CHARGE_WINDOWS, so the next run searches with the same setting unless the host writes SEARCH_CONTROL before it. A resync write of 0x2 clears RUN as any write with bit 0 zero does, and CHARGE_WINDOWS stays set.

A table load against CHARGE_WINDOWS
    RUN guards the tables and SEARCH_CONTROL alike, so while RUN is zero the host loads the tables and writes SEARCH_CONTROL in either order with the same result, and while RUN is set both are refused. CHARGE_WINDOWS does not guard the tables. With the bit set, set 1 takes m1_start_alternate and m2_start_alternate as loaded and the momentum words with address bit 12 set, so a release 1.0 load, whose alternate starts are zero and whose upper halves are not written, searches set 1 from offset 0 against words that the load never wrote. The host therefore loads both window sets and both halves of the momentum tables before it sets the bit.

Counter clear against an increment
    When counter clear and an increment reach a counter in the same core cycle, the clear wins and the increment is lost. Events still waiting in a lane's small count when the clear arrives are lost as well, and a cleared counter reads zero at once.

An accept during resync
    The accept is counted in ACCEPT_COUNT and its record is built as usual. Error flag bit 2 is set when resync_active was high as the L1A was read or when row n carries the resync bit, and rows of crossings whose sorter words were forced to zero carry zero sorter payload. The crossing number and orbit in the header are the counter's values at crossing n, taken from the header history, so they may jump between records when the resync's BC0 sets the counter. Bit 1 is set while row n has the counter not set.

Back-to-back accepts
    Accepts in consecutive crossings each give a whole record, so rows n and n + 1 of the first record appear again as rows n - 1 and n of the second. The accept queue takes one accept per crossing and holds 16, and the builder needs 15.3 crossings per record, so a run of 17 accepts in consecutive crossings is built whole. An accept that finds the queue full, and a record that finds the event FIFO full, is dropped whole and counted in DROPPED_RECORDS. The accept number still advances, and the next record in accept order carries error flag bit 3.

A spy trigger during readback
    The spy memory stays stopped and frozen, the trigger is ignored from every source and the readback is unaffected. A trigger after the first one and before the stop is ignored too. Only a SPY_CONTROL write with bit 0 re-arms the memory.

DROPPED_RECORDS against counter clear
    When a drop and counter clear reach DROPPED_RECORDS in the same core cycle, the clear wins and the counter reads zero. The drop still sets error flag bit 3 of the next record.

A reset of one side of the event FIFO
    A core reset with records in the event FIFO leaves every committed record readable whole, drops the record being built without a count and replays nothing. A system reset flushes every record committed before it ends, also one that was half read, and the reader restarts on the first word of the next record committed. The accept numbers after a core reset start again at 1.

A core reset during an access
    An access that starts while the core-ready flag (CLOCK_STATUS bit 2) is low ends with a bus error within 4 system cycles and is not executed. An access already in flight ends either with done, which means it was executed once, or with a bus error once the ready flag has stayed low for 16 system cycles. It is never executed after the error. A write that ends with a bus error may have taken effect before the reset, so the host reads the register back.

The crossing clock stops during an access
    The core clock stops with it, so the core cannot drop its own ready flag. The system side calls the core ready only while the crossing PLL is locked and the clock monitor sees the crossing clock, so CLOCK_STATUS bit 2 falls with bit 0 or bit 3. From then on an access to the core block is refused within 4 system cycles, also while the bridge still waits for an earlier acknowledge to fall or drains, and an access in flight ends with a bus error 16 system cycles after the flag fell. The system block answers normally throughout. The flag rises again after the clock has returned, the core has left its reset and the bridge has armed.

A system reset during an access
    The reset drops the request and no done is given. The core may still finish an access that it had taken, once. The system side of the bridge then holds its request low for 256 system cycles (the drain), so that no later access starts before the core has seen the request low and finished.

The first access after a reset ends
    After a system reset the system block answers the first request normally, and a first access to the core block waits for the drain of 256 system cycles and then completes normally. After a core reset the core arms once it has seen the request low, which takes three core cycles, and its ready flag reaches the system side two system cycles later. An access to the core block in those first cycles ends with a bus error, and the first one after them completes normally. After a PHY receive reset the first frame that starts after the release is received normally, and a frame in progress at the release is dropped and counted.

A write to a port's own address
    A write of PORT_CONTROL, PORT_MAC_HIGH, PORT_MAC_LOW or PORT_IP takes effect for the next frame that the port starts, its own reply included, so the reply to the write leaves from the new address. The transmitter takes the addresses once per frame, and no frame carries a mix of two. Setting PORT_CONTROL bit 0 while the override registers still hold zero gives the port the address 0.0.0.0. The setting survives soft resets, and only the other port or board_reset_n brings the port back, so the host writes the override addresses before bit 0.

A write to a LANE_CONTROL read slot while running
    The new slot takes effect in the next core cycle, for the margin check, the capture and the deskew write, and the lane is not moved or corrected. A data lane may then deliver the word of a neighboring crossing, raise margin errors, or lose lock through misplaced markers. A new slot on the fast-command lane moves the reference time, the transmitters' load slot and so the output timing. Outputs are defined again after the next resync. The host changes read slots only while RUN is zero.

A relock request during lock
    The request restarts the lane from tap 0 of the eye sweep, whatever stage it was in. LOCK_LOSSES counts only a lock lost under the two-orbit marker rule or by the error limit, so a relock is never counted, locked or not.

A relock request against a lane's own sweep after a trip
    A relock write while the lane sweeps after passing LANE_ERROR_LIMIT restarts the sweep from tap 0. A trip and a relock in the same core cycle give one sweep, and LIMIT_TRIPS and LOCK_LOSSES count the trip. A relock of lane 29 clears CORE_STATUS bit 4.

A resync during a lane's sweep
    The resync does not reach a lane that is not locked. The lane takes its deskew offset from its first BC0 marker after it has locked again, so it returns at its fixed latency whether the resync came before or after, and outputs are defined again after the resync as usual.

A LANE_ERROR_LIMIT write while running
    Every lane compares its count of the present orbit with the new limit from the fourth core cycle after the register write on. The count is not cleared, so a lower limit trips a lane whose count already passes it in that cycle.

A crossing clock guard trip
    The core is held in reset from the trip, with the outcomes of a core reset above, and CLOCK_STATUS bits 2 and 6 show it. The system block keeps answering. The core is released after two successive measurements in the band, or at once when the host writes CLOCK_GUARD bit 0, and the board is back at its fixed latency after the next resync.

A guard trip during a phase-reference scan
    The point being scanned gives no lock, because the core is held. The host sees CLOCK_STATUS bit 6 before the next step, waits for the release and starts the scan again from its first step (section "Reference phase and receive delays").

A guard trip together with a clock loss
    The stopped clock measures low and trips the guard, and the PLL loses lock. The core is released only when the PLL has locked, both grids are good and two successive measurements lie in the band, whichever comes last, which is 1.975 to 3 ms after the clock returns at 40 MHz.

A soft reset while the guard is tripped
    A system reset keeps the verdict, the count of measurements in the band and CROSSING_CLOCK_FREQUENCY, so it releases nothing. A core soft reset ends with the core still held until the guard releases.

The guard's enable written while tripped
    Writing CLOCK_GUARD bit 0 releases the guard at once, and the core follows as after any release. Writing the bit back to zero arms the guard, and the next measurement outside the band trips it again.

A system reset during the PHY reset stretch
    The stretch and the MDIO start-up run in the power-up domain, so a system reset changes neither. The PHY reset pins rise PHY_RESET_CYCLES system cycles after the power-up release, and the MDIO start-up writes begin 20 ms later, whatever system resets come between. A board_reset_n pulse restarts both.

RESYNC and BC0 in the same fast-command word
    The RESYNC is applied first, so the BC0 of the same word is the resync's BC0. It sets the counter at once, and the grid crossing that the word starts counts 0.

L1A and RESYNC in the same fast-command word
    The accept is taken for its crossing and counted in ACCEPT_COUNT. The RESYNC starts the resync window in the same cycle, so the record carries error flag bit 2. RESYNC never clears the accept number.

EVENT_COUNTER_RESET and L1A in the same fast-command word
    The accept number is cleared first and the accept is then counted, so ACCEPT_COUNT reads 1 and the record carries accept number 1.

A reference phase step while running
    A step moves the samples of both grids by 260 ps. Inside the window nothing changes. A step that takes a sample across an edge of the reference turns that grid's verdict bad, its divider restarts and the core is reset, with the outcomes of a core reset above. While scanning, the divider keeps its phase and only the core reset remains.

A receive delay move during a frame
    The frame in flight may be received normally or fail its FCS, and a failed frame is dropped and counted in FRAMES_DROPPED. Frames that start after the move are received at the new delay, and at a delay past the data eye they lose their start delimiter and count in BURSTS_UNFRAMED. Register requests in a dropped frame are repeated by the host as for any lost datagram.

A reset during a phase or delay move
    The step and delay controllers run on the power-up reset alone, so a system reset, a soft reset or a core reset neither stops a move nor changes REFERENCE_PHASE or PORT_RECEIVE_DELAY. A power-up reset (board_reset_n or the system PLL out of lock) stops a move at once. It returns the receive delays to the reload value, and a phase step whose 16 ns PHASESTEP pulse it cuts may move the PLL without being counted, so the host scans again after a board reset during a phase move.

A loss of the crossing clock after a trim
    The PLL relocks with the dynamic phase that it held, which is our reading of the primitive and must be confirmed on the board (note "Interface timing budgets", section "Figures to confirm on the board"). The restart loop then finds the same divider phases, and the board returns to its latency at the next resync.
