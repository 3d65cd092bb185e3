Ethernet ports
==============

Each of the two Ethernet ports is one RGMII link at 1000 Mb/s full duplex to an external PHY. The MAC layer of a port (``ethernet_mac``) takes the RGMII receive data in the I/O cells on the PHY's receive clock, checks and strips each frame, and writes it into a dual-clock frame FIFO that hands whole good frames to the packet layer on the system clock. The transmit side runs on the system clock and drives the RGMII transmit pins with a forwarded clock from the system PLL. A clause 22 management master configures the PHY after power-up. The packet layer (``ethernet_port``) sits on the two frame streams of the MAC and serves ARP, ICMP echo and UDP.

10 and 100 Mb/s are not served. The MAC has no half-duplex logic, and the PHY is configured to advertise 1000BASE-T full duplex only.

RGMII
-----

Both directions use the I/O cells of the pins, so no fabric register sits between a pin and its DDR register.

* Receive. Each of RXD[3:0] and RX_CTL passes a DELAYF in SCLK_CENTERED mode and an IDDRX1F clocked by the PHY's receive clock on the primary network. Q0 holds the sample of the rising edge and Q1 that of the falling edge after it. One fabric register per receive clock cycle forms the byte ``{Q1[3:0], Q0[3:0]}``, RX_DV from the rising sample of RX_CTL and RX_ER from the exclusive or of both samples.
* Transmit. TXD[3:0] and TX_CTL leave ODDRX1F cells on ``system_clock``. D0 carries bits 3:0 and TX_EN, D1 bits 7:4 and TX_EN xor TX_ER. TXC leaves an ODDRX1F with D0 high and D1 low on ``system_clock_shifted``, the CLKOS output of the system PLL, so the clock has the same output path as the data and lags it by the phase that the budget below chooses.

The PHY must run in RGMII-ID mode in both directions. It delays its receive clock by itself, and it must not add a delay on TXC, because our clock already arrives centred.

MAC
---

The receive MAC runs on the PHY's receive clock. It takes one burst, a period of RX_DV high, at a time. It skips the preamble bytes (0x55) and starts a frame after the start delimiter (0xD5). The CRC-32 runs over every byte up to and including the FCS, and a good frame leaves the register at 0xDEBB20E3.

A frame is good when all of the following hold at the fall of RX_DV.

* The CRC ends at 0xDEBB20E3.
* The frame is 64 to 1,522 bytes long with its FCS, so VLAN-tagged frames pass.
* RX_ER was never raised within it.
* The frame FIFO took every byte.

Each byte waits in a five-byte delay line and is written into the FIFO when the next byte arrives. When RX_DV falls, the four bytes in the line behind the oldest are the FCS, and the oldest is the last data byte. It is written with its last flag in the same cycle as the commit. The FCS never enters the FIFO. A good frame is committed and counted in FRAMES_RECEIVED. Any other frame is discarded, which returns the write pointer to the commit pointer, and counted in FRAMES_DROPPED.

A burst that never shows the start delimiter is unframed. The MAC skips it up to the fall of RX_DV and counts it once in BURSTS_UNFRAMED when it gives the burst up.

* A burst is counted at its first byte that is neither preamble nor the delimiter, whether that byte follows preamble or opens the burst. The MAC does not look for a delimiter later in the burst, so a whole frame behind such a byte is lost with it.
* A burst of preamble alone is counted at the fall of RX_DV.
* A burst that shows the delimiter is a frame however short it is, and is received or dropped as above. The delimiter alone is a dropped frame.
* RX_ER with RX_DV low is no burst and is not counted.

Every burst is therefore counted once, in FRAMES_RECEIVED, FRAMES_DROPPED or BURSTS_UNFRAMED, the receive resets below included. A receive delay past the data eye takes every nibble one edge late. Each byte that the MAC sees then holds the high nibble of one wire byte in its low half and the low nibble of the next in its high half. The preamble still reads 0x55, but the byte after it has D in its low half where the delimiter 0xD5 has 5, so each such frame counts in BURSTS_UNFRAMED.

