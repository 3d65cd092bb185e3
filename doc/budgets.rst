Interface timing budgets
========================

The board meets the outside world through 30 LVDS receive lanes and 9 LVDS transmit lanes at 480 Mb/s, the 40 MHz crossing-clock pair, two RGMII ports with their management pins, and a few slow pins. nextpnr times none of the paths between a pin and its first register against an outside clock, so every margin in this note is arithmetic on figures of three kinds.

* Figures of the specification and of our own RTL and runs, cited by section or run record.
* ECP5 figures from the Trellis timing database for speed grade 8, ``cells.json`` of ``speed_8``, which we read. The entries we use are listed below.
* Assumed figures, marked as such. They stand for the data sheet, the PHY, the cables and the far ends, which we did not have. Each appears once more in section "Figures to confirm on the board" with what goes wrong if it is off.

Every budget is taken at the specification's highest crossing-clock frequency of 40.083 MHz, so one unit interval (UI) of a lane is 2,079 ps and one core cycle is 8.316 ns.

==================== =============================== ========================
Database entry       Arc                             Figure
==================== =============================== ========================
IOLOGIC:MODE=IDDRX2F DI setup and hold to ECLK rise  284 ps and 98 ps
IOLOGIC:MODE=IDDRX2F ECLK high and low width         1,250 ps at least
IOLOGIC:MODE=ODDRX2F ECLK to IOLDO                   973 to 977 ps
IOLOGIC:MODE=ODDRX2F TXDATA setup to the SCLK rise   92 ps
PIO:IOTYPE=LVDS      PAD to PADDI                    437 ps
PIO:IOTYPE=LVDS      PADDO to PAD                    957 to 959 ps
PIO:IOTYPE=LVCMOS25  PADDO to PAD, PAD to PADDI      1,736 to 1,766 ps, 826 to 876 ps
PIO:IOTYPE=LVCMOS33  PADDO to PAD, PAD to PADDI      1,819 to 2,193 ps, 921 to 970 ps
==================== =============================== ========================

The database has no entry for DELAYF, DELAYG, EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF or the global clock network. Every figure of those cells is assumed.

LVDS receive lanes
------------------

All 30 receive lanes use one receiver design. Each pair passes the LVDS input buffer, a DELAYF and an IDDRX2F on its side's 240 MHz edge clock. The lane finds its eye by a sweep of the delay line, takes its bit alignment from the word checks, locks on the BC0 markers and hands its word to the deskew buffer at its host-loaded read slot. The front-end lanes and the fast-command lane sit on the left edge clock, the neighbor lanes on the right one.

Eye sweep
~~~~~~~~~

The sweep steps the tap from 0 to 127 and judges each tap over one dwell of EYE_DWELL crossings, after one to two dwells of settling. A tap is good when at least one of the 12 alignments saw no error in its dwell. We read the RTL for what counts as an error.

* A frame error is a frame bit equal to that of the word before at the same alignment.
* Two even words in a row at one alignment count as an error, because a real BC0 marker never repeats.
* A single even word is not an error during the sweep, since it cannot be told apart from a marker without the orbit position.

A single bit error in a payload or parity bit makes its word even, so the sweep sees it only when the next word at that alignment is also even. In practice a tap is judged on its frame-bit errors, one bit in twelve. At the default EYE_DWELL of 64 a tap stays good with a probability of about exp(-64 p) for a bit error rate p, so the edges of the good run lie where p is about 1/64. The run found by the sweep is therefore wider than the eye at a low error rate. With symmetric jitter the centre is the same, and asymmetric jitter moves the centre by half its asymmetry.

The tracker keeps the widest run of good taps, the first one on a tie, and the lane moves to its first tap plus half its length rounded down. The lock attempt is the stronger filter. It takes one orbit of 3,564 words at the centre tap and fails on any frame error and on any even word away from the marker, so it passes a tap only when the bit error rate there is below about 1/(12 x 3,564), 2.3e-5. A lane that fails retries its other alignments and then sweeps again, so a marginal lane cycles through states 1 to 3 of LANE_STATUS rather than locking at a poor tap.

Eye budget
~~~~~~~~~~

