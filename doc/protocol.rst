Register protocol and core bridge
=================================

Register access reaches the board over two Ethernet ports that share one 32-bit register bus on the system clock. The system block answers on that bus directly. Every address from 0x010000 up crosses to the core clock through the core bridge, a four-phase level handshake. This note gives the rules that the two Murphi models in ``murphi/`` settled, the values that the RTL in ``rtl/bus/`` uses for them, and what the models leave out.

Register protocol
-----------------

Each port keeps its own sequence state. The rules below are per port.

- A request carries a 16-bit sequence number. A request whose number equals the expected number is executed, and the expected number becomes its number plus one.
- Each port has a reply cache of one entry, the reply to the last request it executed together with that request's source address, source port and number. A request from the same source with the same number is answered from the cache and is not executed again.
- Any other number gets an error reply that carries the expected number. The request is not executed.
- A request with the resync flag sets the expected number to its own number and is then executed like any other. The port also records the number and source of the last flagged request it executed. A flagged request that matches this record and is no longer in the reply cache is a late copy. It gets an error reply with the expected number and is not executed.
- The sequence check, the execution and the cache update are done in one grant of the register bus. A request that a port has received but that has not been granted yet leaves no trace if it is lost, so the host's repeat is still accepted.
- The sequence state, the reply cache and the resync record are kept through a soft reset, so the host can collect the reply to the request that reset the board.
- The two ports are arbitrated round robin between whole requests. Every request is atomic on the bus. The order between requests of different ports is free, so when both ports write one register the last value is that of either port, never a mixture.

A host opens a session with a flagged request, or sends an unflagged one and adopts the number of the error reply. After that it never receives an error reply to its outstanding request while it is the only source on its port.

Two limits follow from the rules and are not checked by the board:

- Only one host may use a port. A second source on the same port takes over the expected number, and the first host can no longer tell an executed request from a refused one.
- A datagram that survives in the network until the expected number comes round to its number again is executed as new. With 16-bit numbers the host must not send 65,536 requests within the lifetime of a datagram.

The register bus holds the SOFT_RESET bits that a port writes under its grant and pulses them only when the port lowers its claim, after its cache update. The system reset follows a pulse of bit 0 two cycles later and clears the request state of both ports, so a request of the other port that waited for the grant never starts and its repeat runs normally. The bus also enters a 64-cycle hold after such a pulse, which the reset ends at once. The reply to the SOFT_RESET write is always cut by the reset, and the host's repeat collects it from the cache.

Register protocol RTL
~~~~~~~~~~~~~~~~~~~~~

``rtl/ethernet/register_protocol.v`` runs the rules above for one port on the system clock. Each state below lasts at least one cycle.

========= ==========================================================================================
State     Action
========= ==========================================================================================
HEADER    take the 12-byte header and latch the source MAC, address, port and UDP length
CLAIM     raise the claim and wait for the grant
DECIDE    repeat, late copy, sequence and request checks, in the order of the sequence rules
GATHER    take the four bytes of the next write word
ACCESS    one word on the host port, held until done, the read data written into the free half
NEXT      request low for one cycle between read words
COMMIT    switch the cache key, header and half, set the expected number and the flagged record, lower the claim
DRAIN     take what is left of the payload
REPLY     send the cached reply, or a sequence error built from the request
========= ==========================================================================================

The RTL adds the following to the model.

- The cache key and the flagged record hold the source address, the source port and the number. The model has one host per port and keys on the number alone.
- The datagram layout, bad requests, blocks of up to 256 words and bus errors in mid-block follow the interface specification, section "Register protocol". The model has single-word requests and no errors.
- The model's atomic "bus grant" rule is the claim and grant of the register bus, round robin between claiming ports and held until the claim falls.
- The model pulses the soft reset in the same step as the cache update. In the RTL the cache update comes first and the bus pulses the reset when the claim falls, one cycle later.
- The reply of an executed request is built in the half of the reply memory that the cache does not use. A reset before the commit leaves the previous reply and key as they were.
- The sequence state, the cache and the flagged record are reset by power_up_reset only. The request sequence is reset by system_reset, and request_ready and reply_valid are low while it is held.
- A request stream that ends before the UDP length promised ends the request as a bad request with the words completed, so the grant is never held forever. The packet layer does not produce such a stream.

Core bridge
-----------

The system side raises ``request`` with the address and data held in registers, the core side answers with ``acknowledge`` and holds its result in registers, and both levels return to zero before the next access. The core side drives ``core_ready``, which is high once the core has left reset and has seen the request low.