A receive reset drops the frame in progress and counts it once in FRAMES_DROPPED, a burst still in its preamble included. A frame that starts while the reset lasts is also counted once, and the rest of a burst still running at the release is skipped without a second count. A burst that was already counted as unframed is not counted again. The first frame that starts after the release is received normally.

The transmit MAC runs on ``system_clock``. When ``transmit_valid`` rises it sends seven preamble bytes and the start delimiter with ``transmit_ready`` low, then takes one byte per cycle with ``transmit_ready`` high until ``transmit_last``. It pads with zeros to 60 bytes, appends the FCS with its lowest byte first, and keeps TX_EN low for 12 cycles before the next preamble. FRAMES_SENT counts a frame when its last FCS byte leaves.

* The sender must hold ``transmit_valid`` high from the first byte of a frame to its last, because the MAC cannot pause a frame on the wire. A cycle without valid ends the frame with TX_ER, the far end drops it, the MAC takes and discards the rest of the frame up to ``transmit_last``, and the frame is not counted.
* The MAC has no collision, carrier or pause logic.

Frame FIFOs
-----------

Each port's frame FIFO holds 4,096 entries of 9 bits, a byte and its last flag, in two DP16KD blocks of 2,048 x 9. A frame is kept whenever its bytes fit into the entries that the writer sees free, so all 4,096 entries can hold frames. The largest frame keeps 1,518 bytes without its FCS, so two largest frames fit (3,036 bytes) with room for a third frame of up to 1,060 bytes. The packet layer, the reply cache and the packet buffers share the port's other four EBR.

The write side runs on the receive clock with a write pointer and a commit pointer, 13 bits each (one above the address). The read side runs on ``system_clock``. It fetches a byte whenever its read pointer is behind the synchronized commit pointer and its output queue has room. The block output passes a fabric register before the queue, so two reads are in flight and the queue has three places. A committed frame streams at one byte per cycle without a gap, and the last flag marks each frame's end. The first byte of a frame is offered four system clock cycles after its commit pointer has crossed.

The commit pointer jumps by a whole frame at each commit, and a Gray code is safe only for single steps. Both pointers therefore cross as held values under a toggle handshake. The source loads a holding register only after its last value was acknowledged and then toggles its request. The destination sees the toggle through two registers, takes the value and toggles its acknowledge back. A value is held for at least two destination cycles before it is taken, and the round trip takes about six cycles of each clock.

* The full flag is registered from the fill of the cycle before and rises at 4,094 bytes. The receiver decides each write one cycle before it arrives, so the two bytes that can still follow a rising flag fit. The read pointer that the writer compares against lags by the handshake, which can only make the FIFO look fuller than it is.
* The reader compares both its read pointer and the pointer after it with the commit pointer one cycle ahead, and the read in flight picks the compare that holds. A stale commit pointer at most delays a fetch.
* The reader reads only addresses below the synchronized commit pointer, and the writer writes only above the synchronized read pointer, so the two ports of a block never meet on one address.

The side resets follow the specification, section "FIFO side resets".

========================= ====================================================== ===================================================
Event                     Write side                                             Read side
========================= ====================================================== ===================================================
receive reset (write)     write pointer returns to the commit pointer            unchanged, committed frames are read out whole
system reset (read)       unchanged                                              read pointer loads the synchronized commit pointer,
                                                                                 output queue and the reads in flight are dropped
power-up reset            both pointers, the handshakes and the counts clear     read pointer and handshakes clear
========================= ====================================================== ===================================================

The power-up reset clears the receive side asynchronously. The PHY is held in reset at power-up and stops its receive clock, and the system side must not take an old commit pointer or count from a receive side that has no clock to clear it. The receive copy of the power-up reset is released on the third receive clock edge.

MDIO
----

``mdio_master`` runs on ``system_clock`` from the power-up reset, so a system reset neither interrupts an access nor reconfigures the PHY. MDC is the system clock divided by 64, 1.95 MHz. MDIO changes with the falling MDC edge and is sampled through two registers at the rising edge, which takes the pin about 16 ns before that edge, well after the PHY's output delay of at most 300 ns.