The clean sampling window is what the unit interval leaves once the jitter of the far end, the cable, our input buffer and our edge clock and the aperture of the IDDRX2F are taken off.

============================================================ ========== ===========================================
Item                                                         Figure     Source
============================================================ ========== ===========================================
Unit interval at 40.083 MHz                                  2,079 ps   specification, section "Crossing-clock
                                                                        frequency"
Transmitter total jitter at a bit error rate of 1e-12        -520 ps    assumed, 0.25 UI
Cable and connector intersymbol interference and crosstalk   -200 ps    assumed
LVDS input buffer pulse distortion                           -50 ps     assumed
Edge clock jitter at the IDDRX2F                             -150 ps    assumed, peak to peak
IDDRX2F setup and hold                                       -382 ps    Trellis, IOLOGIC:MODE=IDDRX2F
Clean sampling window                                        777 ps     31 taps of 25 ps
============================================================ ========== ===========================================

The DELAYF tap is 25 ps in the specification, an assumed figure. We take its spread over process, voltage and temperature as 30 % either way (assumed). ``python3 flow/sweep_margin.py`` applies the sweep rule above to a clean window of 777 ps at every eye phase in steps of 0.5 ps and reports the worst case at each tap step.

=================== ========== ======= ============== ================= ============ ============= ===============
Tap step            Span of    Span    Whole eye in   Margin on each    Centre delay Drift that    Margin after a
                    127 steps          every sweep    side, worst phase at most      uses the      5 % drift
                                                                                     margin
=================== ========== ======= ============== ================= ============ ============= ===============
17.5 ps, 30 % low   2,222 ps   1.07 UI no             228 ps            1,995 ps     11.9 %        138 ps
25 ps               3,175 ps   1.53 UI yes            375 ps            2,800 ps     13.4 %        235 ps
32.5 ps, 30 % high  4,128 ps   1.99 UI yes            358 ps            3,770 ps     10.3 %        198 ps
=================== ========== ======= ============== ================= ============ ============= ===============

* A sweep holds a whole eye wherever it starts when the span is at least one UI plus the window, 2,856 ps. At the low corner it does not, and the widest run can be an eye cut at tap 0 or tap 127. The two cut parts then share the span less the closed part of the UI, 920 ps, so the wider one is at least 460 ps and its centre keeps 228 ps to the true edge.
* The centring loss against half the window (388 ps) is 13 ps at the nominal step and 31 ps, about one tap, at the high corner.
* Nothing re-centres a locked lane. The delay line keeps its tap while voltage and temperature move, so the set delay drifts while the lane runs. The margin is gone when the drift reaches 10 to 13 % of the set delay. We do not know the real drift, and the table gives the result for an assumed 5 %.

The margin is positive on every corner at these assumed figures. It rests mostly on the transmitter jitter, the cable and the drift, none of which we know.

Narrowest eye
~~~~~~~~~~~~~

The sweep finds a good tap at every eye phase as soon as the clean window is one tap step wide, 33 ps at the high corner. At the pins that is an eye of 33 + 382 + 150 + 50 = 615 ps, 0.30 UI, at the error rate of one dwell. Such a lane is centred with no margin left and locks only if its error rate at the centre is below the lock's 2.3e-5. A window of 20 ps already leaves eye phases with no good tap at the nominal and the high step, and the sweep then starts again.

============== =================================== =================================
Clean window   Worst margin on each side           Drift that uses the margin
============== =================================== =================================
33 ps          0 ps                                0 %
200 ps         65 to 81 ps                         2.4 to 4.1 %
400 ps         124 to 175 ps                       5.0 to 7.7 %
777 ps         228 to 375 ps                       10.3 to 13.4 %
============== =================================== =================================

Arrival and read slots
~~~~~~~~~~~~~~~~~~~~~~

A lane's word is in time for a read point P when its last bit reaches the pins d = 2 to 10 UI before P (specification, section "Read slots"). Read points are 4 UI apart, so every arrival has two or three slots in time, and the host's choice farthest from the limits 2 and 10 leaves between 2 and 4 UI to the nearer limit.

