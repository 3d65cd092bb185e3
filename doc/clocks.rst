Clock and reset plan
====================

The board runs from two unrelated sources. The 40 MHz crossing clock feeds the upper-left PLL, which gives the 240 MHz link edge clock of both sides and a 40 MHz phase reference. Each side divides its edge clock by two to 120 MHz, and each side's grid samples the phase reference to number the three core cycles of a crossing. The local 125 MHz oscillator feeds the upper-right PLL, which gives the system clock. Everything that must survive the loss of the crossing clock runs on the system clock, including the controllers that check and restart the dividers.

Clocks
------

==================== ========= ============================================ ==================== ==========================================================
Clock                Frequency Source                                       Network              Contents
==================== ========= ============================================ ==================== ==========================================================
crossing_clock       40 MHz    LVDS pair C2/C1, ULC_GPLL0 input             PLL input, primary   crossing PLL, clock monitor counter
link clock           240 MHz   crossing PLL CLKOP                           ECLKSYNCB per side   eclk_left (banks 6, 7), eclk_right (banks 2, 3)
eclk_left            240 MHz   ECLKSYNCB fed directly by CLKOP              edge clock, left     IDDRX2F of lanes 0 to 23 and 29
eclk_right           240 MHz   ECLKBRIDGECS then ECLKSYNCB                  edge clock, right    IDDRX2F of lanes 24 to 28, ODDRX2F of all nine outputs
core_clock           120 MHz   left CLKDIVF, DIV 2.0                        primary              receivers after the IDDR, timing unit, trigger path,
                                                                                                 transmit load, core registers, core side of the bridge
sclk_right           120 MHz   right CLKDIVF, DIV 2.0                       primary              right IDDR and ODDR gearboxes, right ends of side buffers
phase reference      40 MHz    crossing PLL CLKOS                           fabric, data only    reference_sample of both grids
system_clock         125 MHz   oscillator on A24 (URC_GPLL1), system PLL    primary              register bus, system side of the bridge, clock monitor,
                                                                                                 reset control, divider restart controllers
system_clock_shifted 125 MHz   system PLL CLKOS, phase from the RGMII       primary              RGMII transmit clock outputs
                               budget
phy_a_rx_clock       125 MHz   PHY A, D13 (PCLKT1_0)                        primary              RGMII and MAC receiver, frame FIFO write side, meter
phy_b_rx_clock       125 MHz   PHY B, H25 (PCLKT3_0)                        primary              RGMII and MAC receiver, frame FIFO write side, meter
==================== ========= ============================================ ==================== ==========================================================

The frequencies are nominal. The constraints and the crossing bounds use the highest frequencies of the specification, section "Crossing-clock frequency", which the clock plan table constraints/clocks.csv derives.

The PLL settings follow from the frequencies. Both PLLs feed back from CLKOP.

============== ======== ========= ========= ========= ========= =========================
PLL            CLKI_DIV CLKFB_DIV CLKOP_DIV CLKOS_DIV VCO       Outputs
============== ======== ========= ========= ========= ========= =========================
crossing_pll   1        6         2         12        480 MHz   CLKOP 240 MHz, CLKOS 40 MHz
system_pll     1        1         4         4         500 MHz   CLKOP, CLKOS 125 MHz     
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

Pairing check
~~~~~~~~~~~~~

The reference check ties each divider to the reference at its own sampler, but nothing in it ties the two dividers to each other. When the two sides' reference skews differ by D, a reference placed within D of a window edge passes the left divider in one phase and the right one in the other, and sclk_right then runs half a core period (4.16 ns plus the 0.15 ns between the sides) from the core clock. The side buffers and transmit groups would fail with that.

Each grid therefore also samples the other side's slot_zero flag, a register that is high through that side's slot 0, through the same three registers as the reference, and the check wants low, high, low from it too.

* With both dividers on the same link-clock edge the flag changes one clock-to-output and route delay after our own edge, so the sample at the start of slot 0 still reads the old low, the one at the start of slot 1 reads high and the one at the start of slot 2 low again.
* A right divider half a period late reads the left flag already high at the start of its slot 0, and a right divider half a period early makes the left grid read the right flag high at the start of the left's slot 0. Either pairing fails on one side.
* The flag's path must be longer than the skew between the sides plus the hold time and shorter than half a core period less the setup time, which the crossing rows bound at 4.15 ns like the other side crossings.

Because each side's verdict now depends on the other side's clock, one controller restarts both dividers together. A restart of one side alone would stop its flag, fail the other side's check and restart that side in turn.

Phase window
~~~~~~~~~~~~

The check wants exactly one high sample among the three of a crossing. The samples lie one core period T apart (8.316 ns at the highest frequency) and the reference is high for half its period (12.474 ns), so the check holds while the reference rises between a sample and T/2 after it. The window of one divider phase is therefore T/2 = 4.158 ns wide, two VCO periods or 16 phase steps. The build puts the rise in its middle, 2.079 ns after the slot-0 sample, which tolerates a difference between the reference's route and the divided clock's insertion of 2.079 ns either way, less half the flip-flop's aperture. With the 0.38 ns that the crossing table keeps for setup and hold, that is the skew limit of 1.69 ns.

