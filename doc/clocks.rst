Clock and reset plan
====================

The board runs from two unrelated sources. The 40 MHz crossing clock feeds the upper-left PLL, which gives the 240 MHz link edge clock of both sides and a 40 MHz phase reference. Each side divides its edge clock by two to 120 MHz, and each side's grid samples the phase reference to number the three core cycles of a crossing. The local 125 MHz oscillator feeds the upper-right PLL, which gives the system clock. Everything that must survive the loss of the crossing clock runs on the system clock, including the controllers that check and restart the dividers.

Clocks
------

================ ========= ============================================ ==================== ==========================================================
Clock            Frequency Source                                       Network              Contents
================ ========= ============================================ ==================== ==========================================================
crossing_clock   40 MHz    LVDS pair C2/C1, ULC_GPLL0 input             PLL input, primary   crossing PLL, clock monitor counter
link clock       240 MHz   crossing PLL CLKOP                           ECLKSYNCB per side   eclk_left (banks 6, 7), eclk_right (banks 2, 3)
eclk_left        240 MHz   ECLKSYNCB fed directly by CLKOP              edge clock, left     IDDRX2F of lanes 0 to 23 and 29
eclk_right       240 MHz   ECLKBRIDGECS then ECLKSYNCB                  edge clock, right    IDDRX2F of lanes 24 to 28, ODDRX2F of all nine outputs
core_clock       120 MHz   left CLKDIVF, DIV 2.0                        primary              receivers after the IDDR, timing unit, trigger path,
                                                                                             transmit load, core registers, core side of the bridge
sclk_right       120 MHz   right CLKDIVF, DIV 2.0                       primary              right IDDR and ODDR gearboxes, right ends of side buffers
phase reference  40 MHz    crossing PLL CLKOS                           fabric, data only    reference_sample of both grids
system_clock     125 MHz   oscillator on A24 (URC_GPLL1), system PLL    primary              register bus, system side of the bridge, clock monitor,
                                                                                             reset control, divider restart controllers
phy_a_rx_clock   125 MHz   PHY A, D13 (PCLKT1_0)                        primary              clock monitor counter, PHY A receive reset
phy_b_rx_clock   125 MHz   PHY B, H25 (PCLKT3_0)                        primary              clock monitor counter, PHY B receive reset
================ ========= ============================================ ==================== ==========================================================

The PLL settings follow from the frequencies. Both PLLs feed back from CLKOP.

============== ======== ========= ========= ========= ========= =========================
PLL            CLKI_DIV CLKFB_DIV CLKOP_DIV CLKOS_DIV VCO       Outputs
============== ======== ========= ========= ========= ========= =========================
crossing_pll   1        6         2         12        480 MHz   CLKOP 240 MHz, CLKOS 40 MHz
system_pll     1        1         5         off       625 MHz   CLKOP 125 MHz
============== ======== ========= ========= ========= ========= =========================

Right-side edge clock
~~~~~~~~~~~~~~~~~~~~~

We placed a small design with nextpnr-ecp5 0.11.1 in CABGA554 that drives one ECLKSYNCB per side from the crossing PLL's CLKOP. The direct connection to the right side is refused.

::

    ERROR: Unable to route edge clock source 'clkop' to pin 'esr.ECLKI' using dedicated routing.
    Use --allow-fabric-eclk to use fabric routing with indeterminate skew, or consider using an ECLKBRIDGECS to cross the device.

With an ECLKBRIDGECS between CLKOP and the right ECLKSYNCB the design routes, one ECLKSYNCB serves both banks of a side, and ecppack accepts it.

::

    Info: Promoted 'eclk_l' to bank 7 ECLK0.
    Info: Promoted 'eclk_l' to bank 6 ECLK0.
    Info: Promoted 'eclk_r' to bank 3 ECLK1.
    Info: Promoted 'eclk_r' to bank 2 ECLK1.

Both sides therefore run from one PLL output through the edge clock bridge. The lower-right PLL and its input pair W25/W24 stay free and are not used. The bridge's CLK1 input is left open, because a constant on it cannot be routed on the dedicated network. The right side still has its own CLKDIVF, its own divided clock and its own phase check, so the hand-off between the core clock and sclk_right is a listed crossing.

Crossing grid
-------------

Each grid samples the phase reference with its divided clock in the register reference_sample and keeps three further samples. The reference is a 50 % clock, high for 12.5 ns. CLKOS_CPHASE is 12 against a zero-phase setting of 11, so the reference rises one VCO period (2.08 ns) after the CLKOP edge that starts a wanted divided-clock cycle. That cycle is slot 0.

* With the wanted divider phase the samples at the starts of slots 0, 1 and 2 lie 2.08 ns before the rising edge, 6.25 ns after it and 2.08 ns after the falling edge. They read low, high, low, which is one high cycle and two low cycles.
* With the other divider phase every sample moves by one edge-clock period (4.17 ns). They read low, high, high, and the check fails.
* The margin of every sample is 2.08 ns to the nearest edge of the reference, less the skew between the reference's route and the divided clock's insertion delay.