The master is held while the PHY reset pin is low, which is the power-up reset and the 10 ms stretch after it (note "Clock and reset plan", section "PHY reset stretch"). It then waits 20 ms (MDIO_STARTUP_CYCLES, an assumed PHY figure) and runs five frames to PHY address 1 (PHY_ADDRESS, assumed strapped on the board).

=== ============= ======== =======================================================================
#   Operation     Register Value
=== ============= ======== =======================================================================
1   write         4        0x0001, selector IEEE 802.3, no 10 or 100 abilities advertised
2   write         9        0x0200, 1000BASE-T full duplex advertised, half duplex not
3   write         0        0x1340, auto-negotiation enabled and restarted, full duplex, 1000 Mb/s
4   read          4
5   read          9
=== ============= ======== =======================================================================

PORT_STATUS(p) bit 1 is set when the read-back bits 8:0 of register 4 are 0x001 and bits 9:8 of register 9 are 2. An absent PHY reads all ones and is not marked configured. The sequence runs once per power-up and never retries.

A write of MDIO_ACCESS(p) starts one clause 22 frame with the written fields. Bit 31 (busy) reads one from the power-up reset until the start-up frames have ended and during every access, and a write while it is set ends with a bus error and starts nothing (interface specification, section "System block"). The host therefore polls bit 31 before it writes. Bits 0-15 read back the data of the last read frame, the power-up reads included. The frame takes 64 MDC cycles, 32.8 us.

The board top joins ``mdio_out``, ``mdio_enable`` and ``mdio_in`` to the inout pin as ``assign phy_x_mdio = mdio_enable ? mdio_out : 1'bz``, which gives a bidirectional LVCMOS25 buffer with its tristate from the fabric. MDIO needs a pull-up on the board.

Ports of ethernet_mac
~~~~~~~~~~~~~~~~~~~~~

====================== ===== ========= ==================== ===================================================
Port                   Width Direction Clock                Function
====================== ===== ========= ==================== ===================================================
rgmii_rx_clock         1     in        own                  RXC from the PHY, on a PCLK pin
rgmii_rx_data          4     in        rgmii_rx_clock       RXD, both edges
rgmii_rx_control       1     in        rgmii_rx_clock       RX_CTL, both edges
rgmii_tx_clock         1     out       system_clock_shifted TXC
rgmii_tx_data          4     out       system_clock         TXD, both edges
rgmii_tx_control       1     out       system_clock         TX_CTL, both edges
mdc                    1     out       system_clock         MDC
mdio_out, mdio_enable  1, 1  out       system_clock         MDIO drive and its enable
mdio_in                1     in        asynchronous         MDIO pin
rx_reset               1     in        rgmii_rx_clock       phy_x_rx_reset of the board resets
system_clock           1     in        own                  system PLL CLKOP, 125 MHz
system_clock_shifted   1     in        own                  system PLL CLKOS, 125 MHz, 1.75 ns after CLKOP
system_reset           1     in        system_clock         read side, transmit MAC, counters
power_up_reset         1     in        system_clock         FIFO pointers, counts, MDIO master
receive_*              8+3   out/in    system_clock         receive frame stream, prefix ``receive``
transmit_*             8+3   in/out    system_clock         transmit frame stream, prefix ``transmit``
frames_received        32    out       system_clock         FRAMES_RECEIVED(p)
frames_dropped         32    out       system_clock         FRAMES_DROPPED(p)
bursts_unframed        32    out       system_clock         BURSTS_UNFRAMED(p)
frames_sent            32    out       system_clock         FRAMES_SENT(p)
phy_configured         1     out       system_clock         PORT_STATUS(p) bit 1
mdio_access_write      1     in        system_clock         one-cycle strobe of a write of MDIO_ACCESS(p)
mdio_access_write_data 27    in        system_clock         bits 0-26 of that write
mdio_access_read_data  32    out       system_clock         MDIO_ACCESS(p) as read
====================== ===== ========= ==================== ===================================================

The four counts are 32 bits, wrap, and are cleared by a system reset. PORT_STATUS(p) bit 0 comes from the clock monitor's receive-clock presence flag.

Clock crossings
~~~~~~~~~~~~~~~

These crossings belong in the note "Clock and reset plan", section "Clock crossings". The register names are relative to a port's ``ethernet_mac``.