* A front-end lane may not read after R + 1 cycle (section "Lane-to-lane skew"). When its farther slots lie beyond that, the host takes an earlier one, down to d = 2, and the lane has no UI to spare.
* A relock can report the arrival one UI off when the pin phase of the bit lies close to a UI boundary of the grid, because the arrival is rounded from the tap and the alignment. After that, at least 1 UI (2.08 ns) remains for slow drift of the cable, the clock distribution and the far end before a margin error masks the lane.
* The arrival constants come from the primitive models, which leave out the LVDS input buffer (437 ps, Trellis), the DELAYF delay at tap 0 and the edge clock insertion (both unknown). Each side shifts every arrival by the same fraction of a UI. This moves where the UI boundaries fall and is covered by the same 2 UI.
* The arrival table assumes a UI of 2,083 ps and 25 ps per tap, with its steps at taps 42 and 125. Either figure 0.8 % off moves a step by one tap, so near those taps a lane can be reported one UI off, which the 2 UI also cover.

Lane-to-lane skew
~~~~~~~~~~~~~~~~~

Each lane has its own tap, alignment and read slot, so skew inside one crossing costs nothing. Skew between crossings is taken by the 16-entry deskew buffer with its lag L from the BC0 marker.

* Front-end lanes have the early tap at D = 0, which needs L from -15 to -1. Their read points therefore lie between R - 43 and R + 1 core cycles, and their last bits reach the pins between R - 182 UI and R + 2 UI.
* The interface specification puts the latest front-end lane in the 12 UI before R. The other front-end lanes may then come up to 170 UI earlier, 14.2 crossings or 353 ns.
* Neighbor lanes use the search tap at NEIGHBOR_READ_DELAY 5, whose lag range reaches 14 crossings back from the latest allowed word. The neighbor exchange is budgeted below.

================================================ ============ ====================================
Item                                             Figure       Source
================================================ ============ ====================================
Spread of the front-end lanes the buffer takes   353 ns       derived above
Spread of front-end cables and serializers       -50 ns       assumed, 2 crossings
Margin                                           303 ns
================================================ ============ ====================================

The lane unit test covers front-end skews of 0 to 19 UI only, so the deskew range beyond that rests on the derivation.

Neighbor exchange
~~~~~~~~~~~~~~~~~

A neighbor runs this design on the same crossing clock. Our last border bit leaves at R + 11 cycles in the model, and the neighbor's last border bit must reach our search tap by R + 15.75 cycles (specification, section "Latency"), 39.50 ns later. The model counts no cell delay at the pins.

=================================================== ============ =====================================
Item                                                Figure       Source
=================================================== ============ =====================================
Last border bit sent to the latest allowed arrival  39.50 ns     4.75 core cycles, specification
ODDRX2F ECLK to IOLDO, beyond the model's 100 ps    -0.88 ns     Trellis, 977 ps
LVDS output buffer                                  -0.96 ns     Trellis
LVDS input buffer at the far end                    -0.44 ns     Trellis
Crossing-clock skew between the two boards          -2.0 ns      assumed
Cable, 5 m at 5.0 ns/m                              -25.0 ns     assumed
Margin                                              10.2 ns
=================================================== ============ =====================================

Both ends sit on their right edge clocks, so the bridge's insertion cancels to the extent that both boards are alike. The margin takes about 2 m more cable. Beyond it, NEIGHBOR_READ_DELAY 6 is needed and the sorter words miss their 45 cycles.

LVDS transmit lanes
-------------------

The five neighbor lanes and four sorter lanes leave ODDRX2F cells on ``eclk_right``, one ECLKSYNCB for banks 2 and 3, and LVDS output buffers on the A/B pairs of those banks. Each ODDRX2F takes its group from a held register next to it (lane note "Lane receivers and transmitters", section "Transmit path").

Output eye and skew
~~~~~~~~~~~~~~~~~~~

The database gives one arc for every ODDRX2F and one for every LVDS output, 4 ps and 2 ps apart over its corners, so the cells add almost no skew between pairs. The skew comes from the edge clock tree and the board.