The slot counter is set to slot 0 when the first high sample reaches the third history register, which is the cycle after slot 2, and otherwise counts freely. In slot 0 the last three samples must read low, high, low. After seven crossings to fill the history, 16 clean crossings set the grid's good verdict, and one mismatch sets its bad verdict until the divider is restarted.

Divider restart
~~~~~~~~~~~~~~~

A divider cannot check itself while it is held, because its own clock stops. Each divider therefore has a restart controller on the system clock.

#. HOLD keeps CLKDIVF RST high for 8 system cycles, and longer while the crossing PLL is unlocked. RST also clears the grid's verdict asynchronously.
#. SETTLE releases RST and waits up to 1,024 system cycles (8.2 us) for the verdict. A bad verdict or the time-out returns to HOLD.
#. RUN reports the grid as good (CLOCK_STATUS bits 4 and 5). A lost good verdict or a lost PLL lock returns to HOLD.

The divider's phase after RST depends on where the release falls against the 240 MHz edge clock, which is not related to the system clock, so a restart picks either phase with about equal odds. HOLD lasts longer than the two-register verdict synchronizer, so SETTLE never acts on a verdict from before the restart.

Load slots
~~~~~~~~~~

The timing unit derives two transmit load slots from the fast-command read slot r. Both are constants while running, because r is calibrated once and kept.

The last bit of crossing n's sorter words must end 45 core cycles after the reference time R, the start of slot r. A transmitter needs TRANSMIT_CYCLES from the start of its load slot to the end of the last bit at the pins, so the sorter load cycle is R + 45 - TRANSMIT_CYCLES, and

    sorter_load_slot = (r + 45 - TRANSMIT_CYCLES) mod 3.

TRANSMIT_CYCLES is 6 for the transmitters and the ODDRX2F model as they stand.

* The load slot itself, at whose end a core register next to the gearbox takes bits 0 to 3 of the word, one cycle.
* The slot after it, at whose right-side edge the ODDRX2F input takes that group, one cycle.
* The ODDRX2F moves the group to its shift register at the next SCLK edge, one cycle.
* The three groups of the word at four bits per cycle, three cycles.

The sorter load slot is therefore r + 39 mod 3 = r. OUTPUT_DELAY supplies the whole crossings, and the sorter word has to be present in that slot, which the latency budget of the lane note checks. The register next to the gearbox costs the sixth cycle. Without it the payload register drove the ODDRX2F through the quiet gate and the group select from the middle of the chip, which the transmit bound cannot hold.

The neighbor words load in the first cycle in which the early tap holds them. The transmitters take the border pads straight from the early tap into their held registers, so BORDER_CYCLES is 0. The early tap is stable from grid slot 0, core slot r + CAPTURE_CYCLES + 1 with CAPTURE_CYCLES = 4, so

    neighbor_load_slot = (r + CAPTURE_CYCLES + 1 + BORDER_CYCLES) mod 3 = r + 2 mod 3.

The neighbor load slot does not depend on TRANSMIT_CYCLES. The sixth transmit cycle would have moved our last border bit from R + 11 to R + 12. Loading from the early tap at R + 5 instead of the trigger path's border register at R + 6 keeps it at R + 11. The trigger path still has its border register, which nothing reads now. A change in the transmit pipeline, the left capture or the border path changes these parameters of the timing unit with it. The testbench measures the 45 cycles.

Clock crossings
---------------

nextpnr times paths inside each clock domain only. It reports the largest delay between core_clock and sclk_right but checks it against nothing, and it does not time paths between unrelated clocks at all. Every crossing below is therefore bounded by a routed delay taken from the routed design.

================================ ================ ======================================== ============================================ ===================
From                             To               Method                                   Registers                                    Bound
================================ ================ ======================================== ============================================ ===================
phase reference                  core_clock       sampled at a fixed phase                 clocks.left_grid.reference_sample            skew within 1.7 ns
phase reference                  sclk_right       sampled at a fixed phase                 clocks.right_grid.reference_sample           skew within 1.7 ns
core_clock, sclk_right           system_clock     grid verdict levels, two registers       clocks.*_restart.verdict_sync.*_sync         8 ns
system_clock                     core, sclk_right divider RST and grid reset, asynchronous clocks.*_grid.restart_sync.stages              release only
                                                  assertion, release after three edges
crossing PLL LOCK                system_clock     level, two registers                     clocks.lock_sync.*_sync                      8 ns
system_clock                     core, sclk_right core and right resets, asynchronous      resets.core_sync, resets.right_sync          release only
                                                  assertion, release after three edges
system_clock                     PHY receive A, B receive resets, as above                 resets.phy_a_sync, resets.phy_b_sync         release only
crossing_clock                   system_clock     20-bit Gray counter, two registers       monitor.crossing_meter.gray_*_sync           8 ns
phy_a_rx_clock, phy_b_rx_clock   system_clock     4-bit Gray counters, two registers       monitor.phy_*_meter.gray_*_sync              8 ns
system_clock                     core_clock       register bridge, four-phase request,     bridge.*_sync_0, bridge.*_sync_1             8 ns
                                                  data held stable