* Beyond the window the samples of the other divider phase, T/2 later, straddle the rise instead. The restart controller settles on that phase, and the slot numbering and with it the reference time move by one link-clock period (2 UI at the pins).
* Near either edge of the window the samples of both phases lie within the reference's jitter of an edge. No verdict then lasts 16 crossings, and the core stays in reset.

nextpnr gives the clock network zero delay, so where the real window lies is known only on the board. The reference can therefore be moved at run time.

Reference phase trim
~~~~~~~~~~~~~~~~~~~~

The crossing PLL runs with DPHASE_SOURCE enabled. REFERENCE_PHASE steps its CLKOS output through PHASEDIR and PHASESTEP with PHASESEL at 00, one eighth of a VCO period per step (260 ps at 481 MHz), from the system clock, so the trim works while the core is held. The controller raises PHASESTEP for two system cycles with PHASEDIR stable from two cycles before, and the PLL steps on the falling edge. That reading of the port timing comes from public designs for the device, not from the data sheet, and must be confirmed on hardware.

The host centres the reference with the scan of the interface specification, section "Reference phase and receive delays". The dividers keep their phases through the scan (CLOCK_CONTROL bit 0), the scan records both verdicts at 32 positions, one core period, and the reference moves to the middle of the positions good on both sides.

* The 32 positions hold the window of the held divider phases whatever the insertion difference, because the pattern repeats every core period.
* With D the difference between the two sides' reference skews, the positions good on both sides span the window less D less the aperture. The middle lies within half a step (130 ps) of the common run's centre, so each sample keeps half the run less 0.13 ns to the nearest edge. The host accepts a run of 4 positions or more, which leaves each sample at least 0.39 ns.
* With the dividers on opposite phases the pairing check fails everywhere, and with D beyond the window less the aperture (3.8 ns) no position passes both reference checks. The host then restarts both dividers from the middle of one side's run, and a second scan without 4 common positions marks the board as out of its specification.
* The scan keeps the divider phases that the grids held, which on a window edge may be either. The host then reads the fast-command arrival, and on the other phase it moves the reference by 16 steps, half a core period, and restarts both dividers, so every trim ends on the installation's phase. The host stores the result and writes it after each configuration, before the read slots are calibrated.

Divider restart
~~~~~~~~~~~~~~~

A divider cannot check itself while it is held, because its own clock stops. The two dividers therefore share one restart controller on the system clock.

#. HOLD keeps both CLKDIVF RST inputs high for 8 system cycles, and longer while the crossing PLL is unlocked. RST also clears both verdicts asynchronously.
#. SETTLE releases RST and waits up to 1,024 system cycles (8.2 us) for both verdicts. A bad verdict on either side or the time-out returns to HOLD.
#. RUN reports both grids as good (CLOCK_STATUS bits 4 and 5). A lost good verdict on either side or a lost PLL lock returns to HOLD, and so does CLOCK_CONTROL bit 2.

While CLOCK_CONTROL bit 0 is set, SETTLE goes on to RUN on a bad verdict or the time-out instead of to HOLD, RUN stays in RUN when a verdict is lost, and bits 4 and 5 report the two synchronized verdicts. CLOCK_CONTROL bit 1 holds both grids alone in reset for 8 system cycles, as HOLD does but without the dividers.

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

nextpnr times paths inside each clock domain only. It reports the largest delay between core_clock and sclk_right but checks it against nothing, and it does not time paths between unrelated clocks at all. Every crossing is therefore a row of ``flow/crossings.csv`` with its launch and capture groups, its kind and its bound. The groups are regular expressions on cell names, matched from the start of the name. nextpnr keeps the cell names of the synthesized netlist, so one pattern serves the structural check on that netlist (section "Structural check") and the sign-off on the routed design (section "Sign-off from the routed delays"). An I/O register takes the name of its pad, as nextpnr gives it (``sorter_out[0]$tr_io$IOL``).

Each capture group holds only the registers that take the other clock: the first synchronizer stage, the reset synchronizer stages, or a held-data register whose enable comes from a synchronized handshake. The kind says how the crossing is made safe.

======== ================================================================ =================================================================
Kind     Method                                                           Structure the check requires
======== ================================================================ =================================================================
level    two-register synchronizer of a level, a toggle or a Gray count   D of the first stage straight from one launch register, no clock
                                                                          enable, the second stage on the same clock its only reader
reset    asynchronous assertion, release on the third edge                the other clock reaches only the asynchronous LSR of the stages
data     held data taken under a synchronized handshake or at a fixed     clock enable or data select of every capture depends on a
         slot of the crossing grid                                        register of the row's handshake group, which the first stage of a
                                                                          level row on the capture clock feeds within four register stages
memory   dual-clock DP16KD, written before the pointer that covers it     read address of the block depends on the handshake group through
         moves                                                            at most one register stage, the group fed as for data