The system side treats the core as ready only while the synchronized flag is high, the crossing PLL is locked and the clock monitor sees the crossing clock. The core flag cannot fall while the crossing clock is stopped, because the core reset is released and taken on core clock edges. Without the two system-domain conditions the bridge would keep sending accesses into a frozen core and CLOCK_STATUS bit 2 would stay set. A tripped crossing clock guard counts as a clock that is not good too, so bit 2 falls in the cycle in which bit 6 rises, a few cycles before the core's own flag.

========================= ====================================================================
System state              Action
========================= ====================================================================
IDLE                      new access: error at once if ready is low, otherwise START
START                     wait for the acknowledge to be low, then load address and data and raise request. Error if ready falls or on timeout
REQUEST                   acknowledge high: report done with the core's result and lower request
RELEASE                   wait for the acknowledge to fall, then IDLE. A new access gets an error at once while the crossing clock is lost
DRAIN                     request low for 256 cycles, then IDLE. A new access gets an error at once while the crossing clock is lost
========================= ====================================================================

========================= ====================================================================
Core state                Action
========================= ====================================================================
IDLE                      request low: arm and raise ready. Request high and armed: pulse core_request with the held address and data
BUSY                      on core_done: hold read data and error, raise acknowledge
ACKNOWLEDGE               request low: lower acknowledge, then IDLE
========================= ====================================================================

A normal read of a core register takes 16 system cycles from host_request to host_done in the bridge testbench.

Resets and timeouts
~~~~~~~~~~~~~~~~~~~

Each side has its own synchronous reset, and both sides are idle at reset.

- The core request synchronizer resets high. After a core reset the core must see the request low before it takes one, so a request raised before the reset is never executed after it.
- The system acknowledge synchronizer resets high and the ready synchronizer resets low.
- A system reset drops the request and enters DRAIN. The access in progress gets no done. The core may still finish it once, but no later access starts until the core has seen the request low and finished.
- In REQUEST a low ready flag ends the access with an error only after it has stayed low for 16 consecutive cycles. The core may have armed and taken the request just before its ready flag rose again, and ending at once would report an error for an access that then runs.
- Otherwise an access that gets no acknowledge ends with an error after 4,096 system cycles. The same limit applies to START and RELEASE. A timeout in REQUEST or RELEASE and a lost ready flag are followed by DRAIN.

The values are derived from the longest core access. A momentum read waits at most 32 core cycles for the trigger path, and with the take, the finish and both synchronizers an access lasts at most about 46 core cycles (383 ns). Arming after a core reset takes three core cycles and the ready flag needs two more system cycles.

======================= ================ ========= ===================================================
Limit                   System cycles    Time      Margin over what it covers
======================= ================ ========= ===================================================
Lost ready flag         16               128 ns    4 times the 32 ns from arming to ready at the system side
Drain                   256              2.05 us   5 times the longest core access
Timeout                 4,096            32.8 us   85 times the longest core access
======================= ================ ========= ===================================================

The timeout and the drain are correct only while the core clock runs near 120 MHz or is stopped. The models assume that the crossing-clock PLL loses lock whenever the core clock stops, so the clock always returns with the core held in reset.

What the host sees
~~~~~~~~~~~~~~~~~~

=============================================== ===========================================================
Situation                                       Outcome
=============================================== ===========================================================
Core ready, no reset                            done with the core's result, executed exactly once
Core in reset or not yet ready                  error within 4 system cycles at the bridge, not executed
Access in the first cycles after a core reset   error while the ready flag is not yet seen (about 6 system cycles), otherwise normal
Core reset during the access                    error or done. Done means executed once. Never executed after the error
Core clock stopped during the access            error after 4,096 cycles. Never executed after the error
Crossing clock lost, PLL unlocked or clock gone error within 4 system cycles, also while a release or drain is pending
System reset during the access                  no done. Executed at most once
Access in the first cycle after a system reset  waits for the drain, then normal
=============================================== ===========================================================

An access that ends with an error after the core took it may have taken effect, because the core finished it before its reset or before its clock stopped.

Clock crossings
~~~~~~~~~~~~~~~

========================================== ================ ======================================
Signal                                     Direction        Method
========================================== ================ ======================================
request                                    system to core   request_sync_0, request_sync_1
acknowledge                                core to system   acknowledge_sync_0, acknowledge_sync_1
core_ready                                 core to system   ready_sync_0, ready_sync_1
held_write, held_address, held_write_data  system to core   held from the rise of request until the core has taken it
result_error, result_read_data             core to system   held from the rise of acknowledge until the next access
========================================== ================ ======================================

Every synchronizer flop carries ``ASYNC_REG = "TRUE"``. The held buses are sampled at least two destination cycles after they settle, so their routed delay must stay below one destination period (8 ns). The bridge alone, placed and routed out of context, shows 1.18 ns from system to core and 1.35 ns from core to system.

Core registers
--------------

The core block follows the register map in Data formats. The rules below are what that map leaves open.