================================================ ============ =====================================
Item                                             Figure       Source
================================================ ============ =====================================
ODDRX2F and LVDS output spread                   6 ps         Trellis
Edge clock skew between the nine gearboxes       100 ps       assumed
Board mismatch between pairs                     50 ps        assumed
Pair-to-pair skew at the connector               156 ps       0.075 UI
Edge clock jitter                                150 ps       assumed, as for the receivers
LVDS output pulse distortion                     50 ps        assumed
Eye at our connector                             1,879 ps     0.90 UI
================================================ ============ =====================================

A far receiver must take each lane at an eye of 0.90 UI less what its cable closes, must find the word boundary on its own (our word starts at no fixed bit against any clock it has), and must accept 156 ps of skew between our pairs plus its cable's. Our own receivers align every lane on its own, so a neighbor board needs nothing more. The sorter's receiver is not ours, and it must either align every lane or take the skew into its common eye. While our core is in reset every output sends all-zero words, which fail frame and parity at the far end.

Latency at the pins
~~~~~~~~~~~~~~~~~~~

The last sorter bit of crossing n ends 45 core cycles after R at the gearbox's edge clock in the model, which adds 100 ps of output delay. At the pins the cells add to that, and the latency counts from the latest front-end bit at its pins, before our LVDS input buffer.

================================================ ============ =====================================
Item                                             Figure       Source
================================================ ============ =====================================
R to the last sorter bit in the model            45 cycles    specification, section "Latency"
LVDS input buffer of the front-end lane          0.44 ns      Trellis
ODDRX2F ECLK to IOLDO, beyond the model's 100 ps 0.88 ns      Trellis
LVDS output buffer                               0.96 ns      Trellis
Right edge clock against the left                0.15 ns      nextpnr's model, run record 7
DELAYF at tap 0, bridge and global insertion     unknown      not in the database
Added at the pins                                2.43 ns      and the unknown part
================================================ ============ =====================================

The latency is 45 cycles plus the time from the latest front-end bit to R plus 2.43 ns. The interface specification allows that bit anywhere in the 12 UI before R, and 48 cycles are exactly 16 crossings. A latest front-end lane in the first 2.43 ns of that window, 1.2 UI, therefore breaks the customer's 16 crossings by up to 2.43 ns, and the unknown insertion adds to it. The margin is negative at that edge of the window. The window that keeps 16 crossings is the last 10.8 UI before R, less the unknown part, and the interface specification therefore allows the latest front-end bit only in the last 10 UI. The top-level testbench measured 15.30 to 15.55 crossings from the last input bit. Its lane timing therefore keeps at least 8.8 ns of the 16 crossings after the 2.43 ns are added.

Crossing-clock input
--------------------

The crossing clock enters on the LVDS pair C2/C1 and drives the crossing PLL directly. Its VCO runs at 12 times the input, CLKOP at 6 times for both edge clocks and CLKOS at the input frequency for the phase reference.

Frequency range
~~~~~~~~~~~~~~~

Every routed figure below comes from the release run of 51d75f0 (run record "Release 1.2.5"), whose four seeds placed and routed one netlist. The delivered image is the committed seed 2. The core clock and sclk_right run at three times the crossing clock, and we take for each the lower of nextpnr's figure and our bound from the routed delays. A crossing of d within half a core period holds up to 1 / (6 d), and a reference skew of s within a VCO period holds up to 1 / (12 (s + 0.38 ns)).

============================================================== ========================== ===================================
Limit                                                          Crossing clock             Source
============================================================== ========================== ===================================
Required, 40.079 MHz + 100 ppm                                 40.083 MHz                 specification
Core clock on seed 2, the delivered image, 122.62 MHz          40.87 MHz                  release run, seed 2
Core clock on seeds 1, 3 and 4, 120.44, 123.55 and 130.43 MHz  40.15, 41.18 and 43.48 MHz release run
Transmit groups, 3.04 ns within half a core period             54.82 MHz                  release run, seed 2
Transmit load slots, 3.44 ns within half a core period         none while running         release run, seed 2
sclk_right, 182.95 MHz                                         60.98 MHz                  release run, seed 2
VCO at most 800 MHz                                            66.7 MHz                   data sheet, assumed
ECLK high and low width of the gearboxes                       66.7 MHz                   Trellis, 1,250 ps
Phase reference skew 0.34 ns plus 0.38 ns within a VCO period  115.7 MHz                  release run, seed 2, the right
                                                                                          grid, nextpnr's model