static   constant while the capture domain runs                           launch and capture in the row's groups
timed    related clocks at a fixed phase, held by the routed bound        launch and capture in the row's groups
output   register to a board pad                                          launch and capture in the row's groups
control  control of a delay line or a PLL phase port, taken by the cell   launch and capture in the row's groups
         itself, its select settled cycles before its strobe
======== ================================================================ =================================================================

The rows for port B, PHY B and the right side mirror those named for port A, PHY A and the left side. In the table, x stands for a or b.

================== ================ ======= ========================================= ===================================================== =============
From               To               Kind    Launch registers                          Capture registers                                     Bound
================== ================ ======= ========================================= ===================================================== =============
phase reference    core_clock       level   clocks.crossing_pll CLKOS                 clocks.left_grid.reference_sample                     skew 1.69 ns
phase reference    sclk_right       level   clocks.crossing_pll CLKOS                 clocks.right_grid.reference_sample                    skew 1.69 ns
core_clock         sclk_right       data    transmitters.first, .later, .last         ODDRX2F of sorter_out and neighbor_out, handshake     4.15 ns, skew
                                                                                      transmitters.sorter_group and .neighbor_group         4.15 ns
core_clock         sclk_right       static  registers.read_slot                       transmitters.sorter_right_load, .neighbor_right_load  4.15 ns, skew
                                                                                                                                            4.15 ns
core_clock         sclk_right       timed   receivers.lanes[24..28].receiver          DELAYF of neighbor_lane                               4.15 ns, skew
                                            .delay_move, .delay_direction                                                                   4.15 ns
sclk_right         core_clock       data    neighbor_side_buffer.entry_0 to _2        neighbor_side_buffer.read_data, handshake             4.15 ns, skew
                                                                                      clocks.left_grid.slot                                 4.15 ns
core_clock         sclk_right       level   clocks.left_grid.slot_zero                clocks.right_grid.partner_sample                      4.15 ns, skew
                                                                                                                                            4.15 ns
sclk_right         core_clock       level   clocks.right_grid.slot_zero               clocks.left_grid.partner_sample                       4.15 ns, skew
                                                                                                                                            4.15 ns
core_clock         system_clock     level   clocks.left_grid.phase_good, .phase_bad   clocks.restart_control.left_verdict_sync.meta_sync    7.99 ns
<async>            system_clock     level   clocks.crossing_pll LOCK                  clocks.lock_sync.meta_sync                            7.99 ns
<async>            system_clock     reset   board_reset_n pad, system PLL LOCK        resets.power_up_sync, last stage bus.power_up_reset   7.99 ns
<async>            system_clock     static  clocks.system_pll LOCK                    bus.system_read_held (CLOCK_STATUS bit 1)             7.99 ns
<async>            system_clock     level   geographic_address pads                   address_sync.meta_sync                                7.99 ns
<async>            system_clock     level   phy_x_mdio pads                           port_x.mac.management.mdio_meta_sync                  7.99 ns
crossing_clock     system_clock     level   monitor.crossing_meter.gray_source        monitor.crossing_meter.gray_meta_sync                 7.99 ns
system_clock       core_clock       level   bridge.request                            bridge.request_sync_0                                 7.99 ns
system_clock       core_clock       data    bridge.held_write, _address, _write_data  bridge.core_write, _address, _write_data, handshake   7.99 ns
                                                                                      bridge.request_sync_1
core_clock         system_clock     level   bridge.acknowledge, .core_ready           bridge.acknowledge_sync_0, .ready_sync_0              7.99 ns
core_clock         system_clock     data    bridge.result_error, .result_read_data    bridge.system_error, .system_read_data, handshake     7.99 ns
                                                                                      bridge.acknowledge_sync_1
system_clock       core_clock       level   both_grids_good                           grid_sync.meta_sync                                   7.99 ns
system_clock       core_clock       reset   resets.core_hold                          resets.core_sync, last stage                          7.99 ns,
                                                                                      receivers.reset_stage_1.shared                        release only
system_clock       core_clock       reset   clocks.restart_control.grid_reset         clocks.left_grid.restart_sync, last stage             7.99 ns,
                                                                                      clocks.left_grid.reset                                release only
system_clock       sclk_right       reset   resets.core_hold                          resets.right_sync, last stage receivers.right_reset   7.99 ns,
                                                                                                                                            release only
phy_x_rx_clock     system_clock     level   port_x.mac.fifo.commit_crossing.request   port_x.mac.fifo.commit_crossing.request_meta_sync     7.99 ns
phy_x_rx_clock     system_clock     data    port_x.mac.fifo.commit_crossing.held      port_x.mac.fifo.commit_crossing.destination_value,    7.99 ns
                                                                                      handshake its acknowledge
phy_x_rx_clock     system_clock     level   port_x.mac.fifo.read_crossing.acknowledge port_x.mac.fifo.read_crossing.acknowledge_meta_sync   7.99 ns
phy_x_rx_clock     system_clock     memory  port_x.mac.fifo.memory                    port_x.mac.fifo.memory, handshake                     by the pointer
                                                                                      commit_crossing.destination_value                     rows