core_clock                       system_clock     bridge acknowledge and read data, held   bridge.*_sync_0, bridge.*_sync_1             8 ns
                                                  until the acknowledge is seen
system_clock                     core_clock       both grids good for CORE_STATUS bit 1    grid_sync.*_sync                             8 ns
core_clock                       sclk_right       transmit groups, held registers next to  transmitters.first, transmitters.later,      4.2 ns
                                                  the gearboxes, read at a fixed slot      transmitters.last
                                                  offset
sclk_right                       core_clock       neighbor words, slot-indexed buffer      receivers.*.neighbor_side_buffer             4.2 ns
core_clock                       sclk_right       delay-line MOVE and DIRECTION of lanes   receivers.lanes[24..28].receiver.delay_*     4.2 ns
                                                  24 to 28, DIRECTION one cycle before
                                                  MOVE
================================ ================ ======================================== ============================================ ===================

* The reference bound is the difference between the reference's routed delay to reference_sample and the divided clock's insertion delay at that register. Within 1.7 ns it leaves 0.38 ns of the 2.08 ns for setup and hold. CLKOS_FPHASE moves the reference in steps of 260 ps if the routed design needs it.
* An 8 ns bound on a Gray counter or a two-register level keeps every bit within one cycle of the faster clock, so the reader sees at most one code step in flight.
* A release-only crossing needs no bound on the asserting edge. The release is timed inside the destination domain from the last synchronizer stage.
* The side-buffer bound of 4.2 ns is half a core cycle. The other half covers the skew between core_clock and sclk_right, and an entry is not written again for two more cycles, so hold has the same margin.
* The transmit crossing has the same setup margin, 4 UI plus the right-grid phase from a held group register to the ODDRX2F input. Its bound includes one LUT level, the group select. The quiet gate now sits before the held registers. Each group is held 8 UI less the phase after it is taken.
* The delay-line controls of the right lanes need less than the transmit bound, because DIRECTION is held for a cycle before MOVE rises and a tap step only has to land before the next dwell tick. They share the 4.2 ns bound only because the check reads one figure per clock pair. LOADN of the right lanes comes from a register on sclk_right and is not a crossing.
* CLOCK_STATUS bit 1 (system PLL locked) is read without a synchronizer, because the system domain is in reset whenever it is low.

After place and route the flow reads the largest routed delay of every clock pair from the nextpnr log and checks it against the bound listed for that pair in ``flow/crossings.csv``. It sees one figure per pair, so a pair passes only if its worst path meets the tightest bound in the table. The reference skew is not a clock pair for nextpnr and is not checked.

Reset domains
-------------

Every domain is asserted asynchronously and released on the third edge of its own clock. The holds are formed on the system clock, and the power-up hold also clears them asynchronously, so a stopped system clock leaves every domain held.

================ ================ ============================================================ ==============================================================
Domain           Clock            Held by                                                      Holds
================ ================ ============================================================ ==============================================================
power-up         system_clock     board_reset_n low, system PLL unlocked                       divider restart controllers, soft-reset stretchers, PHY resets
system           system_clock     power-up, SOFT_RESET bit 0                                   register bus, system side of the bridge, clock monitor
core             core_clock       power-up, crossing PLL unlocked, either grid not good,       lane receivers, timing unit, trigger path, transmit load,
                                  SOFT_RESET bit 1                                             core registers' status, core side of the bridge
right            sclk_right       same hold as the core                                        right IDDR and ODDR gearboxes
grid (per side)  divided clock    its divider held by the restart controller                   slot counter and verdict
PHY receive A, B phy_x_rx_clock   power-up, receive clock missing, SOFT_RESET bit 2 or 3       RGMII receiver (not built)
================ ================ ============================================================ ==============================================================

* A SOFT_RESET bit is a one-cycle pulse from the register bus. It is stretched to 16 system cycles outside the system reset, so bit 0 also resets the bus that wrote it.
* A receive clock counts as missing when its Gray counter has not changed for 64 system cycles (512 ns). The crossing clock uses the same rule for CLOCK_STATUS bit 3.
* The PHY reset pins (phy_a_reset_n, phy_b_reset_n) are released with the power-up domain.
* CROSSING_CLOCK_FREQUENCY counts crossing-clock cycles over 125,000 system cycles (1 ms), 40,000 at the nominal rate.

Verification
------------

The unit test in rtl/top/tests runs both PLL models, the edge bridge, both dividers and both grids in Verilator.

====================================================== ============================================
Check                                                  Result
====================================================== ============================================
both PLLs lock, both grids good within 20 us           pass
slot 0 starts within one core cycle after the crossing pass
clock edge, right grid on the same slot
grid kept through 50 ppm of drift                      pass
clock loss drops lock and both grids                   pass
grid back after the clock returns                      pass
restart loop exercised (a rejected divider phase)      pass, 2 rejections in the run
reference moved by two VCO periods                     the position check fails, as it must
====================================================== ============================================

The PLL model follows the measured input period and re-aligns its outputs on every input edge. It takes phase = CPHASE - (DIV - 1) + FPHASE / 8 VCO periods, which is our reading of the primitive and is assumed, not measured. The grid's fixed phase must be confirmed on hardware.