VCO at least 400 MHz                                           33.3 MHz                   data sheet, assumed
============================================================== ========================== ===================================

The delivered image works from 33.3 to 40.87 MHz at these figures. The upper end is its core clock's routed limit, 2.0 % above the required 40.083 MHz, and it rests on nextpnr's model, which gives the global network zero delay. Every other routed limit of seed 2 lies higher. The lower end is the PLL's, assumed to lock over its whole VCO range. Below 39.7 or above 40.3 MHz the arrival table's tap steps move by more than one tap, which only makes the arrival report one UI off near taps 42 and 125.

The transmit load slots follow the fast-command read slot, which the host changes only while RUN is zero and which stays constant while the board runs (interface specification, section "Where requests meet"). Their delay, 3.44 ns on seed 2 or 48.4 MHz as a half-period crossing, therefore limits no frequency while the board runs.

The crossing clock guard holds the core in reset outside its band of 39.0 to 41.0 MHz (specification, section "Crossing clock guard"), so the core runs only near the top of the delivered image's working range.

* The upper limit lies 2.3 % above the required 40.083 MHz but 0.3 % above the delivered image's routed limit of 40.87 MHz, so the delivered image passes the guard between 40.87 and 41.0 MHz while its core paths fail. Seed 1 reaches only 40.15 MHz, and seeds 3 and 4 reach 41.18 and 43.48 MHz, above the band. A slow system oscillator makes the meter read high, by 50 ppm or 2 counts at the limit, which moves none of these margins.
* The lower limit lies 2.7 % below 40.075 MHz, the lowest required frequency, and far above the VCO's 33.3 MHz.
* The meter counts whole cycles, so a measurement is 1 count off at most. The band's limits therefore hold to 1 in 39,000, well inside the margins above.

Jitter
~~~~~~

We assume that the crossing PLL keeps lock with 1 ns peak-to-peak period jitter at its input (data sheet figure to confirm). CLKOP and CLKOS come from the same VCO, so input jitter moves the phase reference and the divided clocks together and costs the grid nothing. Jitter below the loop bandwidth passes to the edge clocks. The front ends and the timing system run from the same distributed clock, but their data reach us through cables, so jitter that is fast against the cable delay appears between data and edge clock. The 150 ps of edge clock jitter in the receive eye budget has to hold it.

Outside the range
~~~~~~~~~~~~~~~~~

* A clock between 40.87 and 66.7 MHz locks the PLL and passes the grid checks, but the delivered image's core clock runs past its routed limit and paths fail in an unpredictable way. Seed 1's limit lies lower, 40.15 MHz, and seed 4's higher, 43.48 MHz. The guard trips at the first measurement above 41,000 counts and holds the core in reset, so such a clock above 41.0 MHz runs the core for 2 ms at most, and one between 40.87 and 41.0 MHz runs it without a trip. CLOCK_STATUS bit 6 shows the trip, and CROSSING_CLOCK_FREQUENCY shows the frequency (about 40,079 on the LHC clock, 40,870 at the delivered limit).
* A clock between 33.3 and 39.0 MHz would run the delivered image correctly, but the guard holds it in reset all the same. The host turns the guard off with CLOCK_GUARD bit 0 to run the board on such a clock.
* Outside the VCO range the PLL does not lock. CLOCK_STATUS bit 0 and LED 0 stay low, the core is held in reset, and the registers and both Ethernet ports run on.
* A clock missing for 64 system cycles (512 ns) drops CLOCK_STATUS bit 3, as section "Clock loss" of the specification describes.
* A jump within the range that unlocks the PLL resets the core. The lanes sweep and relock, and the board returns to its latency at the next resync. A jump out of the band does the same after the guard releases.

Fast-command lane
-----------------

The fast-command lane is receive lane 29 on the left edge clock, with the same receiver, the same eye budget and its own sweep and lock, but no deskew buffer. Its read slot is the board's timing calibration, since its read point is the reference time R of every crossing. The host places it 2 to 5 UI after the lane's arrival, and because read points are 4 UI apart exactly one slot qualifies.