phy_x_rx_clock     system_clock     level   received_count, dropped_count,            gray_meta_sync of the three counts                    7.99 ns
                                            unframed_count gray
phy_x_rx_clock     system_clock     level   monitor.phy_x_meter.gray_source           monitor.phy_x_meter.gray_meta_sync                    7.99 ns
system_clock       phy_x_rx_clock   level   commit_crossing.acknowledge,              acknowledge_meta_sync and request_meta_sync of the    7.99 ns
                                            read_crossing.request                     two crossings
system_clock       phy_x_rx_clock   data    port_x.mac.fifo.read_crossing.held        port_x.mac.fifo.read_crossing.destination_value,      7.99 ns
                                                                                      handshake its acknowledge
system_clock       phy_x_rx_clock   reset   resets.phy_x_hold                         resets.phy_x_sync, last stage phy_x_rx_reset          7.99 ns,
                                                                                                                                            release only
system_clock       phy_x_rx_clock   reset   bus.power_up_reset                        port_x.mac.rx_power_up_sync, last stage               7.99 ns,
                                                                                      port_x.mac.dropped_count.source_reset                 release only
core_clock         system_clock     level   readout.events.commit_gray                readout.events.commit_gray_sync.meta_sync             7.99 ns
core_clock         system_clock     memory  readout.events.memory                     readout.events.memory, handshake                      by the commit
                                                                                      readout.events.any_waiting                            pointer row
system_clock       core_clock       level   readout.events.read_gray                  readout.events.read_gray_sync.meta_sync               7.99 ns
system_clock       <async>          output  resets.phy_reset_n, phy_x_mdc,            phy_x_reset_n, phy_x_mdc and phy_x_mdio pads          7.99 ns
                                            MDIO driver
core_clock         <async>          output  core_running, lane_down                   led pads                                              8.31 ns
system_clock       <async>          output  core_lights                               led pads of LEDs 2 and 3                              7.99 ns
system_clock       <async>          control clocks.reference_trim.phase_direction,     clocks.crossing_pll PHASEDIR and PHASESTEP            7.99 ns
                                            .phase_step
system_clock       phy_x_rx_clock   control port_x.mac.rx_delay.move, .direction,      DELAYF of phy_x_rx_data and phy_x_rx_control          7.99 ns
                                            .load_n
================== ================ ======= ========================================= ===================================================== =============

* Every bound is derived from the shortest periods of the specification, section "Crossing-clock frequency", and ``flow/crossings.csv`` keeps the rule beside the bound. A bound that does not follow its rule fails ``make -C flow test``.
* The reference skew is the phase reference's routed delay to reference_sample less the divided clock's insertion at that register. Within 1.69 ns it leaves 0.38 ns of the VCO period (2.079 ns at the highest crossing-clock frequency) for setup and hold. CLKOS_FPHASE moves the reference in steps of 260 ps, and CLKOS_CPHASE in whole VCO periods.
* A bound of one system period (7.99 ns) on a Gray counter or a two-register level keeps every bit within one cycle of the faster clock, so the reader sees at most one code step in flight. Yosys merges the top bit of a 4-bit Gray count with the same bit of its binary count, so those launch groups also name the binary register.
* A release-only crossing needs no bound on the asserting edge. The release is timed inside the destination domain from the last synchronizer stage. These rows keep the 7.99 ns bound that they had as part of their clock pair. Yosys names the last stage of a reset synchronizer after one of the nets it drives, which is why those groups name a second register.
* The side-buffer bound of 4.15 ns is half of the shortest core period. The skew between core_clock and sclk_right must stay within the other half, and an entry is not written again for two more cycles, so hold has the same margin. The read select is the left grid's slot counter, which the left reference sample feeds.
* The transmit crossing has the same setup margin, 4 UI plus the right-grid phase from a held group register to the ODDRX2F input. Its bound includes one LUT level, the group select, which the right grid's slot counter sets. The quiet gate now sits before the held registers. Each group is held 8 UI less the phase after it is taken.
* The transmit load slots reach the right-side group select from the read-slot register of the core registers. They are constant while running, and they keep the transmit bound.
* The delay-line controls of the right lanes need less than the transmit bound, because DIRECTION is held for a cycle before MOVE rises and a tap step only has to land before the next dwell tick. They keep the 4.15 ns bound. LOADN of the right lanes comes from a register on sclk_right and is not a crossing.
* CLOCK_STATUS bit 1 (system PLL locked) is read without a synchronizer, because the system domain is in reset whenever it is low. It has a static row of its own.
* The grid verdicts are combined in the system register both_grids_good before grid_sync, because a gate in front of a synchronizer can pass a glitch when one verdict rises as the other falls. The structural check found the gate.
* A dual-clock block RAM has no bound, because its words cross inside the block. A word is read only after the pointer that covers it has crossed, so the pointer rows bound it. The sign-off only finds the blocks and their two clocks.
* Each grid's slot_zero flag reaches the other grid's partner_sample within the 4.15 ns of the side crossings. The pairing check also needs the flag to arrive later than the 0.15 ns of skew between the sides plus the hold time, so that the sample at the start of slot 0 still reads the old value. A clock-to-output delay alone exceeds that, and the sign-off reports the early side of every row.
* The reference phase controller holds PHASEDIR for two system cycles before PHASESTEP rises and keeps PHASESTEP high for two, and the PLL acts on the falling edge. The receive delay controller sets DIRECTION three system cycles before MOVE rises and holds MOVE for four. Both rows keep one system period as their bound. A delay move shifts the RGMII sampling point under the receive clock, which the interface specification allows to cost the frame in flight.
* The RST inputs of the CLKDIVF cells are not timed by nextpnr and have no row. The structural check requires them to come straight from a register and lists them.
* The LVDS and RGMII input pads reach only their own IDDR cells, through the DELAYF or DELAYG of the pin. These pin-to-register paths belong to the lane and RGMII budgets, not to this table.