============== ============== ============================================ ================================================ ============
From           To             Method                                       Registers                                        Bound
============== ============== ============================================ ================================================ ============
phy_x_rx_clock system_clock   frame FIFO commit pointer, held value under  fifo.commit_crossing.held,                       8 ns
                              a toggle handshake                           fifo.commit_crossing.request_*_sync
system_clock   phy_x_rx_clock frame FIFO read pointer, as above            fifo.read_crossing.held,                         8 ns
                                                                           fifo.read_crossing.request_*_sync
both           both           handshake acknowledges, two registers        fifo.*_crossing.acknowledge_*_sync               8 ns
phy_x_rx_clock system_clock   good and dropped frame counts and unframed   received_count.gray_*_sync,                      8 ns
                              burst count, 4-bit Gray counters, two        dropped_count.gray_*_sync,
                              registers                                    unframed_count.gray_*_sync
phy_x_rx_clock system_clock   frame FIFO memory, DP16KD written on the     fifo.memory                                      none, see
                              receive clock and read on the system clock                                                    above
system_clock   phy_x_rx_clock receive power-up reset, asynchronous         rx_power_up_sync.stages                          release only
                              assertion, release after three edges
asynchronous   system_clock   MDIO input, two registers                    management.mdio_*_sync                           none
============== ============== ============================================ ================================================ ============

* The 8 ns bound on a held value keeps its routed delay below one destination cycle, while the destination takes it two cycles after the request toggled at the earliest.
* The frame FIFO memory needs no bound, because the reader reaches an address only after its commit crossed and the writer only after the read pointer crossed back.
* The MDIO input changes at most once per MDC cycle of 512 ns and is sampled 256 ns after it can change.

RGMII timing budget
-------------------

The link runs at 125 MHz on both edges, so every bit has a unit interval of 4.0 ns. Figures of the PHY and the board are assumed. Figures of the ECP5 come from the Trellis timing database for speed grade 8 (IDDRX1F, ODDRX1F and LVCMOS25 entries), which we read, or from the data sheet's generic DDR tables, which we did not have at hand and which are marked assumed until checked against the grade-8 table. nextpnr does not time pin-to-register paths against an external clock, so no figure below comes from a routed design.

Receive
~~~~~~~

The PHY centres RXC in the data eye (RGMII-ID). The ECP5's generic DDR interface for a centred clock on a PCLK pin (GDDRX1_RX.SCLK.Centered) puts a delay cell in SCLK_CENTERED mode on every data pin. That fixed delay matches the data to the clock's insertion delay through the PCLK buffer and the primary network, so the I/O register sees the relationship at the pins.

====================================================== ================ =======================================
Item                                                   Setup / hold     Source
====================================================== ================ =======================================
PHY output, data valid around RXC (TsetupT, TholdT)    1.2 / 1.2 ns     RGMII v2.0, delayed clock, assumed
Board skew between RXC and RXD                         0.2 ns           assumed
At our pins (TsetupR, TholdR)                          1.0 / 1.0 ns     RGMII v2.0, assumed
ECP5 requirement, GDDRX1 centred with SCLK_CENTERED    0.52 / 0.52 ns   data sheet, assumed
Margin                                                 0.48 / 0.48 ns
====================================================== ================ =======================================

Without the delay the data would reach the IDDRX1F after 0.83 to 0.88 ns of input buffer, while the clock arrives after the same buffer plus the primary network. The register's own hold of 0.20 ns would then grow by the whole network delay, which is several nanoseconds against 1.0 ns at the pins. We therefore use a DELAYF with DEL_MODE SCLK_CENTERED on all five receive pins. Its reload value is the mode's delay, and PORT_RECEIVE_DELAY moves the five lines together from there in taps of 25 ps (assumed), so the host can centre a port whose clock insertion or board skew differs from the figures below without a new bitstream. A move costs at most the frame in flight (interface specification, section "Where requests meet"). The PHY's clock delay (1.5 to 2.0 ns in RGMII v2.0) and its duty cycle (45 to 55 %) are inside the TsetupT and TholdT that it guarantees.

Transmit
~~~~~~~~