* The margin check flags d of 11, 0 or 1. Only a calibration that lands on d = 2 is one UI from it, and then a relock that reports the arrival one UI later masks the lane.
* A masked fast-command lane decodes no command, so the crossing counter runs unchecked and no RESYNC or BC0 reaches the board. Moving its read slot puts R one core cycle later, which changes the latency.
* The board has no remedy for this. The timing system should put the fast command's phase so that d is 3 to 5.

The latency rule ties the front-end lanes to this lane. With R between 2 and 5 UI after the fast command's arrival, the latest front-end bit keeps the interface's 12 UI window for every calibration when it reaches the pins between 7 UI before and 2 UI after the fast command's last bit. The cell delays of the latency table take 1.2 UI off the early end.

MDC and MDIO
------------

``mdio_master`` runs on the system clock and toggles MDC every 32 cycles, a period of 512 ns (1.95 MHz). It changes MDIO in the cycle that MDC falls and takes the read data at the cycle that MDC rises, from a two-register synchronizer whose first stage samples the pin two system cycles, 16 ns, before that edge. MDC and MDIO leave fabric registers through LVCMOS25 buffers, and their routed delays are bounded by one system period in the sign-off (note "Clock and reset plan", section "Clock crossings").

================================================== ============ ============ ================================
Item                                               Ours         Clause 22    Margin
================================================== ============ ============ ================================
MDC period                                         512 ns       400 ns min   112 ns
MDC high and low time                              256 ns       160 ns min   96 ns
MDIO setup to the MDC rise at the PHY              247.5 ns     10 ns min    237.5 ns
MDIO hold after the MDC rise at the PHY            247.5 ns     10 ns min    237.5 ns
PHY read data valid before our sample              176 ns       300 ns max   176 ns
                                                                delay
PHY read data held after our sample                18 ns        0 ns min     18 ns
                                                                delay
================================================== ============ ============ ================================

* Setup and hold at the PHY are 256 ns less the skew between MDC and MDIO, at most 8.0 ns of routing and 0.5 ns of board (assumed). The two buffers are the same type and cancel.
* For a read, the PHY answers the MDC rise that came 512 ns before our sample. MDC reaches the PHY at most 8.0 + 1.77 + 0.5 ns after its register, and MDIO returns in at most 0.5 + 0.88 + 8.0 ns. The bit is stable 320 ns after the earlier rise, and we sample it 496 ns after it.
* The next bit can change right at the PHY's MDC rise, which reaches it at least 1.74 ns after our register, and returns through at least 0.83 ns of input buffer. Our sample was taken 16 ns before our register rose.
* At the turnaround of a read we release MDIO at an MDC fall, and the PHY drives it from a later rise, so the two drivers are apart by at least half an MDC period.
* MDIO idles and turns around on the board's pull-up. With 1.5 kohm and 30 pF (both assumed) it rises in about 100 ns, well inside half a period.

Slow pins and resets
--------------------

These pins need no timing beyond their synchronizers. The table says plainly what each one needs.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Pin
     - Handling
     - Timing need
   * - board_reset_n, input
     - asserts the power-up reset asynchronously in ``reset_synchronizer``, released on the third system clock edge
     - None. Any low pulse that sets one synchronizer stage gives a whole power-up reset of at least one cycle, and a bouncing switch only moves the release to three edges after the last bounce, so no debounce is needed. A glitch narrower than the flip-flops' minimum set pulse can leave a stage metastable, so the pin needs a clean edge.
   * - geographic_address, input
     - two-register synchronizer to the system clock, no debounce
     - Static. The ports build their MAC and IPv4 addresses from it in every cycle, so it must be settled when board_reset_n rises and stay fixed while the board runs.
   * - led[0], led[1], outputs
     - crossing and system PLL LOCK, no register
     - None. LOCK can toggle while a PLL acquires.
   * - led[2], led[3], outputs
     - core clock registers
     - None. They freeze when the crossing clock stops, so LED 2 can stay lit after a clock loss although the core is in reset.
   * - phy_a_reset_n, phy_b_reset_n, outputs
     - one system clock register, cleared asynchronously by the power-up reset and set PHY_RESET_CYCLES system cycles after its release
     - Low for as long as the power-up reset and 10 ms (1,250,000 cycles) more. After a board reset that is the low time of board_reset_n plus 10 ms and 3 to 4 system cycles.