A new crossing gets its own row with its kind. A PLL dynamic-phase input (PHASESEL, PHASEDIR, PHASESTEP) driven from a register is taken as a capture without a clock (``<async>``) by both checks, and a DELAYF control takes the clock of the IDDR behind it, so both fail until their rows exist. A row into ``<async>`` is an output, static, timed or control row.

Structural check
~~~~~~~~~~~~~~~~

``flow/crossing_check.py`` reads the netlist after synth_ecp5 (``make -C flow crossings``, part of ``make ci`` after synthesis) and fails on any of the following.

* A cell type, pin direction or clock that it cannot classify. A clock is traced from the register's clock pin through ECLKSYNCB and ECLKBRIDGECS to a PLL output, a CLKDIVF or an input pad, and the net there must carry exactly one name of the clock plan.
* A launch register, PLL LOCK output or board pad that reaches a D, CE or LSR input of a register, a block RAM or I/O register input, a PLL dynamic input or an output pad on another clock, through any depth of logic, where no row of that clock pair takes both ends.
* A row without a capture reached from its launch clock, which also shows a renamed register before any routing.
* A capture that does not have the structure of its kind (table above).
* A launch or capture pattern of ``.*``.

The check takes 8 s on the board's netlist. ``make -C flow test`` runs it on a small two-clock design whose planted versions must each fail for their own reason: an unsynchronized register, a held value taken on a stray enable, a gate in front of a synchronizer, a second reader of a first stage, a clock from fabric logic and a register stepping a PLL's phase. A handshake group that no synchronizer feeds, a widened row, a renamed capture and an unknown cell type must fail too.

The check shows that every crossing path ends in a listed group with the structure of its kind. It does not show that a Gray counter steps by one code, that a handshake holds the data long enough or that its protocol is correct, that a static value is really constant while it is read, or that a timed crossing meets its bound. The unit testbenches, the Murphi models and the routed sign-off cover those. A data row only shows that the capture depends on the handshake, not that the handshake gates every capture.

Sign-off from the routed delays
-------------------------------

After routing, ``flow/route_dump.py`` runs inside nextpnr and writes every net's routed delay to each of its sinks. ``flow/signoff.py`` then times the routed design on its own and fails place and route on any of the following.

* Hold on every clock. For each register input the earliest arrival from a register on the same clock, launch clock insertion and clock-to-output included, must exceed the capture clock insertion plus the input's hold time.
* nextpnr's own min-delay analysis reports a hold violation. It prints its count only when it is not zero, so we also require its frequency report after routing.
* A clock runs below the clock plan's highest frequency, or the LPF constrains it lower.
* A crossing row finds no capture register reached from its launch clock, or no launch register of its launch group. Its largest delay, from the launch clock pin through the data path to the capture pin plus setup, exceeds its bound. Its skew exceeds its limit.
* A memory row finds no block RAM of its group, or a block whose two ports are not on the row's two clocks.
* A register input reached from another clock belongs to no crossing row.

Seed 1 of the narrowed table (runs/crossings-01-structural.md, RTL of commit 32b53a2) passes all 52 rows, with every crossing endpoint in a listed group, the transmit groups at 3.77 ns, the side buffers at 2.20 ns and the phase reference skew at 0.82 and 0.23 ns. The other three seeds were not run with it.

The sign-off uses the same narrowed rows as the structural check. It assigns an input to a row by its capture group and clock pair, and uses the launch group for the skew, while the structural check also requires the launch group and the structure of the kind.

Clock insertion is the routed delay from the clock's PLL output or pad through the edge clock, divider and DCCA to the register's clock pin. Cell delays come from the Trellis speed-8 database, the widest range of each arc class, which nextpnr's own delays lie inside or within a few picoseconds of. On run 6 our maximum frequency of each clock lies between 0.2 % above and 9 % below nextpnr's, and 19 % below it on the crossing clock's carry chain. The check uses nextpnr's frequency, and ours only as a cross-check.