TXD and TX_CTL leave ODDRX1F cells on ``system_clock``, and TXC leaves an ODDRX1F on ``system_clock_shifted``. Both paths are 0.74 ns from the cell's clock to its output and 1.75 ns of LVCMOS25 output buffer, so they cancel, and what remains is the CLKOS phase less the skew between the two clock networks and the pins.

The system PLL runs its VCO at 500 MHz and divides it by four for both CLKOP and CLKOS, so one CPHASE step is one VCO period of 2.0 ns and one FPHASE step an eighth of it, 0.25 ns. RGMII asks for TXC high and low times of at least 3.6 ns at 1000 Mb/s, a duty cycle of 45 to 55 %. An odd divider cannot split its VCO periods evenly between the high and the low time. The PLL model gives 40 % for a divider of five, a high time of 3.2 ns, so we use an even divider. We found no statement in the public ECP5 material on how the real output divider shares an odd count, and we did not have the data sheet's duty cycle figure for the PLL outputs at hand. We therefore take the RGMII limits of 45 to 55 % as the worst case.

Since both clocks come from equal dividers, the data and the clock have the same duty cycle d. With a phase p and a skew s the PHY sees

* setup p - s before every clock edge, and
* hold 8 min(d, 1 - d) - p - s ns after it.

Setup and hold are equal at p = 4 min(d, 1 - d), 2.0 ns for 50 % and 1.8 ns for 45 %. We choose p = 1.75 ns (CLKOS_CPHASE 3 against CLKOP_CPHASE 3, CLKOS_FPHASE 7), the FPHASE step that keeps the smaller margin largest over the whole duty cycle range. At p = 2.0 ns the hold margin would shrink to 0.1 ns at 45 %.

=================================================== ================ =======================================
Item                                                Setup / hold     Source
=================================================== ================ =======================================
CLKOS phase after CLKOP                             1.75 ns          chosen, board_clocking SHIFTED_CPHASE
                                                                     and SHIFTED_FPHASE
Skew of the two clock networks and the pins         0.3 ns           assumed
At our pins, duty cycle 50 %                        1.45 / 1.95 ns   derived
At our pins, duty cycle 45 % or 55 %                1.45 / 1.55 ns   derived
Required of a delaying source (TsetupT, TholdT)     1.2 / 1.2 ns     RGMII v2.0, assumed
Margin, worst duty cycle                            0.25 / 0.35 ns
=================================================== ================ =======================================

The PHY must have its own transmit clock delay switched off, or it shifts TXC by another 1.5 to 2.0 ns. FPHASE can move TXC in steps of 0.25 ns once the duty cycle and the skew are measured.

Checks and open points
~~~~~~~~~~~~~~~~~~~~~~

* The unit test drives the MAC from the system PLL model. It measures at least 1.2 ns from every TXD or TX_CTL change to the next TXC edge and from every TXC edge to the next change, and at least 3.6 ns of TXC high and low time. A build without the shift (CLKOS_FPHASE 0) fails the first check, and a build with the VCO at 625 MHz divided by five fails the second.
* PHY B's RXC enters on H25 (PCLKT3_0, bank 3, the right edge at row 47) while its data pins are in bank 4 on the bottom edge. It is a PCLK input like PHY A's, so the SCLK_CENTERED mode still applies, and nextpnr writes the same DEL_VALUE 39 on PHY B's five receive pins as on PHY A's (port harness on the PHY B balls, RTL of e2ae26d). The delay therefore does not follow the clock's bank.
* We could not measure the insertion difference between the two ports. nextpnr 0.11.1 gives every sink of a global net a routed delay of zero and the route from a clock pad to its DCCA a placeholder of 250 ns. PHY B's clock runs about 63 columns from the right edge to the centre, where PHY A's runs 47 rows from the top edge. The difference must stay within the receive margin of 0.48 ns, and it has to be checked with the vendor's timing analysis or on the board.
* On port A's balls (run record "Ethernet MAC of port A on its own balls", MAC RTL of commit db2238b) nextpnr wrote DEL_VALUE 39 for SCLK_CENTERED, about 1 ns at the assumed 25 ps per tap, and the receive and system clocks reached 134.3 and 158.8 MHz on seed 3. With the block RAMs on fixed sites and the RTL of e2ae26d they reach 209.1 and 184.4 MHz on seed 1, against 125 MHz.
* The data sheet figures, the delay of SCLK_CENTERED and the clock network skew are not checked against hardware.