* The PHYs need a minimum reset pulse, which we assume to be 10 ms. The stretch gives them that after every power-up reset, so any board_reset_n pulse that sets the power-up synchronizer resets the PHYs fully. At power-up the FPGA does not drive the reset pins while it configures, so the board still needs pull-downs on them to hold the PHYs in reset until the power-up reset takes over.
* After the PHY reset pins rise the MDIO master waits 20 ms before its first frame (note "Ethernet ports", section "MDIO"), so the PHY configuration starts 30 ms after the power-up release.

RGMII
-----

The RGMII budget of both directions is in the note "Ethernet ports", section "RGMII timing budget". It leaves 0.48 ns of receive margin and 0.25 and 0.35 ns of transmit setup and hold margin over a duty cycle of 45 to 55 %, all on assumed PHY figures. The delay of the DELAYF in SCLK_CENTERED mode, the reload value that PORT_RECEIVE_DELAY moves from, and the insertion difference between the receive clocks of port A and port B are not known, and the latter must stay within the receive margin.

Figures to confirm on the board
-------------------------------

Every assumed figure of these budgets, of the RGMII budget and of the clock plan is listed here. The last column names the board-side remedy where one exists. Two of the remedies are registers of the design, the run-time trim of the crossing PLL's reference phase (REFERENCE_PHASE, steps of one eighth of a VCO period, 260 ps) and the RGMII receive delays (PORT_RECEIVE_DELAY, DELAYF taps).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 24 18

   * - Figure
     - Assumed
     - Used in
     - If it is off
     - Board-side remedy
   * - Front-end transmitter total jitter
     - 520 ps at 1e-12
     - receive eye budget
     - every 100 ps more takes 50 ps off each side of the lane margin
     - none
   * - Cable intersymbol interference and crosstalk
     - 200 ps
     - receive eye budget
     - as above
     - none
   * - LVDS input buffer pulse distortion
     - 50 ps
     - receive eye budget
     - as above
     - none
   * - Edge clock jitter at the gearboxes
     - 150 ps
     - receive and transmit eyes
     - as above, and the far ends' eye shrinks
     - none
   * - DELAYF tap
     - 25 ps, 128 taps
     - sweep span, arrival table, receive margins
     - at 17.5 ps a sweep no longer always holds a whole eye, and the margin falls to 228 ps
     - none
   * - DELAYF spread over process, voltage and temperature
     - 30 % either way
     - receive margins
     - as above
     - none
   * - DELAYF drift between two sweeps
     - 5 %
     - receive margins
     - at 10 to 13 % a locked lane loses its margin and counts frame and parity errors
     - relock with LANE_CONTROL bit 8
   * - DELAYF delay at tap 0 and edge clock insertion
     - unknown
     - arrival constants, latency at the pins
     - the arrival is reported one UI off, and the latency at the pins is longer than derived
     - host read slots
   * - Spread of front-end cables and serializers
     - 2 crossings
     - deskew range
     - above 14.2 crossings a lane stays in state 6
     - none
   * - Fast-command phase against the grid
     - d of 3 to 5
     - fast-command lane
     - at d = 2 a relock can mask the lane
     - none on the board, the timing system sets the phase
   * - Cable to the neighbors
     - 5 m at 5.0 ns/m
     - neighbor budget, latency
     - above about 7 m the neighbor words miss the search tap and the 45 cycles break
     - none
   * - Crossing-clock skew between neighbor boards
     - 2.0 ns
     - neighbor budget
     - it takes cable length one for one
     - none
   * - Edge clock skew between the gearboxes and board mismatch between pairs
     - 100 ps and 50 ps
     - transmit skew
     - more skew at the sorter
     - none
   * - LVDS output pulse distortion
     - 50 ps
     - transmit eye
     - a smaller eye at the far ends
     - none
   * - Crossing PLL VCO range
     - 400 to 800 MHz
     - crossing-clock range
     - the usable range moves
     - none
   * - Crossing PLL input jitter tolerance
     - 1 ns peak to peak
     - crossing-clock input
     - the PLL loses lock and the core resets
     - none
   * - Crossing-clock tolerance
     - 100 ppm
     - clock plan, constraints, crossing bounds
     - the delivered image, seed 2, holds up to 40.87 MHz
     - the crossing clock guard holds the core in reset outside 39.0 to 41.0 MHz
   * - System oscillator tolerance
     - 50 ppm
     - clock plan, constraints
     - the system clock runs past its constraint of 125.02 MHz
     - none
   * - Global clock insertion and the grid's phase window
     - reference skew within 1.69 ns
     - clock plan, grid
     - the grid check fails and the core stays in reset, or it passes and fails in turn
     - reference phase trim
   * - CLKOS phase step and the PLL phase formula
     - 260 ps, phase = CPHASE - (DIV - 1) + FPHASE / 8
     - clock plan, grid, RGMII transmit phase
     - the reference lands a step away from its planned phase, and TXC moves against its data
     - reference phase trim, stepped until the grid passes and set to the middle of the passing steps
   * - Dynamic phase ports of the crossing PLL and the phase kept through a relock
     - PHASESEL 00 selects CLKOS, PHASEDIR 0 later, a step on the falling edge of PHASESTEP, the stepped phase kept after a loss and return of the crossing clock
     - reference phase trim, clock loss
     - the trim moves another output or the wrong way, or the grid returns to the build's phase after a clock drop while REFERENCE_PHASE still shows the trim
     - check the CLKOS phase on the board after a scan and after a clock drop, and scan again after each clock drop if the phase is lost
   * - Delay of DELAYF in SCLK_CENTERED mode
     - DEL_VALUE 39, about 1 ns
     - RGMII receive
     - the receive margin of 0.48 ns shrinks
     - register-set RGMII receive delays
   * - Receive clock insertion of port B against port A
     - unknown
     - RGMII receive
     - port B's receive margin shrinks
     - register-set RGMII receive delays
   * - PHY receive timing
     - 1.2 ns setup and hold, clock delay 1.5 to 2.0 ns
     - RGMII receive
     - frames fail their CRC
     - register-set RGMII receive delays
   * - PHY transmit requirement and duty cycle
     - 1.2 ns setup and hold, 45 to 55 %
     - RGMII transmit
     - frames fail their CRC
     - none at run time, SHIFTED_FPHASE in 0.25 ns steps at build time
   * - Board skew of the RGMII clocks
     - 0.2 ns receive, 0.3 ns transmit
     - RGMII budget
     - as the two rows above
     - as the two rows above
   * - PHY straps
     - RGMII-ID receive delay on, transmit delay off, address 1
     - RGMII budget, MDIO
     - a wrong delay strap shifts one direction by 1.5 to 2.0 ns, and a wrong address leaves PORT_STATUS bit 1 low
     - receive delays, and MDIO_ACCESS writes to the PHY's own registers
   * - PHY start-up time after reset
     - 20 ms
     - MDIO power-up sequence
     - the power-up writes are lost and the port stays unconfigured
     - the host repeats them through MDIO_ACCESS
   * - PHY minimum reset pulse
     - 10 ms
     - PHY reset stretch
     - a PHY that needs a longer pulse may leave reset in an unknown state
     - PHY_RESET_CYCLES at build time, or board_reset_n held low for the difference
   * - MDIO pull-up and bus capacitance
     - 1.5 kohm, 30 pF
     - MDIO
     - a slow rise at the turnaround and at idle
     - none
   * - Trigger rules behind the event FIFO depth
     - 1 in 3, 2 in 25, 3 in 100, 4 in 240
     - event FIFO depth of 32 records
     - records are dropped and counted in DROPPED_RECORDS
     - none

What was run
------------

We read the speed-8 ``cells.json`` of the Trellis database for the entries in the first table and ran ``flow/sweep_margin.py`` at clean windows of 20, 33, 200, 400 and 777 ps. The run with 20 ps fails, as it must, because some eye phases then have no good tap. Nothing in this note was timed by nextpnr or measured on a board, and no figure of the data sheet was checked.