The skew of a crossing is the launch register's clock insertion less the capture register's, both counted from the crossing PLL. nextpnr gives the clock cells and the global network zero delay, so the measured skew covers only the routes between the PLL, the edge clocks, the dividers and the DCCAs. The spine and branch delays of the two primary clocks and the cell delays of ECLKBRIDGECS, ECLKSYNCB, CLKDIVF and DCCA are not in the figure.

Sign-off results
~~~~~~~~~~~~~~~~

Run 6 (runs/pnr-06-signoff.md, tree of commit 7fd7c94 with the checks of commit b9fef39) placed and routed four seeds.

* Hold is met on every clock of every seed. The worst hold slack is 0.33 ns on the core clock (a block RAM address input) and 0.41 ns on the system, sclk_right and both PHY receive clocks, and nextpnr's own min-delay analysis reports no violation.
* The measured skew between core_clock and sclk_right is 0.15 ns on every seed, sclk_right later. It is the difference of the two feed routes from the crossing PLL, 0.40 ns to the left DCCA and 0.55 ns to the right one, and is well within the 4.15 ns limit.
* The phase reference reaches reference_sample 3.10 to 3.87 ns after the core clock on the left and 5.01 to 5.75 ns after sclk_right on the right. Both fail the 1.69 ns limit on every seed. The reference runs through fabric from CLKOS, while nextpnr counts only 0.40 and 0.55 ns of insertion for the divided clocks, so the figure is as large as the unmodeled global insertion leaves it. The grid's sampling margin is therefore not shown by the routed design.
* The side-buffer, transmit and delay-line crossings stay within 4.15 ns on every seed, the worst being 4.12 ns for the transmit load slots on seed 1.
* Every register input reached from another clock belongs to a listed group. The static-input row fails on seed 4, where the system PLL LOCK reaches resets.phy_b_hold through the power-up hold in 8.92 ns.

Reset domains
-------------

Every domain is asserted asynchronously and released on the third edge of its own clock. The holds are formed on the system clock, and the power-up hold also clears them asynchronously, so a stopped system clock leaves every domain held.

================ ================ ============================================================ ==============================================================
Domain           Clock            Held by                                                      Holds
================ ================ ============================================================ ==============================================================
power-up         system_clock     board_reset_n low, system PLL unlocked                       divider restart controller, soft-reset stretchers, PHY reset
                                                                                               stretch, clock-present flags
system           system_clock     power-up, SOFT_RESET bit 0                                   register bus, system side of the bridge, frequency meter's
                                                                                               window
core             core_clock       power-up, crossing PLL unlocked, either grid not good,       lane receivers, timing unit, trigger path, transmit load,
                                  crossing clock guard tripped, SOFT_RESET bit 1               core registers' status, core side of the bridge
right            sclk_right       same hold as the core                                        right IDDR and ODDR gearboxes
grid (per side)  divided clock    its divider held by the restart controller                   slot counter and verdict
PHY receive A, B phy_x_rx_clock   power-up, receive clock missing, SOFT_RESET bit 2 or 3       RGMII receiver, MAC receiver, frame FIFO write side
================ ================ ============================================================ ==============================================================

* A SOFT_RESET bit is a one-cycle pulse from the register bus. It is stretched to 16 system cycles outside the system reset, so bit 0 also resets the bus that wrote it.
* A receive clock counts as missing when its Gray counter has not changed for 64 system cycles (512 ns). The crossing clock uses the same rule for CLOCK_STATUS bit 3.
* CROSSING_CLOCK_FREQUENCY counts crossing-clock cycles over 125,000 system cycles (1 ms), 40,000 at 40 MHz and about 40,079 on the LHC clock.

Some state belongs to no domain. It has a value from configuration and no reset input, so no reset of the board can change it.

============================================= ====================== ==========================
Register                                      Unit                   Value after configuration
============================================= ====================== ==========================
CLOCK_GUARD bit 0, guard off                  bus                    0
guard verdict, guard_tripped                  monitor                released
previous measurement in band                  monitor                no
last measurement, CROSSING_CLOCK_FREQUENCY    monitor                0
============================================= ====================== ==========================

synth_ecp5 turns these initial values into the flip-flops' REGSET, which the device loads at configuration. In the synthesized netlist all 23 of these flip-flops have REGSET RESET and no reset net. The verdict uses LSR as the synchronous clear from CLOCK_GUARD bit 0, which clears to the same value.

Crossing clock guard
~~~~~~~~~~~~~~~~~~~~

The clock monitor judges each measurement against the fixed band of the specification, section "Crossing clock guard". The verdict is a system register, and board_resets takes it into core_hold beside the crossing PLL lock and the grid verdicts. The core and right resets therefore follow it through their existing rows, asserted asynchronously and released on the third edge of core_clock or sclk_right, and the guard adds no crossing. A trip during a core soft reset keeps the core held after the soft reset's 16 cycles, because both enter the same register.