Packets
-------

The packet layer of a port runs on the system clock between the MAC's two frame streams and the register protocol. The packet receiver checks each frame that the MAC commits. It queues an ARP reply order for the packet transmitter, and it writes ICMP echo requests and UDP register requests into a packet buffer that hands them on whole, a request to the register protocol and an echo to the transmitter. The packet transmitter frames ARP replies, echo replies, register replies and readout datagrams onto the MAC's transmit stream, one whole frame at a time. ``ethernet_port`` joins the MAC, the packet layer and the register protocol of one port.

A port uses the MAC and IPv4 addresses of the interface specification, section "Register protocol", built from the synchronized geographic address and the port number. When PORT_CONTROL(p) bit 0 is set, PORT_MAC_HIGH(p), PORT_MAC_LOW(p) and PORT_IP(p) replace both. The port registers its addresses, so a new setting takes effect one cycle after the register write.

Receive
~~~~~~~

A good frame is taken by the first handler whose conditions all hold. Every other good frame is counted in PACKETS_IGNORED(p), including ARP replies, requests for other addresses, other EtherTypes and IPv4 broadcasts.

=============== =========================================================================== =====================
Handler         Conditions                                                                  Outcome
=============== =========================================================================== =====================
ARP             EtherType 0x0806, destination broadcast or the port's MAC, hardware type 1, ARP reply queued
                protocol 0x0800, lengths 6 and 4, operation 1, target the port's IPv4
ICMP echo       the IPv4 checks, protocol 1, type 8, code 0, ICMP checksum good               echo buffered
Register        the IPv4 checks, protocol 17, destination port 50001, UDP length equal to   request buffered
request         the IPv4 payload length and above 8, UDP checksum zero or good
=============== =========================================================================== =====================

The IPv4 checks are EtherType 0x0800, the port's MAC as destination, version 4 with a header length of 5 words, the more-fragments flag and the fragment offset zero (DF is not looked at), a total length from 28 to 1,500 bytes that the frame holds in full, a good header checksum and the port's IPv4 address as destination. Bytes after the IPv4 total length are Ethernet padding and are ignored.

The receiver takes one byte per cycle. It keeps the first 42 bytes in a shift register and adds the checksums as the bytes pass, and it decides four cycles after the last byte. The packet buffer holds two entries of 2,048 bytes in two DP16KD, each with one UDP payload or one ICMP message from its identifier on. Each entry also keeps the sender's MAC, IPv4 address and UDP port. For an echo, the reply checksum takes the place of the port. Entries leave in arrival order through a read-ahead queue of four bytes, at one byte per cycle.

* A frame is taken only once the entry it would fill is free. The receiver therefore never stops inside a frame, and it holds the frame FIFO only while both entries are full or while an ARP request waits for the previous ARP reply to be sent.
* An entry is freed when the register protocol has taken the last byte of its request or the transmitter the last byte of its echo. The register protocol may hold a request while it runs. The frame FIFO then fills, and the MAC drops and counts frames at its input.
* The largest echo is an IPv4 total length of 1,500 bytes (1,472 data bytes). Longer echoes are ignored and counted, although the MAC passes frames up to 1,522 bytes.
* The echo reply's checksum is the request's checksum updated for the type change from 8 to 0, as ~(~checksum + 0xF7FF) in ones' complement.

Transmit
~~~~~~~~

================ ==================================================================================
Field            Value
================ ==================================================================================
Ethernet         destination from the source's metadata, source the port's MAC
ARP reply        operation 2, the port's MAC and IPv4 as sender, the requester as target
IPv4             version 4, header length 5, TOS 0, identification plus one per IPv4 frame from 1 after a reset, DF set, TTL 64, header checksum
ICMP echo reply  type 0, code 0, the request's identifier, sequence and data
UDP              source port 50001 for register replies and 50002 for readout, checksum 0
================ ==================================================================================