- Writes to read-only registers and accesses to unmapped addresses end with an error. SOFT_RESET reads as zero.
- Writes to the window and momentum tables and momentum reads end with an error while RUN is set, because a momentum read takes an engine port of the table. Window reads come from the shadow copy and are allowed while running.
- One staging register holds the last WINDOW_LOW write for every seed. A write to WINDOW_HIGH(i) commits the staged bits with its own to seed i, pulses window_write and updates the shadow copy. WINDOW_LOW(i) reads the committed entry, not the staging register.
- The address decode, the lane select and the write strobe are registered one cycle after core_request, so every access takes one core cycle more than its own step. The bridge holds the address until the next access, which keeps the registered selects valid.
- A lane register read sets lane_select and lane_register and samples lane_read_data three core cycles later, so the lane unit must deliver the data two cycles after the select changes.
- A momentum read pulses momentum_read and waits for momentum_read_valid. After 32 core cycles without it the access ends with an error.
- Resync request, counter clear and relock are one-cycle pulses and read as zero.
- RUN, ORBIT_LENGTH, OUTPUT_DELAY, NEIGHBOR_READ_DELAY, EYE_DWELL, LANE_MASK, the read slots and the window shadow have power-up values and no reset, so they are kept through a core reset. The board then returns to its fixed latency at the next resync without the host loading them again.

Size and timing
---------------

We synthesized each module alone with ``synth_ecp5`` and placed and routed it out of context at 160 MHz (nextpnr-ecp5, static placer, seed 1).

================= ====== ===== ======== ===========================================
Module            LUT4   FF    DPR16X4  Fmax after routing
================= ====== ===== ======== ===========================================
register_bus      869    593   0        166, 157 and 170 MHz on seeds 1 to 3, at 167 MHz
register_protocol 534    520   0        178, 181 and 178 MHz on seeds 1 to 3, at 167 MHz
core_bridge       241    218   0        237 MHz system clock, 319 MHz core clock
core_registers    597    426   48       206 MHz
================= ====== ===== ======== ===========================================

The register_bus and register_protocol rows are from commit a6869f7, synthesized with ``make -C rtl/bus synth`` and ``make -C rtl/ethernet/tests/protocol synth`` and placed and routed out of context at 167 MHz with ``-nowidelut`` on three seeds, one core each. register_protocol also takes 64 CCU2C for its counters and comparators and one DP16KD for the reply data. The new system registers took the bus from 274 to 869 LUT4, most of them in the read multiplexer of 21 new registers. Before the decode was split over two cycles and the sequence checks were registered, the bus reached 120.5 MHz and the protocol 123.9 MHz on seed 1, below the 125 MHz system clock. One register_protocol per port is 534 LUT4 of the 2,200 LUTs and one of the 6 block RAMs that the customer's estimate gives each Ethernet port with its share of the register bus.

The LUT and FF counts of core_bridge and core_registers are from the registered decode and the crossing-clock refusal. Their Fmax figures are from before these changes, and we did not route them again out of context. The refusal in RELEASE and DRAIN added 119 LUT4 to the bridge, most of them in the multiplexer of the system read data. The registered selects removed 425 LUT4 from the register block.

Much of core_registers is the readback of the 46-bit window shadow, kept in distributed RAM because the memory plan has no block RAM for it.

Model checking
--------------

``make -C murphi`` runs both models with rumur, compiled with ``cc -O2 -mcx16`` and two threads, each under a 300 s limit, and fails on an error, a deadlock, a failed liveness property, a cover that is never hit, or a run that does not finish. ``make -C murphi check-broken`` passes only if each broken variant fails.

Register protocol model
~~~~~~~~~~~~~~~~~~~~~~~

Two hosts, one per port, send requests through a network that loses, repeats and reorders datagrams in both directions, holding at most two datagrams per direction and port. Hosts retry at any time. Sequence numbers are modulo 4. Host 0 sends a flagged read, a soft reset and a write of 1. Host 1 starts unsynchronized and writes 2. Port 0 starts with any expected number, port 1 with 0 or 1 so that its numbers never wrap.

The model asserts that every request runs at most once, that an accepted reply belongs to the outstanding request and carries the data of its execution, and that a synchronized host never gets an error reply to its outstanding request. Both hosts can always finish. Covers show that either port can write the register last and that the read of port 0 can land before or after the write of port 1.

It leaves out a second source on one port, wrap-around of the sequence numbers, the datagram layout, multi-word requests and the core bridge behind the bus.

Core bridge model
~~~~~~~~~~~~~~~~~

Each rule is one clock edge of one domain, in any interleaving, with both synchronizers of two flops. Three accesses are issued, with at most two system resets, three core resets and two stops of the core clock anywhere in the run. Each crossing level carries the access it belongs to as a ghost field.