The verdict also clears the bridge's clock-good input, as a lost PLL lock does. CLOCK_STATUS bit 2 therefore falls in the cycle in which bit 6 rises, and core accesses are refused from then on, some cycles before the held core drops its own ready flag.

The meter's window restarts with the system reset and its first measurement comes 1 ms after the release. A system reset therefore delays the next judgement by up to 1 ms but changes no verdict.

A planted copy that feeds the verdict to core_sync beside core_hold, instead of into it, fails the structural check with three unlisted system_clock to core_clock paths, one into each core reset stage.

PHY reset stretch
~~~~~~~~~~~~~~~~~

phy_a_reset_n and phy_b_reset_n come from one register in board_resets, which the power-up reset clears asynchronously. A counter beside it sets the register PHY_RESET_CYCLES system cycles after the power-up release, 1,250,000 or 10 ms on the board. The count needs 21 bits, since 2^20 < 1,250,000 < 2^21. It starts at 2^21 less PHY_RESET_CYCLES and its carry out sets the register, so no compare is needed, and PHY_RESET_CYCLES may lie from 1 to 2,097,152.

* Counter and register are in the power-up domain, so a system reset during the stretch changes nothing, and while the system PLL is unlocked the power-up reset holds the pins low without the counter.
* The MDIO masters of both ports take the OR of the power-up reset and the running stretch as their asynchronous reset, so their 20 ms start-up wait begins when the PHYs leave reset. The stretch is asserted whenever the power-up reset is and ends on a system clock edge, so the OR cannot glitch.
* The stretch adds no clock and no crossing. The PHY reset output row launches from resets.phy_reset_n.

Verification
------------

The unit test in rtl/top/tests runs both PLL models, the edge bridge, both dividers and both grids in Verilator. In simulation both dividers see the same RST and the same edge clock, and the reference reaches both grids without skew. Two bench options therefore stand in for the board.

* A wrapper around each grid delays its phase reference by a set amount, which plays that side's reference skew.
* The CLKDIVF model starts one named divider one edge-clock period late after RST, which puts the two divided clocks on opposite phases.

The PLL model has no dynamic phase ports yet, so the scan checks move one grid's reference with the wrapper delay instead of REFERENCE_PHASE steps. A delay of 1.5 VCO periods puts that side's rise half a VCO period past its window. The slot numbering stays where it was, so only that grid's own reference check fails and the other grid's pairing check still passes.

The main bench settles in 256 system cycles.

============================================================================ ============================================
Check                                                                        Result
============================================================================ ============================================
both PLLs lock, both grids good within 20 us                                 pass
slot 0 within one core cycle after the crossing edge, right grid alike       pass
grid kept through 50 ppm of drift                                            pass
clock loss drops lock and both grids                                         pass
grid back after the clock returns                                            pass
restart loop exercised (a rejected divider phase)                            pass, 3 rejections in the run
scan set, one grid's reference out of its window, either side                pass, no divider restart, the status bits
                                                                             show the grids' own verdicts
re-arm with scan set clears both verdicts and leaves the dividers            pass
verdicts back 21 to 23 crossings after the grid reset                        pass, 21.67 crossings
status bits back within 23 crossings, the hold and the synchronizers         pass, 26.56 crossings after the re-arm
restart with scan set restarts both dividers once                            pass, RUN after 34 system cycles
restart with scan clear, both grids good again                               pass, one restart
scan set in HOLD or SETTLE, RUN within the settle time, dividers kept        pass, 79 and 23 system cycles
re-arm with scan clear restarts both dividers, both grids good again         pass, one restart
============================================================================ ============================================

For the pairing run the right divider starts late, and the wrapper delays put the reference 1.75 VCO periods after the left slot-0 edge and 2.25 after the right one. The two skews then differ by D = 1.04 ns and the reference lies 0.52 ns inside a window edge on each side, so both reference checks pass exactly when the sides are paired wrongly. A second bench settles in 16 system cycles, shorter than the first verdict, so that SETTLE always ends on the time-out. Each planted fault is a sed copy of the RTL in the build folder.

============================================================================ ============================================
Check                                                                        Result
============================================================================ ============================================
right divider late, both reference checks pass                               pass, before 181 of 363 restarts in 100 us
right divider late, never both grids good, the loop keeps restarting         pass
scan set while that loop runs, RUN within the settle time, dividers kept     pass, 3 system cycles
settle time 16, scan set in the first HOLD cycle, RUN within 25 cycles       pass, 25 system cycles
reference moved by two VCO periods (planted)                                 the position check fails, as it must
grid without the pairing check (planted), right divider late                 both grids come good and the pairing check
                                                                             fails, as it must
controller that leaves RUN on a lost verdict while scanning (planted)        the scan checks fail, as they must
============================================================================ ============================================

The first run of these checks found three differences between the RTL and the interface specification. We kept the RTL and corrected the specification.