The sources are served round robin in the order ARP, echo, register reply, readout, starting after the source that sent last. A waiting source is served within three frames, so a stream of readout datagrams holds a register reply back by at most one datagram. The transmitter latches the chosen source's metadata, sums the IPv4 header checksum in five cycles and then loads the whole header into a shift register, so the first byte of a frame is offered eight cycles after its grant.

The MAC ends a frame with TX_ER when valid falls inside it (section "MAC"). The transmitter sends a frame's bytes on consecutive cycles, provided that every source keeps its payload going without a gap once it has started. The echo buffer and the register protocol's reply memory do so, and the readout packer does so when the event FIFO presents its next word within three cycles of a read. The register replies and the readout datagrams enter through a register slice each, so their ready is a register and no path runs from another unit's logic through the byte select. A slice takes at most two bytes ahead, and every payload is longer, so a source still holds its metadata when the transmitter latches it.

A system reset clears both halves of the packet layer with the MAC's read and transmit sides. A frame cut by the reset is lost, and no stream offers or takes a byte while the reset is high.

Port wrapper
~~~~~~~~~~~~

``ethernet_port`` takes PORT (0 for A, 1 for B), PHY_ADDRESS and MDIO_STARTUP_CYCLES as parameters. A register slice sits between the packet transmitter and the MAC, because the transmitter shifts its whole 336-bit header on the MAC's ready, and the slice makes that ready a register. A frame therefore reaches the MAC one cycle after the transmitter offers its first byte. The MDIO pin is driven at the top by an I/O cell from ``mdio_out`` and ``mdio_enable``. Its ports on the system clock, other than the streams of Data formats and the interface specification, are listed below.

=================================== ========= ===================================================================
Port                                Direction Content
=================================== ========= ===================================================================
rgmii_*, mdc, mdio_out/enable/in    both      RGMII and management pins of the PHY, section "RGMII"
rgmii_rx_clock, rx_reset            in        PHY receive clock and its reset
system_clock, system_clock_shifted  in        system clock and the forwarded transmit clock phase
system_reset, power_up_reset        in        resets, power_up_reset keeps the register protocol's sequence state
geographic_address[4:0]             in        slot address, synchronized to the system clock
address_override                    in        PORT_CONTROL(p) bit 0
override_mac[47:0], override_ip     in        PORT_MAC_HIGH(p), PORT_MAC_LOW(p) and PORT_IP(p)
host_*                              both      register bus host port with claim and grant
readout_*                           both      readout datagram stream from the readout packer
frames_received, frames_dropped     out       FRAMES_RECEIVED(p) and FRAMES_DROPPED(p) from the MAC
bursts_unframed                     out       BURSTS_UNFRAMED(p) from the MAC
packets_ignored                     out       PACKETS_IGNORED(p)
frames_sent                         out       FRAMES_SENT(p) from the MAC
phy_configured                      out       PORT_STATUS(p) bit 1
mdio_start, mdio_command[26:0]      in        a write of MDIO_ACCESS(p) and its bits 0-26
mdio_busy, mdio_read_data[15:0]     out       MDIO_ACCESS(p) bit 31 and bits 0-15
=================================== ========= ===================================================================

PORT_STATUS(p) bit 0 comes from the clock monitor of the top, not from the port.

Readout datagrams
-----------------

One readout packer serves the board. It reads committed records from the event FIFO and sends them in the datagrams of the interface specification, section "Readout datagrams", to port A, or to port B while READOUT_CONTROL bit 1 is set. When it is idle and the FIFO holds at least one committed record, it takes the count of committed records, up to eight, and starts a datagram with exactly that many. A record committed after the start waits for the next datagram. The destination, the port choice and the record count are latched at the start, so a register write during a datagram takes effect with the next one.

* The sequence number starts at zero after a system reset and advances by one for each datagram.
* READOUT_DATAGRAMS counts a datagram when the port's transmitter has taken its last byte.
* The packer reads each word into a one-word buffer while the word before it goes out, so its reads depend on registers only. The event FIFO must present the next word within three cycles of a read, or the datagram has a gap and the MAC cuts the frame. Our event FIFO presents it three cycles after the read.
* The record count passes two registers on its way to the datagram size, and the packer looks at the size after three idle cycles, so the count must follow a read within one cycle.