A system-side flag stands for the crossing PLL lock together with the clock monitor's clock-present bit. It falls at any time after the core clock has stopped and rises at any time after it has returned, and the ready flag of the system side is the synchronized core flag qualified by it. The register bus may issue an access during RELEASE and DRAIN as well as in IDLE, and such an access is refused at once while the flag is low.

The model asserts that an access runs at most once, that the core takes it with the address it was raised with, that done means executed with the result of this access, that an error is never followed by execution, that an access issued while the core is ready and undisturbed is never refused, and that no request is raised while the crossing clock is seen lost. Every access can always end. Covers show a done access after a system reset and after a core reset, a refused access, and an access refused in RELEASE or DRAIN while the clock is lost.

The timers are not counted. The timeout and the lost-ready end may fire only while the core can no longer take the request (clock stopped, in reset, or disarmed with the request high in both synchronizer flops), and the drain ends only once the core has seen the request low, or can no longer take it, and both synchronizers show the current levels. These guards stand for the margins derived above. While the crossing clock is seen lost, the lost-ready end in REQUEST may fire at any time, as the RTL's does after 16 cycles whatever the core does. The model leaves out the core register block, the data values, a core that answers more slowly than the timeout, and a PLL that loses lock while the core clock runs.

Results
~~~~~~~

Times are wall-clock times of the verifier with two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - Register protocol
     - 4,561,716
     - 143 to 151 s
     - no error, liveness proved, 4 covers hit
   * - Core bridge
     - 9,074,800
     - 60 s
     - no error, liveness proved, 4 covers hit
   * - Protocol, soft reset clears the sequence state (variant 1)
     - 3,000 to 3,700
     - 1 s
     - request executed twice
   * - Protocol, no resync record (variant 2)
     - 3,100 to 3,300
     - 1 s
     - request executed twice
   * - Bridge, request synchronizer resets low (variant 1)
     - 3,100 to 101,000
     - 1 s
     - access executed twice
   * - Bridge, no drain after a system reset (variant 2)
     - 54,000 to 106,000
     - 1 s
     - address changed under the request
   * - Bridge, ready flag not qualified by the crossing clock (variant 3)
     - 9,200 to 17,900
     - 1 s
     - request raised while the crossing clock is lost
   * - Bridge, refusal in RELEASE and DRAIN without the clock loss (variant 4)
     - 3,300 to 6,400
     - 1 s
     - undisturbed access refused

The broken variants stop at their first error, so their state counts vary from run to run. The core bridge figures are from two runs of the model with the crossing-clock flag, on the commit that added it. The register protocol figures are from the earlier runs, and that model is unchanged.

Counterexamples
~~~~~~~~~~~~~~~

The first four counterexamples were found while the models were written and each changed a rule or a value in this note. The last four are the broken variants, which keep a rule of this note from being dropped unnoticed. Every one has a test description in ``tests/cases/protocol/``.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Fix
     - Test description
   * - Old datagram runs after the sequence numbers wrap
     - limit stated, model starts port 1 low
     - protocol_sequence_wrap.txt
   * - Timeout expires as the core arms, and the access runs after the error
     - timeout far above the longest core access
     - bridge_timeout_before_arm.txt
   * - Immediate refusal on a low ready flag while the core takes the access
     - lost-ready end after 16 cycles
     - bridge_stale_ready.txt
   * - Drain ends with the acknowledge of a stopped core still in the synchronizer
     - drain outlasts the synchronizer, START waits for a low acknowledge
     - bridge_frozen_acknowledge.txt
   * - Soft reset clears the sequence state and a repeat runs twice
     - state kept through soft reset
     - protocol_soft_reset_replay.txt
   * - Late copy of a flagged request runs again
     - resync record per port
     - protocol_stale_resync.txt
   * - Core takes the old request again after a core reset
     - request synchronizer resets high
     - bridge_core_reset_holding_access.txt
   * - New access after a system reset is taken with the old request
     - drain after a system reset
     - bridge_system_reset_holding_access.txt

Two more traces were faults of the bridge model, not of the design. A core reset that no core clock edge saw cleared nothing, so the model now holds the reset for at least one edge. An access issued while the ready flag was still on its way was counted as refused although it had been refused correctly, so the check now treats only an access issued with the flag settled high as undisturbed.

The bridge testbench, ``make -C rtl/bus test``, plays every bridge case. The register protocol testbench, ``make -C rtl/ethernet/tests/protocol test``, plays the three protocol cases on two register_protocol instances and the register bus, with the board's reset block and a register model behind the bridge port. Its ``test-broken`` target plants the cleared sequence state on a system reset, a missing flagged record, a cache key without the source port, a reply built in the cached half, a soft reset pulsed before the claim falls and a grant passed per word, and each makes the testbench fail.