* The slot counter leaves its reset in slot 0, and that cycle counts as the first of the 7 that fill the history, so a grid decides 21.67 crossings after its reset is released. The status bits are back 26.56 crossings after the re-arm pulse, well within the 2 us that the scan waits.
* With bit 0 clear, RUN reads the verdicts that bit 1 clears as lost and restarts both dividers once.
* With bit 0 set in the first HOLD cycle and no verdict during SETTLE, RUN follows after the 8 HOLD cycles, the whole settle time and one more cycle, 1,033 system cycles at the build's settle time. The main bench never reaches the time-out because both verdicts come within 23 crossings.

We did not check phase steps through phase_start and phase_steps, a restart during which the crossing PLL loses lock, or the time-out at the build's 1,024 cycles.

The PLL model follows the measured input period and re-aligns its outputs on every input edge. It takes phase = CPHASE - (DIV - 1) + FPHASE / 8 VCO periods, which is our reading of the primitive and is assumed, not measured. The grid's fixed phase must be confirmed on hardware.

Guard and stretch benches
~~~~~~~~~~~~~~~~~~~~~~~~~

Two more benches drive the ports of the modules and judge them against the specification alone. Each check prints PASS or FAIL with its name. A run with +plant makes every check expect a wrong value, and make test fails unless each check that passed then fails. Each bench also has a planted build with one DUT parameter moved by one.

=================================== ================================================ ===================================================
Bench                               Device                                           Planted build
=================================== ================================================ ===================================================
rtl/timing/tests/guard_tb.sv        clock_monitor and board_resets, 62 ms simulated  band of 38,999 to 41,001 counts, both outside edge
                                                                                     checks fail
rtl/top/tests/stretch_tb.sv         board_resets and mdio_master, PHY_RESET_CYCLES   stretch of 199 cycles, the five stretch checks fail
                                    200 and STARTUP_CYCLES 500
=================================== ================================================ ===================================================

The guard bench steps the crossing clock at the meter's window ends, which it takes from the system reset release. An edge count is run a hundredth of a count away from the band edge, so each window measures exactly the count under test.

============================================================================ ============================================
Check                                                                        Result
============================================================================ ============================================
released after configuration, first trip at the first measurement            pass
first measurement 1 ms after the system reset release                        pass, 1,000,000 ns
one measurement outside trips, one inside does not release                   pass
two successive measurements inside release, the core follows                 pass
an inside measurement between outside ones does not release                  pass
39,000 and 41,000 counts inside, 38,999 and 41,001 counts outside            pass
trip 1 to 2 ms after a step out of the band                                  pass, 1.000 and 1.990 ms
release 2 to 3 ms after a step into the band                                 pass, 2.000 and 2.990 ms
a stop of 20 us does not trip, a stop of 30 us or longer trips               pass
trip with a clock loss holds the core until two measurements inside          pass, 2.900 ms after the clock returned
verdict, in-band count and last measurement kept through a system reset      pass
the same through board_reset_n                                               pass
meter window restarts at the system reset release                            pass
core soft reset while tripped ends with the core held                        pass
guard off releases at once and stays off through measurements and resets     pass
guard written back arms for the next measurement                             pass, trips at the next window end
core hold follows the verdict                                                pass
============================================================================ ============================================

The stretch bench measures at the pins, from the fall of power_up_reset to the rise of phy_reset_n and from there to the first frame's mdio_enable.

============================================================================ ============================================
Check                                                                        Result
============================================================================ ============================================
PHY reset held while the system PLL is unlocked                              pass
stretch of exactly PHY_RESET_CYCLES after the power-up release               pass, 200 cycles
MDIO start-up waits its cycles from the end of the stretch                   pass, first frame after 513 cycles
one-cycle board_reset_n pulse gives the whole stretch and the whole wait     pass
system resets during the stretch and the wait change neither                 pass
board_reset_n pulse restarts the stretch and the MDIO start-up               pass
system PLL loss holds the PHY reset and restarts the stretch                 pass
PHY reset low while the power-up reset is asserted                           pass
no MDIO frame before the wait ends                                           pass, MDC runs during the wait
============================================================================ ============================================

The first run of the bench found the specification's trip and release times too narrow. It gave a trip 1 to 2 ms and a release 2 to 3 ms after a step, which hold only while the window that holds the step stays on the old side of the band. A step of 40,000 to 45,000 counts 0.5 ms into a window trips after 0.50 ms, a step of 41,500 to 40,000 counts there releases after 1.50 ms, and a clock that returns at 40 MHz 5 us into a window releases after 1.995 ms. The RTL follows the rule that judges each measurement, so we corrected the figures in the specification (section "Crossing clock guard") and the interface note, and the three checks below test the corrected bounds.

============================================================================ ============================================
Check                                                                        Result
============================================================================ ============================================
trip within 2 ms of a step inside a window                                   pass, 0.500 ms
release 1 to 3 ms after a step inside a window                               pass, 1.500 ms
release 1.975 to 3 ms after the clock returns                                pass, 1.995 ms
============================================================================ ============================================

We did not check that the register bus keeps CLOCK_GUARD through resets, the guard during a phase-reference scan, or PHY_RESET_CYCLES and the start-up wait at their board values.