While READOUT_CONTROL bit 0 is low, the packer reads and discards whole committed records, so the event FIFO does not fill while the readout is off and DROPPED_RECORDS counts only records lost while the readout runs. The accept numbers of the records that follow show the gap. A datagram that has started is sent whole when the enable falls.

=================================== ========= ===================================================================
Port                                Direction Content
=================================== ========= ===================================================================
clock, reset                        in        system_clock and system_reset
enable, use_port_b                  in        READOUT_CONTROL bits 0 and 1
destination_mac, _ip, _port         in        READOUT_MAC_HIGH and READOUT_MAC_LOW, READOUT_DESTINATION, READOUT_PORT
event_*                             both      event FIFO read side
readout_data, readout_last          out       datagram bytes, shared by both ports
readout_a_valid, readout_a_ready    both      handshake with port A
readout_b_valid, readout_b_ready    both      handshake with port B
readout_mac, _ip, _port, _length    out       datagram metadata for the transmitter
readout_datagrams[31:0]             out       READOUT_DATAGRAMS
=================================== ========= ===================================================================

Port size and timing
--------------------

The figures below come from synth_ecp5 -nowidelut of one port (``ethernet_port``, PORT 0) at commit 7fd7c94, and of the register bus and the readout packer alone. A CCU2C counts as two LUT4. The unit rows are from a synthesis that keeps the hierarchy, and the port row is flattened, which saves 55 LUT4.

=================== ===== ===== ===== ====== ============
Unit                LUT4  CCU2C LUT4  FF     DP16KD
                                eq.
=================== ===== ===== ===== ====== ============
packet_receiver     464   182   828   676    2 (and 30 DPR16X4)
packet_transmitter  894   111   1,116 726    0
register_protocol   499   72    643   520    1
MAC                 473   119   711   596    2
port addresses      11    0     11    80     0
One ethernet_port   2,286 478   3,242 2,593  5
register_bus        703   7     717   593    0
readout_packer      113   53    219   204    0
=================== ===== ===== ===== ====== ============

The timing fixes of the run record "Ethernet port out of context at 167 MHz" raised the flattened port to 2,326 LUT4, 490 CCU2C (3,306 LUT4 equivalents) and 2,807 FF at commit e2ae26d, against 3,252 LUT4 equivalents and 2,593 FF at 4a2f912. Most of the new flip-flops hold the reply header words, the frame FIFO's output queue and the request checks.

The customer's estimate is 4,400 LUTs and 12 block RAMs for both ports with the MAC and the register bus. Two ports and the bus take 2 x 3,306 + 717 = 7,329 LUT4 equivalents, 167 % of the estimate, and 10 DP16KD. The transmitter is the largest part. Its 336-bit header shift register takes a LUT4 per bit for the load, and the chosen source's metadata is latched through four-way multiplexers. We did not cut the design to meet the estimate.

We placed and routed the packet layer alone out of context, and one port on the PHY A pins, at 167 MHz on both clocks with nextpnr-ecp5 on three seeds. The runs are recorded in the run record "Ethernet port out of context at 167 MHz". Every block RAM of the port takes a fixed site, because the static placer otherwise keeps two blocks with the same nets on one site and never finishes.

=============================== ======= =========================== =================================================
Run                             RTL     Fmax (MHz), seeds 1 to 3    Worst path
=============================== ======= =========================== =================================================
packet layer, system clock      e2ae26d 181.82, 181.85, 172.41      receiver UDP port check, packet buffer output
port, system clock              e2ae26d 159.92, 172.00, 145.73      header shift enable of the packet transmitter
port, receive clock             e2ae26d 216.31, 210.61, 207.56      frame FIFO fill into the full flag
=============================== ======= =========================== =================================================

The packet layer and the port's receive clock meet 167 MHz on every seed. The port's system clock meets it on seed 2 only. Its worst paths have four to six LUT levels, two thirds of their delay is routing, and they change unit with the seed. The last of them is the enable of the transmitter's 336-bit header shift register, which depends on the same cycle's ready.
