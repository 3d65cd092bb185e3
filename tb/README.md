The top-level testbench runs the whole board, `l1mu_top` with the behavioural ECP5 primitives of `sim/ecp5`, in Verilator with timing. It drives every LVDS input as a serial 480 Mb/s lane, decodes every output lane back into words, and compares each crossing with the bit-exact model, which is linked into the simulation and called through DPI. Registers and readout are reached only through the two RGMII ports. A PHY model on each port, a network model and a host stack written in C++ stand for the PHYs, the switch and the hosts, and the bench drives nothing but the board's pins.

## Structure

| File | Content |
|---|---|
| `tb_top.sv` | board pins, lane and PHY pin driver loops, output monitor, MDIO line, host tasks and the host procedure |
| `stimulus.cpp` | crossing clock with drift, 30 lane drivers with skew, jitter and injected errors, payloads from the model's generator |
| `receiver.cpp` | output receivers that sample the nine lanes on the crossing-clock grid and find the word boundary |
| `bench.cpp` | table load list, expected outputs from `l1mu::process`, comparison, latency and coverage checks |
| `case.cpp` | case file reader and the tracks of host-visible writes (RUN, table contents) |
| `lanes.cpp` | words as each receiver reads them, their checks, LANE_ACTIVE and LANE_LOCKED per lane and their checks, predicted losses of lock and the lane counters |
| `dpi.cpp` | DPI functions called from `tb_top.sv` |
| `ethernet.hpp`, `packets.cpp` | CRC-32, Ethernet, ARP, IPv4, ICMP and UDP frames, register protocol requests and replies |
| `phy.cpp` | RGMII PHY model with its receive clock, transmit sampler and clause 22 MDIO slave |
| `host.cpp` | network model, host of each port with the register protocol client, readout receiver |
| `scenario.cpp` | both ports with their networks and hosts, protocol scenarios, two-port races and background requests |
| `readout.cpp`, `bench_ethernet.cpp` | record check against the model's rows, readout and port counters at the end of a case |
| `ethernet_test.cpp` | self-test of the Ethernet side against a stand-in board written from the interface specification |
| `run_cases.py` | runs every case as its own simulation process in parallel and prints one line per case |
| `coverage_summary.py` | RTL line coverage of every file from the merged Verilator coverage of all cases, against the list of unreachable lines |
| `trim.hpp`, `trim.cpp` | host scan of the reference phase and its arrival check, receive delay moves and the frames they may cost |
| `procedures.cpp` | host procedures through both ports (receive delay centring, frame FIFO fill, SEARCH_CONTROL against RUN), crossing-clock period changes and the check of the PHY reset stretch |

## Host procedure

The host works as a board's host would, through the register map of the note "Data formats" and the register protocol of the interface specification, on Ethernet port A unless the case says otherwise.

1. Release `board_reset_n`. Resolve the board's address on both ports with ARP, check the ARP reply, and send one ICMP echo on each port. Wait until CLOCK_STATUS shows both PLLs locked, the core ready and the grid phase good. Check BOARD_ID and GEOGRAPHIC_ADDRESS.
2. Write ORBIT_LENGTH and EYE_DWELL (4 crossings unless the case says otherwise), then the READOUT registers, so records flow from the first accept on.
3. Clear RUN and load the window and momentum tables from the load file that the model writes (`tables.txt` in the case's output folder), in block writes of up to 256 words. The window part ends with the SEARCH_CONTROL write, so CHARGE_WINDOWS is set or cleared with the tables, while RUN is still clear.
4. Wait until every driven lane is locked.
5. Read each lane's arrival a from LANE_STATUS and write its read slot r, ports A and B serving alternate lanes at the same time. For the fast-command lane, 4r lies 2 to 5 unit intervals after a, which fixes the reference time. A data lane gets the slot whose distance d = (4r - a) mod 12 is farthest from the margin limits 2 and 10, so a later eye search that moves its word by one unit interval cannot raise a margin error. The host does not hold a front-end lane's read point to R + 1 core cycle, which the early tap needs, so a case that puts the fast-command word earlier than the default 8.5 UI keeps its front-end skews low enough (`fast_command_lock_alignment`). With `fast_command_arrival` set, the fast-command arrival read here must equal it, or `register` fires.
6. Send RESYNC on the fast-command lane, wait for CORE_STATUS to show the counter set and no resync in progress, and wait for the lanes to be active.
7. Clear the counters, set RUN, and run the case's events while polling LANE_ACTIVE.
8. At the end, check that the error counters and WORD_ERRORS of every lane that no event touched are zero and that those lanes are still locked, check COMMAND_ERRORS against the bench's count since the last clear, wait until no record has come for 20 us, read DROPPED_RECORDS and RECORDS_WRITTEN, and read PORT_STATUS and the frame and burst counters of each port through that port. Each lane's six registers come in one block read, alternate lanes on ports A and B at once, and each port's eight words from PORT_STATUS to BURSTS_UNFRAMED in one block read.

### Table load

The load file's SEARCH_CONTROL value comes from the tables. `charge_windows = 1` builds the model's default tables with one window set per charge, or overrides the value of a `table_file`, and the model searches with the same setting. A SEARCH_CONTROL write between runs goes through `table_write SEARCH_CONTROL <value> <error>`, so the model's copy of the tables follows it, and `expect_table SEARCH_CONTROL` reads it back against that copy.

Most cases load only the momentum words that the crossings of their run address. Every other word stays zero in the board and in the model's copy, so the comparison is still exact, but a crossing whose words were not loaded gives no candidate. At full length `table_load_running` and `smoke` load all 65,536 momentum words and the 128 window words. In CI `table_load_running` loads the 22,171 nonzero momentum words, which is the whole table because the others read zero after configuration in the simulation.

A table word costs about 0.21 us of simulated time through the register bus and the core bridge, and a block write about 3.3 us more, the time of a single access (fitted to three loads of 17 to 129 blocks in the CI run at 2d444a4). A full load therefore takes 13.8 ms, and the used words of a case at one muon per crossing lay so far apart that loading them took 4 to 5 ms, five times the rest of a CI case. We cut it in three ways.

* The crossing at which RUN is set follows from the load time, which follows from the words loaded. The bench estimates that crossing from the load's blocks and words, the lock and the calibration, repeats the estimate four times, and loads the words of the crossings from that estimate to the end of the run, widened by an orbit and 400 crossings on both sides. RUN comes one to a little over two orbits after the resync, which the margin covers. When RUN is set outside the loaded span, `statistics` fires. An orbit of 250 to 301 crossings leaves a margin shorter than the estimate's error, which at 251 crossings put RUN 5,000 crossings before the estimate with the 800 us budget and 830 after it with 300 us, so those cases load for 300 us (`table_budget_us`) with a margin of 2,000 crossings (`table_margin_crossings`).
* On a lossy network the host repeats a register transfer one `host_timeout_us` after its request whenever the request or the reply was lost. With q = 1 - (1 - `network_loss`)² lost attempts, the estimate adds q / (1 - q) timeouts for every transfer that the host waits for before RUN, and half of `network_reorder_us` for every reordered request or reply. These transfers are 12 of power-up and set-up, the table blocks, and 67 after the load, where the calibration's 60 on both ports count as if they ran in turn. The margin grows by four standard deviations of the repeats.
* Neighbouring words share a block, and the gap limit (0 to 255 words written as zeros between them) that gives the shortest load is chosen.
* In CI the load has a budget of 800 us (`table_budget_us`, 1,600 us in `smoke`). Each seed first gets its most used block, and then the blocks with the most uses per microsecond follow until the budget is spent. The log gives the share of the span's momentum uses that the load covers. In the CI run at f1c12c6 it was 18 to 25 % in the cases at one to two muons per crossing, 30 % in `quiet_lane_lock`, 33 % in `smoke` and all of it in `edge_seeds`.

## Stimulus

* The crossing clock has a nominal period of 25 ns (`period_ps`) and a sinusoidal period wander of 20 ppm over 2,500 crossings. The oscillator runs at 125 MHz with an offset of `oscillator_ppm` (0 by default), and the system clock follows it through the system PLL.
* Each lane sends word n at the edge of crossing n plus its skew, which is given in unit intervals and may include whole crossings. Front-end skews are drawn from 0 to 6 UI, neighbor lanes arrive 3 crossings plus 0 to 11 UI later, and the fast-command lane has a skew of 8.5 UI. Every bit edge gets up to 8 ps of uniform jitter.
* Neighbor lanes carry the border pads of crossing n in the crossing they would reach us from a real neighbor, and mark the BC0 of the crossing they carry.
* The fast-command lane carries BC0 at orbit position 0, L1A every `l1a_interval` crossings, and RESYNC or EVENT_COUNTER_RESET when the case asks.
* Errors are injected per lane: bit flips on a chosen word, on the next BC0 word or a word at a fixed distance from it in successive orbits, or on the fast-command words of the next accepts, a shift by whole crossings, a phase step, a drift, a stopped lane, and a lane held high or low for a number of words. The crossing clock can be stopped for a number of crossings, which holds every input pin low.
* A drift moves a lane's bits one unit interval later from its next word, as a sampling point that drifts over the bit edge by more than the jitter reads one bit twice. A phase step of any size does the same for its own size. When a step carries the pin back over bits already driven, those bits are left out and the pin holds the bit before.
* `clock_period` moves the crossing clock's nominal period to a new value, at once or linearly over a number of crossings, from the next crossing the stimulus builds or a given number of crossings later. Every lane follows, because a word's twelve bits divide its crossing.
* A stopped lane holds its pin low from the next crossing edge until it is started, and then relocks. A held lane keeps its timing and sends its level in every bit of a number of whole words from its next word boundary, 0xFFF or 0x000, and sends its words again from the word after.
* Words that a stopped or held lane does not send are given to the generator's inputs as zero pads.
* A toggled payload bit of a front-end lane reads 1 on odd crossings and 0 on even ones from the lane's next word on, beside the generator's other pads. It goes into the generator's inputs, so the model searches with it like any other pad. The table load was chosen from the pads before the toggle, so a candidate that the toggled pad creates may address a momentum word that was not loaded and then gives no candidate, on the board and in the model alike.
* With `pattern_every = k`, every k-th crossing carries the pads of the next `pattern` line alone, in turn. A line holds groups `<seed> M1 <offsets> M2 <offsets> [M4 <offsets>] [M5 <offsets>]` split by `;`, with offsets from the seed's projection. M3 fires at the seed, and M4 and M5 at their projection unless the group names them. Offsets past our own pads go to the neighbor quadrants, so they reach us on the border lanes.

## Lane word checks

A locked lane checks every word against the frame bit it expects, which toggles from the value taken at lock, and against a marker expected exactly at position 0 of its own orbit count. A word also fails when the two words before it both failed these own checks, so a stuck input fails every word, orbit position 0 included, and the lane delivers again from the second word after the input returns. A failing word reaches the search, the border outputs, the rows and, on the fast-command lane, the command decode as zero. The bench therefore compares every crossing with the words that each lane reads, not with the words sent.

### Words as a receiver reads them

The stimulus records each lane's regimes, the runs of slots in which it drives at one skew or holds its pin low. Bit b of the word of crossing n is stream bit 12 n + b, and a regime of total skew T starts it 12 n + T + b unit intervals after the first crossing-clock edge. A receiver locked on a regime reads the middle of each bit as that regime placed it, so the word it reads for crossing n is the pin level at 12 n + T + i + 1/2 for i = 0 to 11, whatever regime drives the pin then.

* Inside its own regime the lane reads the words sent, with their injected flips.
* After a drift, or any step later by whole unit intervals, the lane reads each word with its low bits taken from the end of the word before, which the model's `slipped_word` gives. With the sparse pads of a front-end or neighbor lane nearly every such word fails (over 3,400 an orbit in the model's test), so the lane passes the default LANE_ERROR_LIMIT of 2,047 within an orbit of its own count. The few words that pass go into the search with their wrong payload, as on the board.
* After a shift by whole crossings the lane reads the words of earlier crossings, and its markers arrive at the wrong count.
* A sample within 0.05 unit intervals of a bit edge is not predictable with 8 ps of jitter. A compared crossing at which an active lane may deliver such a word fires `bench`, so a fractional phase step needs `compare 0` until the lane has relocked.

Each word is then checked with the model's `check_locked_word`, with the frame bit of crossing n expected to be n mod 2 and the marker expected at orbit position 0, and `delivered_payload` gives the payload. The chain rule takes the own checks of the two words before, read on the same regime. Where one of them may read either way, the word may pass or fail. PARITY_ERRORS follows the model's `parity_error`, which counts a marker that disagrees with the marker expected at the word's position, and FRAME_ERRORS the frame check alone, so both count the own checks. WORD_ERRORS and the error limit count the chained words as well.

### LANE_ACTIVE per lane

The bench follows each lane's state inside the design and feeds the model the state of every crossing, so it assumes no value held between the host's sparse reads. The host's reads, the records' lane masks and the causes the bench predicts then check that state instead of giving it.

* The bench records `lane_active` and `lane_locked` of the top at every change. At the end of every grid slot 0 outside a core reset, the edge at which the header history writes its row, it also takes `lane_active` with the crossing counter.
* A grid crossing with the counter set belongs to the crossing of that orbit position nearest to where the last such grid crossing lay, about four crossings after the edge. Without the counter, grid crossings follow one another.
* A crossing takes a data lane's levels from grid slot 0 of its grid crossing, where the early tap reads its word, to the end of grid crossing n + NEIGHBOR_READ_DELAY, where the search tap reads it. The fast-command lane's level is the one of the grid slot 2 that decodes its word, the one before the grid slot 0 sample that takes the counter's new value, from two core cycles before that sample to one. A lane that changes inside that span may deliver either payload to the search.
* The border words load from the early tap alone, so a front-end lane's payload in them takes the lane's levels from a core cycle before grid slot 0 of grid crossing n to the end of its grid slot 2, the three cycles in which the early tap holds the word. A lane that changes there may give the border words either payload, each word whole, and the search the payload of its own span.
* A locked lane reads its pins as locked on the regimes that drove them between its last loss of LANE_LOCKED and its new lock.
* The netlist keeps these names of the top, so netlist runs follow the design in the same way.

We chose the design's levels at every change over one sample per crossing because the early and search taps of one crossing read in different grid crossings, and a sample per crossing would have to assume the level held between them. The grid slot 0 sample gives the header's value and the crossing number that the record check uses.

A crossing that the design has not reached yet, or never reached because the core clock stopped, takes its state from the host's reads as described at the end of this section.

#### Checks of the lane state

| Check | Fires when |
|---|---|
| `readout_record` | a record's lane mask differs from the header value taken at its crossing |
| `lane_active` | a host read of LANE_ACTIVE is none of the values that the design held between the request leaving the host and the reply reaching it, the span in which the register read takes its one core cycle |
| `lane_active` | a lane's LANE_ACTIVE changes in the design outside every window of a known cause, each widened by two crossings |

The windows follow the causes the bench knows, and the design's return to active ends them.

| Cause | Window |
|---|---|
| power-up | up to the lane's first active level |
| resync (not the fast-command lane) | from 20 crossings before the resync, with the loss within 200 crossings after it, until the lane is active again, at most two orbits and 200 crossings. A lane that returns from an earlier loss and leaves again in those 200 crossings stays in the window until it returns from the resync's loss |
| core reset | from its assertion, with the loss by 12 crossings after the release, until the lane is active again |
| relock write, started lane, predicted loss of lock | from the write's request or the checked word, with the loss within 12 crossings of the write's reply or the word, until the lane is active again |
| LANE_MASK bit change, LANE_CONTROL write, the calibration's read slots included | from the request to 12 crossings after the reply. The change itself reaches the gate in any core cycle, and the crossings whose early or search span holds it take either payload there, the border words each whole (section "LANE_ACTIVE per lane") |

A core reset takes effect at the first core clock edge while it is asserted, so a stopped crossing clock holds the loss until the core clock runs, shortly before the release. A cause whose loss does not come in time ends 12 crossings after it.

The bench does not predict the lag mismatch rule. A loss of LANE_LOCKED outside every window, up to four crossings after the check of the lane's BC0 word, is taken as that rule. It is counted and named in the case log, and the lane's return to active is taken with it. In the CI run `lossy_network` shows three of them before the resync. The calibration moves read slots, the repeated requests put the resync more than two orbits after those writes, and lanes 5, 13 and 22 leave lock by the rule and relock. At full length `command_drops` shows two on lanes 2 and 3 before its resync, whose cause we have not traced.

The case log gives the number of lane changes and of losses by the lag mismatch rule, and for every relock request the time from its request to the lane's loss of lock, to LANE_LOCKED and to LANE_ACTIVE.

The early tap reads a crossing's word D grid crossings before the search tap, so a lane that changes state between the two reads delivers the word to one tap and zero to the other. The bench therefore builds the sorter words and the rows' search taps from the payloads of the search span, and the border words from those of the early span: each front-end lane contributes its own bits to the five border words (the model's `pack_neighbor_output`), and every combination of the contributions that the early taps may deliver gives one set of border words. A lane that changes at its early tap therefore allows either whole border word, the one of the gate before and the one of the gate after, but no word whose bits come partly from each, and the parity and marker of every word are checked on the pins as before (`output_bc0`). `border_gate_tear` masks and unmasks lane 0 40 times while its pads fire at 30 %, and relocks lane 12, whose gate opens in the cycle after the neighbor load slot. `border_relock_together` relocks eight border lanes at once, and they return at the end of grid slots 0, 1 and 2 of one grid crossing. With `search_word` gated by `active_gate` in a copy of the lane receiver, so that the search tap follows the gate in every cycle, the case fails `compare` at orbit position 3559 after both returns and `readout_record` on the rows of those crossings.

| Planted fault | Case | Fires |
|---|---|---|
| `corrupt_lane_header = 6`, lane 6's bit of every header value flipped | `frame_bit_flip` | `readout_record` on every record's lane mask |
| `corrupt_lane_read = 6`, lane 6's bit of every host read flipped as the check sees it | `frame_bit_flip` | `lane_active` on every read of LANE_ACTIVE |
| `corrupt_windows = 1`, the windows of predicted losses left out | `lane_drift` | `lane_active` on lane 11's trip and on its return |

#### State from the host's reads

Where the design has not been followed, the bench takes each lane's state from the host's reads, bounded by the causes that can change it.

* A run of equal reads holds its value from the end of its first read to the start of its last one.
* A lane changes state only inside a window of a known cause. A resync holds every lane with a deskew buffer out of service until its next BC0 after the counter is set, so its window runs two orbits and 200 crossings, or up to the first read after it that finds the lane active. A core reset, a relock write, a started lane and a predicted loss of lock open a window up to the first read that finds the lane active. A LANE_MASK bit that changes, or a LANE_CONTROL write, opens one up to the next read.
* Between two runs that differ the lane may be in either state inside those windows, or over the whole gap when none lies there.
* Inside a window the lane may be in either state however the reads around it agree, so a lane that trips and returns between two reads is covered. A window that makes the lane leave lock holds one loss and one new lock, so two reads of it inactive in between pin it inactive, unless another loss lies between them.
* A lane that may be active reads its pins as locked on the regime of its last lock. That regime changes only where the lane may have been inactive, and for certain after a stretch in which it was read inactive or certainly left lock.

A crossing takes every state that its lanes may have, and every combination of the distinct payloads that they may deliver gives one expected vector. More than 4,096 combinations leave the crossing unpredictable, which fires `bench` where it is compared.

### Predicted losses of lock

For every lane with flips, held words or more than one regime the bench follows the lane's count of failing words from each position 0, over each flipped or held word and the two after it, which the chain rule may fail, in the lane's state at the moment it checks each word. A lane passes the limit on the word that takes the count above LANE_ERROR_LIMIT, whose value follows the host's writes with a margin of ten crossings. The fast-command lane passes it without a trip while RUN is one. A marker missing at position 0 in two successive orbits is a lock loss by the marker rule. The lag mismatch rule is not predicted. A loss opens a window from the checked word until the design shows the lane active again, and the count restarts after it. Where the design has not been followed, the window runs to the first read that finds the lane active at least 12 crossings later.

A locked lane checks its words whether it is active or not, so the counts follow LANE_LOCKED in the design, taken a crossing either side of the word's check. Least counts take words that fail under every regime the lane may be locked on, while it is certainly locked. Most counts take every word that may fail while the lane may be locked. A lane that is locked but inactive, late or masked, is bounded like any other. The timing unit counts a failing fast-command word only from an active lane, at the grid slot 2 that decodes it. Where the design has not been followed, LANE_ACTIVE stands for LANE_LOCKED. The counters then lie in the following ranges, with eight crossings of lane pipeline on both sides of the clear and the read.

| Register | Least | Most |
|---|---|---|
| FRAME_ERRORS, PARITY_ERRORS, WORD_ERRORS bits 0-15 | words checked after the clear's reply and before the read's request | words checked from the clear's request to the read's reply |
| LOCK_LOSSES, WORD_ERRORS bits 16-31 | certain trips and losses in that span | possible ones |
| COMMAND_ERRORS bits 0-15 | fast-command words that fail while the lane is certainly locked and active | those that may fail while it may be locked and active |
| COMMAND_ERRORS bits 16-31 | crossings with the fast-command lane certainly inactive | crossings with it possibly inactive |

The span starts at the last counter clear (CORE_CONTROL bit 2) or core reset before the read. COMMAND_ERRORS counts at every grid crossing.

Where the design has not been followed, the prediction reads the lane states that its own windows shape, so it runs again until it finds the losses whose windows it ran with. Where it has, the states come from the design and the windows only check them, so the planted `corrupt_windows = 1` fires `lane_active` alone (section "LANE_ACTIVE per lane").

### Fast commands

The timing unit decodes the fast-command word that lane 29 delivers, so an L1A in a failing word or in a crossing with the lane inactive is lost, and a slipped word that passes decodes its shifted bits. ACCEPT_COUNT, the accepts that records are matched to and the spy rows' L1A and SPY_TRIGGER bits follow the decoded words. Such an event sets a pending flag that the next queued accept takes into its record as error flag bit 5. A record's flag must be set when a dropped command word or a crossing with lane 29 inactive certainly lies after the accept sent just before its own, and clear when none may lie after the previous matched record's accept. An accept passed over may have taken the flag with it, so events before it leave either value allowed, and so does a lane 29 that may have been either. The first record checked looks back to the last counter clear. A counter clear or a core reset clears what came before it.

## Ethernet ports

### PHY model

Each PHY drives its receive clock at 125 MHz with its own offset (`phy_ppm`, +50 and -50 ppm by default) and a sinusoidal wander (`phy_drift_ppm`, 10 ppm over 500 us by default). It changes the data at its internal edge and puts the clock edge 2 ns later on the pins, as an RGMII-ID PHY does (figure assumed), so the board sees data centered on the clock. Rising edges carry the low nibble and RX_DV, falling edges the high nibble and RX_DV. Frames get seven preamble bytes, the SFD, padding to 60 bytes and the FCS, with at least 12 idle bytes between frames. A PHY whose reset pin is low drops the frames given to it.

The transmit pins are sampled on both edges of the board's transmit clock, `phy_transmit_delay_ps` after the edge (0 by default, because the board shifts its forwarded clock by 1.75 ns). Every change of a data or control pin closer than `phy_setup_ps` before or `phy_hold_ps` after a sampling point fires `phy_timing` (1.0 ns each, assumed figures). The simulation has no pad or board delays, so the check covers the clock phase that the RTL chooses and not the I/O timing budget. Each frame from the board must have exactly seven preamble bytes and the SFD, 64 to 1,522 bytes with a good FCS, no TX_ER, and 12 idle bytes before it. A system reset may cut the frame that the board is sending, so a malformed frame that ends within 100 ns after the system reset's assertion, which the bench sees inside the design in RTL runs, is counted as cut and does not fire.

The MDIO slave answers clause 22 reads and writes at PHY address `phy_address` (-1 answers every address) with registers 0, 1, 2, 3, 4 and 9, and records every write. It drives the line 100 ns after the rising MDC edge and checks a 32-bit preamble, the start and turnaround fields, an MDC period of at least 400 ns with 160 ns high and low, and 10 ns setup and hold of the board's MDIO. At the end of a case the writes must advertise 1000BASE-T full duplex in register 9, no 10 or 100 Mb/s abilities in register 4, and restart auto-negotiation with auto-negotiation enabled in register 0.

`phy_stop` stops a receive clock, at once or a given number of bytes into the next frame, and restarts it. The cut frame is lost to the host, and the board must count it in FRAMES_DROPPED.

`phy_stop_preamble` stops the clock a given number of bytes into the next frame's preamble. The PHY drives RX_DV low as the clock stops, but no edge takes it, so the count depends on the stop's length.

* A stop shorter than the 64 system cycles (512 ns) after which the board's clock-present flag falls leaves the receive domain running. The restarted clock shows RX_DV low after preamble alone, and the MAC counts the burst in BURSTS_UNFRAMED.
* A longer stop lets the flag fall, and the receive reset counts the burst in FRAMES_DROPPED, as the note "Ethernet ports" states for a burst still in its preamble.
* The bench expects the count from the length and refuses a stop of 450 to 650 ns, which could end either way.

`phy_fault` sends the host's echo request once more with a fault, ahead of the frames queued in the PHY. The faults follow the receive rules of the note "Ethernet ports", section "MAC".

| Fault | Frame on the pins | Board must |
|---|---|---|
| `fcs` | bit 0 of the first FCS byte flipped | drop and count |
| `error <byte>` | RX_CTL low in the second half of that frame byte, which is RX_ER | drop and count |
| `length <bytes>` | frame cut or padded with zeros to that length with its FCS, which stays good | keep from 64 to 1,522 bytes, else drop and count |
| `cut <bytes>` | RX_DV falls after that many frame bytes | drop and count |
| `preamble <bytes>` | that many preamble bytes before the start delimiter | keep |
| `delimiter <byte>` | that byte in place of the start delimiter | skip and count in BURSTS_UNFRAMED |

Several faults may go on one frame. At the end of a case with faulty frames, the host must have exactly one echo reply for the session's request and one for each kept frame, FRAMES_DROPPED must count the dropped ones on top of the cut ones, and BURSTS_UNFRAMED the skipped ones.

### Network and hosts

The network model carries frames in both directions with a latency of 0.5 us and loses, repeats and reorders UDP frames with the case's probabilities (`network_loss`, `network_repeat`, `network_reorder`, zero by default). Reordered and repeated frames come up to `network_reorder_us` later. ARP and ICMP frames are never disturbed. Readout datagrams that the network loses are recorded by their sequence numbers.

Each port has its own host (MAC 02:00:00:00:00:1p, IPv4 10.76.9.(100 + p), UDP port 40000 + p). The register protocol client keeps one request outstanding and follows the interface specification.

* It opens the session with a flagged request, and from then on numbers its requests from the expected number of the last reply.
* It repeats a request with the same number after `host_timeout_us` (150 us) without a reply.
* It takes only the reply whose number is that of its outstanding request, and counts the others as stale.
* On a sequence error reply it sends the request again under the expected number that the reply carries. A sequence error for the outstanding request of a synchronized host fires `reply`, unless `sequence_errors = 1`.
* A reply to the outstanding request must carry the reply flag, the request's RESYNC flag and address, a count no larger than the request's (equal when done), one data word per word completed for reads and none for writes, and the request's number plus one as the expected number.

Background requests (`traffic`) alternate a six-word block read of the system block, which must always succeed with BOARD_ID and the geographic address, and a read of CORE_STATUS, which may end with a bus error while the core is down.

Scenarios send raw datagrams with chosen numbers and take their replies before the client sees them.

| Scenario | Requests and outcome |
|---|---|
| `soft_reset_replay` | flagged read n, SOFT_RESET bit 0 as n + 1 with its reply dropped, port B reads SCRATCH as zero and writes a marker, the repeat of n + 1 gets the cached reply, the repeat of n a sequence error with n + 2, and n + 2 reads the marker |
| `stale_resync` | flagged write n to SCRATCH, writes n + 1 and n + 2, the late copy of n gets a sequence error with n + 3, and n + 3 reads the value of n + 2 |
| `sequence_wrap` | flagged read 65,534, then 65,535, 0 and 1, each answered with the next number modulo 65,536 |
| `race_register` | port A writes SCRATCH 20 times while port B reads it 20 times (B reads only values A wrote, in order), then both write it 20 times, and SCRATCH ends at the last write of one port |
| `race_block` | both ports write all 128 window words in one block at once with different patterns, the table reads back as one port's block, and port A writes the model's window table back |

The old-datagram case of the protocol note (a copy that survives 65,536 requests) is a stated limit and is not played.

### Readout check

A readout receiver listens on the port that `readout_port` names (A by default) at MAC 02:00:00:00:01:00, IPv4 10.76.9.200 and UDP port 50100, which the host writes into the READOUT registers. Each datagram must come from the board's port address and UDP port 50002, carry 1 to 8 records of 168 bytes, and have the next sequence number. A missing sequence number must be one that the network lost, and the numbers start again at zero after a system reset.

The numbers of each system reset form a run, which is checked for gaps alone. In RTL runs the bench sees every assertion of the system reset inside the design and names a datagram's run by the time its last byte left the board. A datagram that the network holds across a reset (`delay_datagram`) then goes back to its own run, even when the new run has passed its number before it arrives. The netlist has no such signal, and there a number seen again with another payload opens a new run, which a datagram delayed across a system reset breaks. With the planted `corrupt_readout_runs` the RTL runs use that rule too, and `readout_late_datagram` fails `readout_sequence` and `readout_record`.

The board numbers its datagrams in sending order and the network may reorder them, so the check takes the records in run and datagram number order, which is accept order. A datagram that arrived before RUN was set left before it, and so did every datagram numbered below it. Their records are counted and not checked. The last of them belongs to the latest accept of its orbit position sent before it arrived, and matching starts after that accept. A last record with the counter-not-set flag names no position, and matching then starts at the resync before RUN. Matched from that resync in every case, the first record checked took an accept answered before RUN whenever the two shared an orbit position, as accepts one an orbit do, and every later record of that position came one accept early. Records with the counter-not-set flag (a resync or a restart) are counted, not matched, and stand for accepts passed over without being drops. Every other record is matched, in order, to the first accept sent after the previous record's accept whose orbit position equals the record's crossing field. The accepts passed over are records that the board dropped. They must equal the gap in accept numbers and set error flag bit 3 of the record, unless an EVENT_COUNTER_RESET, a core reset, a system reset or a clock loss lies between. A system reset flushes the records committed before it ends, so the bench allows the gap within 25 us of a system reset that a scenario sent or that it saw in the design. A datagram lost from the end of a run therefore shows neither as a gap in numbers nor as a gap in accepts, and the bench does not see it. At the end, DROPPED_RECORDS must lie between the accepts passed over and that number plus the accepts left without a record.

Each row of a record is compared with the row that the model's `readout_row` builds from the payloads that the lanes deliver at the crossing and the model's outputs, for every combination of lane payloads, RUN and table contents possible at that crossing, as for the output lanes. Within two orbits after a resync a lane or an output of a row may also read zero. Rows of crossings outside the compared spans are not checked. The header's lane mask must equal the LANE_ACTIVE value that the design held at the end of grid slot 0 of the crossing (section "LANE_ACTIVE per lane"). Where the design has not been followed, it must be one of the values possible at the crossing, except near a resync.

The rows carry the border words as the transmitters load them and the sorter words as they leave, so at the end of the case the transmit payloads of every matched record's row, bits 300 to 389, must also equal the words that the output receivers read on the pins for that crossing, wherever the receivers decoded it (compared or marker spans), and `readout_transmit` fires on each that differs. Where a lane's gate changes at the early tap, the model's rows allow either whole border word, and only this check holds the row to the word that was sent. The planted `corrupt_row_transmit = n` flips bit 300 of the first n rows as this check sees them, and `checker_self_test` fails `readout_transmit` with it.

L1A commands go out every `l1a_interval` crossings, 397 by default, so every case carries a readout at about 100 kHz. `l1a_mean` draws random spacings of at least `l1a_minimum` crossings instead.

### Resets of one domain

| Domain | How the pins reset it alone | Case |
|---|---|---|
| System | SOFT_RESET bit 0 | `system_reset`, `soft_reset_replay`, `first_cycle_system` |
| Core | SOFT_RESET bit 1 | `readout_reset_flush`, `read_slot_power_up`, `first_cycle_core` |
| PHY receive A, B | SOFT_RESET bit 2 or 3, or a stopped receive clock | `phy_receive_reset`, `frame_fifo_side_reset`, `first_cycle_phy` |
| Right side | not alone, it is reset with the core | `readout_reset_flush`, `clock_loss` |
| Core with the right side, crossing PLL unlocked | stopped crossing clock | `clock_loss`, `first_cycle_core` |
| Power-up | not alone, only with `board_reset_n` | every case at its start, `board_reset_pulse` |

A request sent from the pins cannot be placed in a chosen system cycle. Each reset case therefore keeps requests flowing on the other port through the reset and the release, and sends the next request of the host procedure as soon as the reset's reply is in. The exact first-cycle outcomes of the core bridge are tested in its unit testbench.

### First cycle after a reset

The `first_cycle` events place a transfer at a domain's own port in the first cycle after the domain's release. The bench watches the synchronized resets (`system_reset`, `core_reset`, `phy_a_rx_reset`, `phy_b_rx_reset`) and the read-side commit pointer of each frame FIFO in the design's hierarchy, so the events run in RTL only and fail with `bench` on the netlist. Background requests must be off during them.

| Domain | Port | How the transfer is placed | Outcome checked |
|---|---|---|---|
| PHY receive A, B | RGMII receive pins | The PHY holds a BOARD_ID read while the other port writes SOFT_RESET bit 2 or 3, and starts it at the release, so its first nibble with RX_DV high is sampled at the first rising receive clock edge after the release edge. | read answered without a repeat, FRAMES_RECEIVED up by one and FRAMES_DROPPED unchanged, read through the other port |
| System | read side of the frame FIFO, where the commit pointer arrives | Both PHYs hold their frames, a BOARD_ID read on this port and a SOFT_RESET bit 0 write on the other, and start them a chosen time apart. Each attempt finds the system cycle in which the read's commit pointer reached the read side, counted from the release, and the next attempt moves the read by that many cycles, up to `first_cycle_attempts` (4). | a read committed at or after the release answered without a repeat, one committed inside the reset flushed and answered after one repeat, and the read never dropped before the FIFO |
| Core, by SOFT_RESET bit 1 or a clock loss | fast-command lane | An L1A goes into every fast-command word from the core reset's assertion on, and those after the words of the first core cycle are taken out at the release. A stopped crossing clock sends none, so after a clock stop the L1As start with the clock's return. | the word on the pins in the first core cycle carries an L1A, ACCEPT_COUNT reads 0, and no lane is locked or active once the core is ready |

A core reset unlocks every lane, so the bench enters LANE_ACTIVE 0 for every lane at the assertion. Where the design has not been followed, the L1As up to the host's next read of LANE_ACTIVE then count as unseen, and the record check does not have to pass over several hundred of them after a clock loss.

The packet receiver cannot be the system domain's port, because a frame's first byte is offered four system cycles after its commit pointer crosses, and a commit that early is flushed by the reset. The PHY clocks of `first_cycle_system` run at the oscillator's frequency, so the measured cycle does not drift between attempts. The first attempt starts the read `first_cycle_offset_cycles` (116) system cycles after the write, the distance from the write's commit to the release that we measured in the RTL.

The specification does not say whether a lane's FRAME_ERRORS and PARITY_ERRORS count during the eye sweep that follows a core reset, so the events do not check the lane counters.

## Reference phase and receive delays

The primitive models of `sim/ecp5` take the crossing PLL's dynamic phase ports and the DELAYF moves as we read the primitives. Neither reading has been measured.

* EHXPLLL with DPHASE_SOURCE "ENABLED" moves the output that PHASESEL selects (00 CLKOS, 01 CLKOS2, 10 CLKOS3, 11 CLKOP) by one eighth of a VCO period on each falling edge of PHASESTEP that follows a high of at least 5 ns, later for PHASEDIR 0. PHASESEL and PHASEDIR must be stable 5 ns before that edge. A shorter pulse moves nothing, and every pulse that breaks a rule is counted. With DPHASE_SOURCE "DISABLED" the ports are ignored.
* DELAYF in a named mode passes the data unchanged at tap 39, where LOADN puts it, and adds 25 ps for each tap above it. The model has no clock insertion to take a shorter delay from, so below tap 39 the data pass unchanged as well. Negative PORT_RECEIVE_DELAY settings are therefore checked at the registers only. In USER_DEFINED mode the delay is the tap times 25 ps as before.

Two figures of the board are injected into the crossing PLL's CLKOS, the phase reference as it reaches both grids. Both are zero unless the case sets them, so every other case runs as before.

| Key | What it stands for |
|---|---|
| `reference_delay_ps` | the difference between the reference's fabric route and the divided clocks' global insertion, which our model lacks, positive for a later reference. A negative value is applied as a delay of one reference period less its size |
| `reference_jitter_ps` | jitter of the reference plus the sampling aperture of `reference_sample`, applied as a uniform offset of each reference edge within plus or minus this value |

With the reference at the build's position the samples of the wanted divider phase lie 2.083 ns from the reference's edges. At a delay of 2.083 ns either way the samples of both divider phases sit on an edge, so with some jitter no restart keeps a verdict and the core never leaves reset. `not_ready_us` makes the host read CLOCK_STATUS for that long before anything else and fires `grid_start` if the core is ready.

With `phase_scan = 1` the host then runs the scan of the interface specification, section "Reference phase and receive delays", through its port, in C++ (`PhaseScan`). It clears RUN, sets scan mode, waits 20 us and checks the crossing PLL's lock, steps back by 16 and scans 32 positions with a re-arm, 2 us (`scan_settle_us`) and a CLOCK_STATUS read at each. With at least 4 positions good on both sides it moves to their middle, clears scan mode and waits up to 100 us for both verdicts. With fewer it moves to the middle of the left run, or of the right one, restarts both dividers, waits for the verdicts and scans once more from the start. The specification gives no rule for a RUN write refused while the core is in reset, which is the case at power-up with the reference on an edge. RUN is clear then anyway, so the host notes the refusal and goes on. Every position, its verdicts and the chosen REFERENCE_PHASE are written to the case log. The normal host procedure then resumes with the wait for the core, the table load and the read slot calibration.

The interface specification names the outcomes in which the host stores no trim and reports the board, and the bench's host ends each trim with one of them. `scan_outcomes` lists the outcome that each trim of the case must end with, `trimmed` unless the case says otherwise, and `phase_scan` fires on any other.

| Outcome | When | Where the host leaves the reference |
|---|---|---|
| `trimmed` | the arrival check finds the installation's divider phase, with or without the move | where the trim put it |
| `neither_phase` | an arrival an odd number of UI from the installation's | at the scan's choice |
| `moved_arrival` | an arrival after the move that is not 2 UI from the first, also one still the other phase's | at the moved position |
| `out_of_specification` | a second scan with fewer than 4 positions good on both sides | at the middle of the first scan's left or right run, scan mode cleared |
| `no_window` | no position good on either side, which the specification does not name | where the scan ended, and `phase_scan` fires |

The specification does not say where the reference stays after a report. Our host leaves it where the last step put it, except after the second narrow scan. The scan's 32 steps of +1 end one core period after its first position, 16 steps from where it started, which is the middle of the other divider phase's window. The host therefore returns to the scan's start before it clears scan mode. `reference_trim_moved_arrival` moves the fast-command lane 2 UI earlier with the move (`scan_arrival_step_ui`), so the arrival after it equals the one before. `reference_scan_narrow` runs with 1.8 ns of reference jitter, which leaves each grid three good positions around the build's phase. Both sides sample one reference with one jitter in our model, so a narrow common run comes from jitter and not from a difference between the sides' insertions, which the specification names as the cause.

The host reads CLOCK_STATUS bit 6 with every position's verdicts. When the crossing clock guard has tripped, the host abandons the scan, waits up to 10 ms for bit 6 to clear, returns the reference to where the abandoned scan started and starts again from step 1. The specification asks for the restart from step 1 and does not say where that step starts, so without the return the new scan would lie as many steps later as the abandoned one had made.

With the reference on a window edge the restart loop keeps restarting, and scan mode stops it in whichever divider phase it holds then. The scan keeps that phase, which depends on when the host's write lands. `reference_trim_late` and `reference_trim_late_other` differ only in that time. The arrival check of the specification then reads the fast-command arrival and, on the other phase, moves the reference by 16 steps toward the scan's start and restarts both dividers. It runs on the other port beside the table load, whose next block waits while the move and the restart hold the core in reset, and the host finishes it before the lock wait. The installation's arrival is `scan_arrival`, or else follows from `fast_command_skew` with slot 0 starting at the crossing-clock edge at the pins, 7 for the default of 8.5 UI.

A REFERENCE_PHASE write of n sends |n| steps, so 96 steps make one reference period and 32 one core period. The register reads the sum modulo 96, from -48 to +47. A receive delay move takes 16 system cycles per tap. The PHY model puts its data 2 ns before its receive clock, so the port samples good data up to 79 taps above the budget's tap. The bench keeps each span from a PORT_RECEIVE_DELAY write to the read that finds the move done, extended while the delay lies outside that eye. Frames that the PHY sends within such a span may be dropped or unframed, and after any move every frame that the PHY sent must show up in FRAMES_RECEIVED, FRAMES_DROPPED or BURSTS_UNFRAMED, within the two frames that the counter read may overtake. BURSTS_UNFRAMED must count every skipped faulty frame, and beyond those only frames sent within such spans.

## Procedures through both ports

These procedures run in C++ (`procedures.cpp`) beside the host procedure, through the clients of both ports, and write every step to the case log.

### Receive delay centring

`centre_receive_delay` runs the centring of the interface specification, section "Reference phase and receive delays", on one port through the other. The host steps PORT_RECEIVE_DELAY(p) from -39 to +85 in steps of 4 taps, 32 steps. At each step it waits for bit 31 to fall, reads the port's six counters from FRAMES_DROPPED to BURSTS_UNFRAMED in one block, sends `centring_reads` BOARD_ID reads to the port one after another and reads the counters again. A step is without a loss when every read is answered at its first attempt within `centring_read_limit_us` and neither counter moves. A read left unanswered stays with the client, which repeats it after `host_timeout_us`, so the next step first waits that long for it. The host sets the middle of the widest loss-free range.

The PHY model's eye ends where the delay passes its 2 ns of receive clock delay, 80 taps of 25 ps above the reload tap. Steps from -39 to +77 therefore lose nothing, while +81 and +85 lose every read, whose frames lose their start delimiter and count in BURSTS_UNFRAMED. The widest range runs from -39 to +77, and its middle is +19. The DELAYF model cannot delay data less than at the reload tap, so the eye has no lower end in simulation, and the lower steps only show that the moves are taken.

`centring` fires when a step's verdict differs from the model's eye, when a step past the eye leaves BURSTS_UNFRAMED unmoved or moves FRAMES_DROPPED, or when the chosen delay differs from the middle of the model's eye or from `centring_expected`.

### Frame FIFO fill

`frame_fifo_fill` fills one port's frame FIFO while the other port works. The other port starts a block read of 256 spy words, and 3 us after it has gone out the port's own block of 256 spy words follows and waits for the grant. Each block takes about 50 us, and the spy memory, stopped after configuration, answers while the run goes on. 3 us later the port's PHY sends the frames back to back, each a BOARD_ID read padded to 1,514 bytes and numbered 20,000 above the host's number, which the port refuses with a sequence error without executing it.

| Step | Bytes | Time from the first frame's start |
|---|---|---|
| Two frames in the packet buffer, which then holds the FIFO | 3,028 | 24.6 us |
| FIFO full at 4,094 bytes, in the fifth frame | 7,122 | 58 us |
| Own block answered, the FIFO drains at line rate | | 98 us |

Each frame takes 1,538 bytes with its preamble and gap, so ten frames span 123 us, and the fifth to the eighth find the FIFO full and are dropped. The procedure reads FRAMES_RECEIVED and FRAMES_DROPPED of both ports through the other port before and after. Every frame must be answered or counted in FRAMES_DROPPED, the drops must reach `minimum_overflow`, both blocks must finish at their first attempt, and the other port must drop and repeat nothing, or `ethernet` fires. The drops join the port's frame accounting at the end of the case.

### SEARCH_CONTROL against RUN

`race_search_control` writes SEARCH_CONTROL through the named port and CORE_CONTROL 1 through the other, while RUN is clear. Both PHYs hold their frames until both are queued and start them `race_lead_ns` apart, the named request first. In RTL runs the bench records the claims and grants of both ports on the register bus, so it knows which port held the grant first and that the second claim rose under that grant. The SEARCH_CONTROL write must then be taken when its port was granted first and refused otherwise, as the interface specification states, or `register` fires. `bench` fires when the requests did not meet or met in the other order. The model's copy of the tables takes the value only from a write that was taken, so the run is compared under the setting that the order leaves. The netlist has no record of the bus, and there the outcome comes from the write's status alone.

## Crossing clock guard and PHY reset

### Crossing clock steps

The crossing PLL model measures each input period and follows any frequency. A period that differs from the one before by more than 1 % drops LOCK for 64 input periods, after which the model locks at the new frequency. A step from 40 to 43.5 MHz therefore costs 1.5 us of lock, with the core held as at a clock loss, and a ramp over 400 crossings, 0.02 % a period, keeps the lock. The VCO runs at 456 MHz at 38 MHz and 522 MHz at 43.5 MHz, inside the ECP5's range, and the model does not check that range. Reference steps scale with the VCO period, so a scan at another frequency still covers one core period.

The monitor counts crossing-clock edges in windows of 125,000 system cycles, and the guard judges every window against 39,000 to 41,000 (interface specification, section "Where requests meet").

| Stimulus | CROSSING_CLOCK_FREQUENCY |
|---|---|
| 25,000 ps, 40.000 MHz | 40,000 |
| 22,989 ps, 43.499 MHz | 43,499, and a window that holds the step reads between, 43,216 in `clock_guard_high` |
| 26,316 ps, 37.999 MHz | 37,999 or 38,000 |

A step trips the guard at the end of the first window that holds enough of the new frequency, within 2 ms. After the return, the release takes two windows in the band, 1 to 3 ms, the first of which may hold the return. The core is held meanwhile, and the host restarts the board with `restart`, which waits for the core, resyncs and sets RUN as after a clock loss. In RTL runs the bench takes every core reset after RUN from the design, because the accept numbers start again at 1 after it, also after a trip that the host cannot time. The record check reaches 256 accepts past the last record, so the guard cases send an L1A every 1,000 crossings to span the hold.

### PHY reset stretch

The bench measures the stretch at the pins after the power-up release and after every `board_reset` pulse, against the shortened PHY_RESET_CYCLES and MDIO_STARTUP_CYCLES that the Makefile passes. `phy_reset` fires when a PHY reset pin falls more than 1 ns after board_reset_n, rises outside 2 to 3 system cycles plus PHY_RESET_CYCLES after board_reset_n rises (the power-up release comes on the third edge), starts its first MDIO frame more than 1.5 MDC periods from MDIO_STARTUP_CYCLES after it rises, or sees MDC edges while low. The frame's start is taken 32 MDC periods of preamble before the rise that samples its start field.

| Release | Pins high after board_reset_n rose | First MDIO frame after the pins rose |
|---|---|---|
| power-up | 1,002.5 system cycles | 2,017 system cycles |
| one-cycle pulse of board_reset_n while running | 1,002.5 system cycles | 2,017 system cycles |

A board reset restarts every domain. The hosts open new sessions with flagged requests, because the ports' sequence state starts again, and write the readout settings again once the first MDIO frame after the pulse has started. The core block kept its settings, so `restart` brings the board back at its latency. The board's reset cuts MDC short in the same instant in which it pulls the PHY's reset pin, so the PHY model judges a short MDC high only at the next rise and forgets it when its reset pin fell then. With the planted `corrupt_phy_reset_cycles = 1`, `board_reset_pulse` fails `phy_reset`.

## Receivers and checks

The receivers measure the bit phase of each output lane from its transitions, sample every unit interval in its middle, and choose the word boundary that gives no frame errors. Crossing numbers come from the BC0 markers on each lane, so a compared span needs at least one orbit. A crossing is compared only when all nine words were found inside the spans that the case marks as settled.

| Check | Fires when |
|---|---|
| `compare` | the nine payloads of a crossing equal no expected vector |
| `crossing_sequence` | a lane skips or repeats a crossing |
| `output_frame` | an output lane has frame errors at its best boundary, or never toggles |
| `output_bc0` | an output word's parity is even away from orbit position 0 or odd at it, in the compared spans and the marker spans. The orbit position of most markers on a lane places its words, so one false marker does not move the others |
| `latency_limit` | a crossing takes more than 16 crossings from the last bit of its latest front-end word to the last bit of its sorter words |
| `latency_constant` | that latency differs from the first measured value by more than 0.25 UI |
| `reference_offset` | the last sorter bit does not end 45 core cycles after the reference time, within 1.5 UI |
| `border_timing` | the last bit of a crossing's border words, plus the specification's 3-cycle cable, reaches a neighbor less than 2 UI before that neighbor's search tap reads it, NEIGHBOR_READ_DELAY crossings after the reference time |
| `register` | a register read or an error reply differs from what the case expects |
| `reply` | a register reply breaks the rules of the client above |
| `protocol` | a scenario's reply has the wrong status, expected number or data, or a scenario's request ended badly |
| `traffic` | a background request ended with an outcome it may not have |
| `ethernet`, `ethernet_frame`, `ethernet_gap` | a port's status or frame counters, a malformed frame, a frame to an unknown host, or an inter-frame gap below 12 bytes |
| `phy_timing` | a transmit pin changed inside the PHY's sampling window, or the transmit clock has a short half period |
| `mdio`, `mdio_timing` | a malformed MDIO frame or a missing PHY configuration, or MDC and MDIO timing |
| `phy_reset` | the PHY reset pins' stretch or the first MDIO frame after it differs from the shortened figures, or MDC runs while the pins are low (section "PHY reset stretch") |
| `readout_layout`, `readout_sequence` | a datagram's addresses or header, or a datagram missing that the network did not lose |
| `readout_record`, `readout_gap`, `readout_count` | a record's header, flags or rows, accept numbers that skip more or fewer accepts than were sent, or records missing at the end |
| `readout_transmit` | a matched record's row carries a transmit payload (bits 300 to 389) other than the word that the output receivers read on that lane's pins for the row's crossing |
| `spy` | a spy row differs from the model's row of its crossing, a row read twice while stopped differs, words 13 to 15 are not zero, or a block of spy rows was refused |
| `access` | the board refused an access that should succeed |
| `lock` | a wait for lock, resync or activity ran out of time |
| `lane_active` | a host read of LANE_ACTIVE or a lane's change in the design disagrees with the lane state the bench follows (section "LANE_ACTIVE per lane") |
| `coverage` | fewer than 90 % of the settled crossings were compared |
| `grid_start` | the core was ready within `not_ready_us` of power-up, before the phase scan |
| `phase_scan` | a scan access ended badly, no position was good on either side, REFERENCE_PHASE read back differs from the steps written, a trim ended with another outcome than `scan_outcomes` gives, more than `scan_tolerance` steps from `scan_expected`, or with other moves than `scan_moves` gives |
| `centring` | a receive delay centring step disagrees with the PHY model's eye, a step past the eye moves FRAMES_DROPPED or leaves BURSTS_UNFRAMED, or the chosen delay is not the middle of the model's eye or `centring_expected` |
| `pll_phase` | the crossing PLL model counted a PHASESTEP pulse that broke its 5 ns rules |
| `latency_expected` | the latency differs from `latency_expected` by more than 0.25 UI |
| `statistics` | the case's minimum of candidates, seeds, duplicates, edge candidates, kept-hit kinds, set choices or run edges was not reached, or RUN was set outside the span whose momentum words were loaded |
| `timeout`, `bench` | the simulation passed its time limit, or the bench could not run, a compared crossing among them whose lane words it cannot predict |

### Marker spans

Payloads are compared only between `compare 1` and `compare 0`, and cases leave resyncs, phase moves and relocks out of those spans. `markers 1` to `markers 0` (or the end of the case) marks a span in which the receivers decode every output word as well, and each one's frame bit, parity and crossing are checked (`output_frame`, `output_bc0`, `crossing_sequence`) with no payload compared. The grid and the transmit phase must hold through such a span, so it may cover a resync (specification, section "Resync": the words keep their frame and parity, and their markers follow the crossing counter) but not a core reset or a clock stop. `resync_after_bc0` keeps one open over the whole run.

### Resyncs at an orbit position

`resync <position>` puts RESYNC alone in the word of the next crossing not yet built at that orbit position, the stimulus's crossing number modulo the orbit, which is also the board's count once the counter is set. The host polls LANE_ACTIVE until the crossing is near. `host_resync <position>` writes CORE_CONTROL bit 1 so that the resync lands in the grid crossing that counts that position: the port's PHY holds the write's frame and starts it at a chosen time, as the first-cycle events do (section "First cycle after a reset"). The first attempt starts it at once and measures the time from the frame's start to the resync in the design, 1,441 ns in `resync_after_bc0`, and the next attempts start it that long before grid slot 1 of the grid crossing at the position, up to `resync_attempts` (4) in all, each a whole resync. In RTL runs the bench sees every resync inside the design (`resync` of the top, with `reference_crossing` and `grid_slot` in the cycle after the command or the request), and `bench` fires when a fast-command resync was taken at another position or no write attempt landed at it. The netlist keeps no such name, so `host_resync <position>` fails `bench` there and the fast-command form goes unchecked.

Latencies, margins and offsets are measured in crossings and unit intervals of the generated crossing-clock edges, so they keep their meaning at any `period_ps`. We ran `checker_self_test` and `ethernet_self_test` with the clock settings of `clock_fast_extreme` and of `clock_slow_extreme` (through the simulation's `+set` overrides, outside CI). At both limits every planted fault fired its check and no other, and the planted shift of 60 UI read as 5.000 crossings (latency 15.5471 to 20.5471 crossings).

Where the host-visible state changes near a crossing, every combination of the possible states is expected. LANE_ACTIVE is taken per lane as section "Lane word checks" gives, and every LANE_ACTIVE read of the host is checked, those of lock and resync waits included. A RUN, table or SEARCH_CONTROL write takes effect between its request and its reply, so the value before it holds up to the reply and the new one from the request on. Table contents count from the crossing's edge to 17 crossings later.

### Run gate

The trigger path takes RUN and CHARGE_WINDOWS at each crossing's search crossing start, grid slot 1 at R + 21 core cycles (specification, sections "Latency" and "Charge-dependent windows"). A crossing's sorter words are expected zero, the RUN bit of its spy row clear and the RUN-low flag of its record set, unless RUN was one there. The bench places that start seven crossings after the reference time that it computes for the `reference_offset` check, which holds it to 1.5 UI, and takes the RUN values possible from 2 UI before the start to 2 UI after the end of that core cycle.

In RTL runs the bench follows RUN inside the design (`run` of the top), so every crossing has one RUN value unless RUN changes within that window. The netlist keeps no such name, and there RUN is known from the host's writes only, with the uncertainty of their request and reply, about 130 crossings on a quiet port. Release 1.0 took RUN at the end of the trigger path, 17 cycles later. On that RTL `table_load_running` fails `compare` on the crossings between the two points, which shows the check. `minimum_run_edges` and `minimum_run_edge_rows` count the compared crossings and the checked record and spy rows whose RUN differs between the two points, so a case can require them.

### Charge-dependent windows

With CHARGE_WINDOWS set the model searches both window sets by the one-sided rule, and the bench compares outputs and rows as before. The model's per-seed detail of each sent candidate gives the set-choice statistics below, which the case's `minimum_` keys of the same name require. They count only crossings that were sent.

| Statistic | Counts |
|---|---|
| `charge_crossings` | sent crossings searched with CHARGE_WINDOWS set |
| `set_one` | sent candidates from window set 1 |
| `both_sets` | sent candidates with a candidate in both sets |
| `m1_decides`, `m2_decides`, `m2_set_one`, `set_ties` | set choices decided by the M1 distance, by the M2 distance, won by set 1 on the M2 distance, and tied in both stations for set 0 |
| `both_sides`, `far_side` | kept M1 and M2 hits with fired pads on both sides of the projection in the span, and kept hits farther than the fired pad on the other side |
| `outside`, `wraps` | kept hits outside the winning set's window, and window indices that wrapped in their 5 or 4 bit field |
| `clipped_sets` | kept hits in a winning window that reaches past the extended vector |
| `setting_changes` | sent crossings whose candidates the other CHARGE_WINDOWS setting would change |

A readout record must carry an accept number that counts every L1A decoded between it and the record before. An L1A sent in a failing word or while the fast-command lane was inactive is not seen by the board, so it is left out, and one that may have been either is allowed to be missing from the count. Each run of datagram numbers is checked for gaps alone (section "Readout check"). A number seen again with the same payload is a repeat in the network.

Spy rows are compared with the model. SPY_ROW(r) holds crossing T - 511 + SPY_STOP_DELAY + r, where the trigger crossing T is the one in which the trigger write lands. The host knows T only to within its request, so every T from 8 crossings before the request to 2 after its reply is tried, and one must fit every row read in all 396 bits. Bits 0 to 389 are compared as the record rows are, with every host-visible state possible then, and bits 390 to 395 against the crossing's BC0, L1A and SPY_TRIGGER, the RUN values possible and the counter set.

Our neighbors are modelled with a fixed delay, so the border check stands in for the loop through a real neighbor that runs this firmware. Front-end lanes that a shift, phase or stop event touches are left out of the latency start. The reference time is computed from the fast-command word's last bit and the calibrated read slot, taking slot 0 to start at the crossing-clock edge at the pin. The PLL model puts the real phase reference within about a unit interval of that edge, hence the 1.5 UI allowance, which still catches an error of one core cycle (4 UI). An access to the core block that starts while the core is down must end with a bus error. Its limit of 4 system cycles is not visible through Ethernet and is checked in the bridge unit testbench.

## Case files

Cases are `key = value` files in `tests/cases/tb/`. In CI a key `ci_<key>` replaces `<key>`. Event times are counted from the moment RUN is set, as crossings or as `<orbits>o+<crossings>`, and each event also waits for the one before it.

| Key | Meaning |
|---|---|
| `seed`, `muons`, `occupancy` | generator seed, mean muons per crossing and noise probability per pad |
| `tracks = edge` | keep only muons seeded at 0-7 or 56-63 with an M1 or M2 hit in a border pad |
| `orbit`, `run_orbits`, `run_crossings` | orbit length (3,564 by default) and the length of the run after RUN is set |
| `frontend_skew`, `neighbor_skew`, `neighbor_delay`, `fast_command_skew`, `lane_skew` | skews in UI, ranges as two values, `lane_skew = <lane> <UI>` for one lane |
| `drift_ppm`, `drift_crossings`, `jitter_ps` | crossing-clock wander and bit-edge jitter |
| `quiet_lanes`, `stopped_lanes` | lanes whose payload is forced to zero, and lanes that never toggle |
| `l1a_interval` | crossings between L1A commands |
| `momentum_load` | `used` (default), `sparse` (every non-zero word) or `full` |
| `table_file` | tables in the table load format, named from the case's folder, in place of the model's default tables |
| `charge_windows` | SEARCH_CONTROL bit 0 of the table load, with the model's default tables built for it when no `table_file` is named |
| `pattern_every`, `pattern` | directed crossings and their pads, section "Stimulus" |
| `eye_dwell`, `neighbor_read_delay`, `output_delay` | register settings written before the tables |
| `minimum_candidates`, `minimum_seeds`, `minimum_duplicates`, `minimum_edge_candidates` | statistics that the case must reach |
| `minimum_ties`, `minimum_window_edges`, `minimum_clipped`, `minimum_full_windows`, `minimum_empty_windows` | kept M1 and M2 hits of the sent candidates that the case must reach: with a fired pad at the same distance above, on a window's first or last pad, in a window that reaches past the extended vector, and in a window with every pad fired, and fired M3 pads of enabled seeds with an empty M1 or M2 window, all in window set 0 |
| `minimum_charge_crossings`, `minimum_set_one`, `minimum_both_sets`, `minimum_m1_decides`, `minimum_m2_decides`, `minimum_m2_set_one`, `minimum_set_ties`, `minimum_both_sides`, `minimum_far_side`, `minimum_outside`, `minimum_wraps`, `minimum_clipped_sets`, `minimum_setting_changes` | set-choice statistics, section "Charge-dependent windows" |
| `minimum_run_edges`, `minimum_run_edge_rows` | compared crossings and checked readout rows with RUN changed between the search crossing start and the sorter load, RTL runs only |
| `corrupt_expected`, `corrupt_drop`, `corrupt_latency` | planted faults, each `<crossing after RUN> <value>`: flip bit 0 of the expected word of tx lane value, lose the received word of tx lane value, or add value UI to the crossing's sorter and border times |
| `corrupt_commands_lost`, `corrupt_counts`, `corrupt_windows` | planted faults of the word checks: flag bit 5 expected the other way in that many records, every counter range moved up by the value, and the windows of predicted losses of lock left out |
| `corrupt_record`, `drop_datagram`, `corrupt_reply`, `corrupt_spy` | planted faults after RUN: flip a row bit of that many records, lose that many readout datagrams without recording the loss, flip the address of that many register replies on port A, flip a payload bit of spy row `corrupt_spy` as it is read |
| `table_budget_us`, `table_margin_crossings`, `table_gap_words`, `block_us`, `word_us` | table load: the load time allowed (800 in CI, none at full length), the margin of the loaded span, a fixed gap limit, and the cost figures of the estimate |
| `phy_ppm`, `phy_drift_ppm`, `phy_drift_us`, `phy_clock_delay_ps`, `phy_transmit_delay_ps`, `phy_setup_ps`, `phy_hold_ps`, `phy_address` | PHY models, `phy_ppm` as two values for A and B |
| `network_loss`, `network_repeat`, `network_reorder`, `network_latency_us`, `network_reorder_us` | network model of both ports |
| `network_trace` | log every lost, repeated or reordered UDP frame, every repeat of the hosts, every readout datagram with its accept numbers, and the rounds of the RUN estimate |
| `host_port`, `host_timeout_us`, `sequence_errors` | port of the host procedure, the client's timeout, and whether a sequence error may answer a synchronized host |
| `readout`, `readout_port`, `readout_ip`, `readout_mac`, `readout_udp_port`, `accept_latency` | readout settings written at power-up (`readout = 0` leaves it disabled) |
| `l1a_mean`, `l1a_minimum`, `l1a_start`, `minimum_dropped` | random accepts, and the records a case must see dropped |
| `period_ps`, `oscillator_ppm` | crossing-clock nominal period (25,000) and oscillator offset (0) |
| `first_cycle_attempts`, `first_cycle_offset_cycles`, `first_cycle_late_ps` | tries and first distance of `first_cycle system`, and a planted fault that starts the held frame and the L1As of `first_cycle` that much later |
| `expect_fail` | the checks that must fire, and no others, for the case to pass |
| `reference_delay_ps`, `reference_jitter_ps` | reference delay and jitter injected into the crossing PLL model |
| `not_ready_us`, `phase_scan`, `scan_settle_us`, `scan_expected`, `scan_tolerance` | the wait that must see the core in reset, the scan at power-up, its settling time per position and where the trim must end |
| `scan_arrival`, `scan_moves` | the installation's fast-command arrival given to the host, and the moves to the wanted phase that each trim of the case must make, in order |
| `latency_expected` | the latency of the nominal case with the same stimulus |
| `fast_command_arrival` | the arrival that LANE_STATUS(29) must show when the host calibrates the read slots, or `register` fires with the lane's LANE_STATUS |
| `table_start_us` | time from power-up to the table load in the estimate of the loaded span, 60 by default and longer with a scan |
| `pll_rule_ps`, `corrupt_frames_sent` | planted faults: a PHASESTEP counting limit above the RTL's pulse, and frames added to the PHY's count after receive delay moves |
| `scan_outcomes`, `scan_arrival_step_ui` | the outcome that each trim must end with, in order (section "Reference phase and receive delays"), and a move of the fast-command lane by that many UI together with the trim's move to the wanted phase |
| `centring_reads`, `centring_read_limit_us`, `centring_expected` | reads at each centring step (100), the time each may take (10 us), and the delay that the centring must set |
| `race_lead_ns`, `minimum_overflow` | start of a race's second request after its first (100), and the frames that a frame FIFO fill must see dropped (1) |
| `corrupt_overflow_frames`, `corrupt_preamble_cuts`, `corrupt_race_outcome`, `corrupt_readout_runs`, `corrupt_phy_reset_cycles` | planted faults: flooding frames taken as sent on top of the real ones, short stops inside a preamble expected as dropped frames, a race's SEARCH_CONTROL outcome read the other way, runs of datagram numbers opened by a repeated number, and a PHY reset stretch expected that many cycles longer |
| `scan_guard_restarts` | the scans that each trim must abandon for a tripped crossing clock guard |
| `resync_attempts` | attempts of `host_resync <position>` to land the write at its position (4) |
| `corrupt_row_transmit` | planted fault: bit 300 of that many record rows flipped as `readout_transmit` sees them |
| `reported_limit` | failing lines printed for each check (8); the case log ends with the count of every check that fired |

| Event | Action |
|---|---|
| `flip <lane> <mask>`, `flip_bc0 <lane> <mask> [offset] [orbits]` | XOR the mask into the lane's next word, or its next BC0 word, or the word `offset` crossings from that BC0 (-1 is the last orbit position, just before BC0), in `orbits` successive orbits (1 by default) |
| `shift <lane> <crossings>`, `phase <lane> <UI>`, `stop <lane> [<high or low> <words>]`, `start <lane>` | change a lane driver. `stop` with a level holds the lane at it for that many words from its next word boundary, and the lane sends again by itself (section "Stimulus") |
| `clock_stop <crossings> [after]` | stop the crossing clock and every lane, at once or that many crossings later, so that the next event's access is in flight |
| `resync [position]`, `host_resync [position]` | RESYNC on the fast-command lane, or by CORE_CONTROL bit 1, and wait until it is done, with a position so that it lands in the grid crossing at that orbit position (section "Resyncs at an orbit position") |
| `markers <0 or 1>` | end or start a span in which every output word's frame bit, BC0 marker and crossing are checked without comparing payloads (section "Marker spans") |
| `event_counter_reset`, `expect_accepts` | EVENT_COUNTER_RESET on the fast-command lane, and a check of ACCEPT_COUNT against the L1A sent since |
| `relock <lane>`, `soft_reset <bits>`, `restart` | relock request, SOFT_RESET write, and the bring-up after a core reset or clock loss |
| `run <0 or 1>`, `write <address> <data> <error>`, `table_write <address> <data> <error>` | register writes, with the expected error reply |
| `compare <0 or 1>` | end or start a span of compared crossings |
| `host_port <A or B>`, `traffic <A or B> <0 or 1>`, `scenario <name> [A or B]` | port of the host procedure, background requests, and a scenario of the table above |
| `phy_stop <A or B> <ns> [bytes]` | stop a PHY receive clock, at once or that many bytes into the next frame |
| `phy_fault <A or B> <fault> [value] ...` | send a faulty echo request, section "PHY model" |
| `accept_burst <count> <spacing> [after]`, `wait_readout` | L1A commands in a burst from the next fast-command word not yet built, or that many crossings later, and a wait until no record has come for 20 us |
| `spy_readback <rows> [first]`, `read_block <address> <count> [status]` | read spy rows from row `first` (0 by default) through block reads and compare them with the model (a second read must equal the first), or any block, which must end with the given status and, if that is an error, short of its count |
| `flip_span <lane> <mask> <crossings> [every]`, `expect_cleared <lane> <counter> <cycles>` | XOR the mask into every word, or every `every`-th word, of a lane, and clear the counters and read FRAME_ERRORS or PARITY_ERRORS a number of oscillator cycles later, which must hold only the errors between the clear and the read |
| `toggle <lane> <bit>` | force payload bit 0 to 9 of a front-end lane to the crossing's parity, 1 on odd crossings, from its next word on, in the words sent and in the pads the model sees. The words stay legal link words, so a toggle alone leaves the lane among those whose counters must read zero at the end |
| `drift <lane> [UI]`, `flip_accepts <count> [mask]` | move a lane's bits one unit interval (or UI) later from its next word, and XOR the mask (0x400 by default) into the fast-command words of the next accepts |
| `expect_lane_errors <lane>`, `expect_command_errors` | read the lane's FRAME_ERRORS to MARGIN_ERRORS and WORD_ERRORS, or COMMAND_ERRORS, and check each count against the bench's range since the last clear |
| `quiet <crossings>` | wait without reading LANE_ACTIVE |
| `first_cycle phy <A or B>`, `first_cycle system <A or B>`, `first_cycle core`, `first_cycle clock <crossings>` | a transfer in the first cycle after the release of a port's receive reset, of a system reset, of a core reset by SOFT_RESET bit 1, or of the core reset of a clock stop that long (section "First cycle after a reset") |
| `expect <address> <mask> <value>`, `expect_counter <lane> <counter> <value> [at_least]`, `expect_table <address>`, `expect_refused <address>` | register checks |
| `expect_locked`, `expect_active`, `wait_active`, `expect_arrival_step`, `expect_same_alignment`, `expect_read_slots` | lane status checks |
| `phase_scan` | the scan above while running, from the REFERENCE_PHASE read back, which resets the core, so `restart` follows |
| `wait_value <address> <mask> <value> [crossings]`, `core_down` | poll a register until the masked value appears, and tell the host that the core is about to reset |
| `receive_delay <A or B> <taps>` | write PORT_RECEIVE_DELAY of a port through the host's port, wait until bit 31 falls and read the value back |
| `centre_receive_delay <A or B>` | centre a port's receive delay through the other port (section "Receive delay centring") |
| `phy_stop_preamble <A or B> <ns> <bytes>` | stop a receive clock that many bytes into the next frame's preamble |
| `frame_fifo_fill <A or B> <frames>` | fill a port's frame FIFO with that many frames (section "Frame FIFO fill") |
| `race_search_control <A or B> <value> <search or run>` | SEARCH_CONTROL through that port against RUN through the other, the named one first (section "SEARCH_CONTROL against RUN") |
| `delay_datagram <us>` | hold the next readout datagram that long in the network, and wait until it has left the board |
| `clock_period <ps> [crossings] [after]` | move the crossing clock's period, over that many crossings, that many crossings from now |
| `expect_within <address> <low> <high>`, `wait_within <address> <low> <high> [crossings]` | a register read that must lie in the range, once or polled until it does |
| `board_reset <ns>` | board_reset_n low that long, the PHY reset stretch checked, new host sessions and the readout settings written again |
| `run_for <crossings>` | wait that many crossings, reading LANE_ACTIVE, so that a compared span follows the event before |

Register names of the register map may be used as addresses, and `busiest<k>` names the k-th most used momentum word of the case.

## Cases

| Case | What it shows |
|---|---|
| `smoke` | muons and noise at all 64 seeds, L1A counting, two orbits in CI and eight at full length |
| `crowded_duplicates` | six muons and 3 % noise per crossing, at least 100 crossings whose second candidate is changed by duplicate removal |
| `resync_latency` | the fast-command lane and lane 7 move one unit interval later, relock and resync, then a second resync by register, all at one latency |
| `orbit_wrap` | two wraps of the 3,564-crossing orbit with front-end skews of 0 to 9 UI and spread neighbor skews, no crossing lost or repeated |
| `quiet_lane_lock` | lanes 0 and 13 carry no pads, lock at the same bit alignment as lanes of equal skew, and no phantom pad reaches the outputs |
| `bc0_bit_error` | a missing and a false BC0 marker each count one parity error and unlock nothing |
| `fast_command_lock_alignment` | the fast-command word's last bit 1.5 UI into unit interval 1, where the sweep leaves alignment 0 one bit late and the word before each BC0 looks like a marker there; with BC0 alone while it locks, lane 29 locks at arrival 1, decodes the host's RESYNC and six L1As, and after a relock comes back at arrival 1 and decodes the next RESYNC and five L1As, at the latency of the same stimulus 1 UI later |
| `late_twin_link_error` | lanes 29 and 0 carry only payload bit 0 in their BC0 words, and alignment 0 is one bit late on both. Each is relocked with payload bit 9 and the frame bit of one idle word inverted while alignment 0 is tried, and locks at arrival 1 without counting that word. Lane 29 then decodes five L1As and the host's resync, and after a core reset at EYE_DWELL 64 it is active within 1 ms |
| `table_load_running` | full table load, writes while stopped take effect, writes while running are refused and change nothing |
| `edge_seeds` | tracks at seeds 0-7 and 56-63 with border hits, at least 100 such candidates |
| `lane_shift` | lane 9 two crossings late unlocks by the marker rule, relocks out of the deskew range and stays masked, and once back in time is aligned again after the next resync |
| `lane_stop` | lane 15 stops, unlocks and is masked, then relocks when it runs again |
| `read_slot_power_up` | a core reset keeps the read slots and the latency |
| `right_side_phase` | neighbor phases spread over the unit interval, then moved by half a unit interval and relocked |
| `clock_loss` | the crossing clock stops for 800 crossings, the register bus keeps answering, core accesses are refused, and the board returns to its latency |
| `checker_self_test` | planted faults make `compare`, `crossing_sequence`, `latency_constant`, `latency_limit`, `reference_offset`, `border_timing`, `readout_transmit` and `register` fire |
| `two_ports` | `race_register` and `race_block` from both ports, a table write while running refused through port B, background requests on B |
| `system_reset` | SOFT_RESET bit 0 in mid-traffic, the system block answers at once, SCRATCH reads zero, readout settings written again |
| `phy_receive_reset` | SOFT_RESET bits 2 and 3 each in mid-traffic, the other port carries on |
| `frame_fifo_side_reset` | each receive clock stopped 30 bytes into a frame for 5 us, the cut frame dropped and counted, the request repeated |
| `readout_reset_flush` | a core reset right after 24 back-to-back accepts, no record sent twice or cut |
| `soft_reset_replay` | scenario `soft_reset_replay` |
| `protocol_scenarios` | scenarios `stale_resync` on port A and `sequence_wrap` on port B |
| `accept_burst` | 16 accepts in consecutive crossings, accepts during a resync, and a burst of 160 that overflows the event FIFO (at least 40 records dropped whole and counted) |
| `spy_readback` | register trigger, 32 spy rows read twice with a second trigger between them, which is ignored, and the rows around the trigger crossing, all equal to the model's rows |
| `counter_clear` | counter clear while lane 5 counts a frame error on every second word, from frame and parity bits flipped on every second word |
| `lossy_network` | 3 % loss, repetition and reordering on both ports, PHYs at +100 and -100 ppm |
| `ethernet_self_test` | planted faults make `readout_record`, `readout_sequence`, `reply`, `phy_timing` and `spy` fire |
| `register_map` | every register of the system, core and readout blocks read and written, the bus errors of writes to read-only registers and of unmapped addresses, an MDIO read on each port and a refused second MDIO write, override addresses on both ports, spy rows refused while recording and never writable |
| `receive_faults` | frames with a bad FCS, RX_ER, a runt, one byte too long and RX_DV falling early are dropped and counted, short preambles and the longest frame are answered, bursts without a start delimiter are skipped and counted in BURSTS_UNFRAMED |
| `nearest_hit` | the tables of `nearest_hit.tables` at 40 % pad occupancy, with windows clipped at both borders, ending on the last border pads, wider than the maximum, symmetric and narrow, at least 1,000 ties, 2,000 hits on a window edge and in clipped windows, 400 in full windows and 4,000 fired seeds with an empty M1 or M2 window |
| `bridge_clock_stop` | the crossing clock stops during a block read of the window table, which ends with a bus error short of its count, then core accesses are refused while the system block answers |
| `clock_fast_extreme` | crossing clock at 40.083 MHz without wander, oscillator at -50 ppm, PHY A at +100 and PHY B at -100 ppm, random accepts at a mean of 401 crossings (99.96 kHz) with background requests on both ports |
| `clock_slow_extreme` | crossing clock at 40.075 MHz without wander, oscillator at +50 ppm, PHY A at -100 and PHY B at +100 ppm, accepts and requests as in the fast case |
| `first_cycle_phy` | a frame in the first receive cycle after each port's receive reset |
| `first_cycle_system` | a read committed in the first system cycle after a system reset, on each port |
| `first_cycle_core` | an L1A in the first core cycle after SOFT_RESET bit 1 and after a 400-crossing clock stop, and the board back at its latency after each |
| `first_cycle_self_test` | the planted `first_cycle_late_ps` makes both placement checks fire with `bench` |
| `reference_trim_nominal` | the scan at power-up with the reference at the build's position ends within one step of it |
| `reference_trim_early`, `reference_trim_late` | the reference 2.083 ns early or late with 150 ps of jitter keeps the core in reset for 300 us, the scan finds the window, and the board runs at the nominal case's latency |
| `reference_trim_late_other` | as `reference_trim_late` with scan mode set 10 us later, when the other divider phase is held, and the board must still run at the nominal case's latency |
| `reference_trim_both_phases` | the trim of `reference_trim_late`, which moves nothing, then the reference 16 steps later in the other phase's window and a second trim from there, which moves once and ends at the same REFERENCE_PHASE, arrival and latency |
| `reference_trim_arrival_fault` | a planted installation arrival one UI from the board's and a planted move count make `phase_scan` fire |
| `reference_late_untrimmed` | a reference 3.0 ns late without a scan comes up on the other divider phase, and `reference_offset` and `latency_expected` must fire |
| `reference_step_running` | three steps and back while running change nothing, and twelve steps reset the core, which returns at its latency once the reference is back and a resync has run |
| `receive_delay_move` | both ports' receive delays moved inside the data eye under background requests, read back when done |
| `receive_delay_edge` | port A's delay moved 84 taps for 170 us, past the eye, and back, with its requests repeated every 30 us and every frame counted |
| `trim_registers` | power-up values, bit 31 while a move runs, a write then refused and moving nothing, clamped receive delays, a sweep of a whole reference period and the count modulo 96, the CLOCK_CONTROL bits that clear themselves, and a system reset that clears CLOCK_CONTROL only |
| `trim_self_test` | planted faults make `grid_start`, `pll_phase`, `phase_scan`, `latency_expected` and `ethernet` fire |
| `reference_trim_moved_arrival` | as `reference_trim_late_other`, with the fast command 2 UI earlier from the move on, so the arrival after the move is still the other phase's and the trim ends `moved_arrival` at the moved position |
| `reference_scan_narrow` | 1.8 ns of reference jitter leaves three common positions, the host moves to the left run's middle, restarts the dividers, scans again, ends `out_of_specification` at REFERENCE_PHASE 0, and the board runs at the nominal latency |
| `receive_delay_centring` | the centring of each port through the other, steps from -39 to +77 without a loss, +81 and +85 with every read unframed, both ports set to +19, with 100 reads a step at full length and 5 in CI |
| `receive_clock_preamble_stop` | each receive clock stopped 4 bytes into a preamble, for 200 ns counted in BURSTS_UNFRAMED and for 5 us in FRAMES_DROPPED, under background requests on both ports |
| `frame_fifo_fill` | port A's frame FIFO filled by ten frames of 1,514 bytes while both ports wait for spy blocks, 4 dropped and 6 answered, port B without a loss or a repeat |
| `readout_late_datagram` | a first system reset starts the datagram numbers again, and a datagram held 150 us across a second one arrives after the next run has passed its number and is checked in its own run |
| `search_control_race` | SEARCH_CONTROL against RUN from each port in both orders, taken when granted first and refused when granted second, each run compared under the setting it leaves |
| `procedure_self_test` | planted faults make `centring`, `ethernet` (a flooding frame and a preamble stop) and `register` fire |
| `clock_guard_high` | a step to 43.5 MHz trips the guard and holds the core, a system reset and a core soft reset while tripped keep the verdict, the hold and the measurement, and after the return the board runs at its latency again |
| `clock_guard_low_off` | with the guard off a ramp to 38.0 MHz trips nothing and the board is compared at 38 MHz, the guard armed there trips, CLOCK_GUARD bit 0 releases it at once, and back at 40 MHz the armed guard stays released |
| `clock_guard_scan` | a ramp to 43.5 MHz during a phase scan while running, the host abandons the scan on CLOCK_STATUS bit 6 and scans again after the release, and the trim ends at the build's position |
| `board_reset_pulse` | board_reset_n low for one system cycle while running, the PHY reset stretch and the MDIO start-up as at power-up, and the board back at its latency |
| `charge_window_sides` | CHARGE_WINDOWS set, seeds with set 0 below and set 1 above the projected pad, noise at 15 % and every third crossing a muon whose nearer hit lies on the other side, which its own set passes over for the farther one |
| `charge_window_ties` | the review's case at seed 20 (M1 width 13 at -11 and -1, M2 width 9 at -7 and -1, M1 at -3 and +3, M2 at -6 and +2, set 1 wins on M2), the tie in both stations for set 0, each set winning on M1 and on M2, sets that differ only in M2 or only in M1 |
| `charge_window_borders` | window sets clipped at the lower and upper end of the extended vector in either set, hits on the last border pads |
| `charge_window_non_covering` | the review's case with M2 at -4 and -16, width 8, where set 1 keeps M2 offset 0 with index 16, 0 in the field, and sends the candidate, and windows that leave out the projected pad with kept hits outside them and wrapped indices |
| `search_control` | a SEARCH_CONTROL write refused while running, SEARCH_CONTROL before RUN taken and after it refused, the bit cleared and set between runs with each run compared under its setting, table writes taken whatever the bit and refused with SEARCH_CONTROL while running, a resync write (CORE_CONTROL 0x3), a counter clear and a core reset that keep the bit, and accepts around every RUN write for the rows' RUN bit |
| `charge_window_random` | the model's default tables with one window set per charge, muons and noise at all 64 seeds as in `smoke`, also the second netlist smoke case |
| `frame_bit_flip` | one flipped frame bit on lane 6, which carries an M1 hit in every crossing, zeroes that word alone and counts one frame error, one parity error and one failing word |
| `frame_flip_before_bc0` | the frame bit of the word before BC0 flipped in two successive orbits on lane 6 and neighbor lane 25, both busy in every crossing, counts two frame errors, two parity errors and two failing words on each, and the intact markers keep both lanes locked and active |
| `sparse_errors` | a payload bit of every 31st word of lane 17 flipped over 3,000 crossings zeroes 97 words, counted as parity errors and failing words, with the lane active throughout and no count after a clear |
| `lane_drift` | lane 11 drifts one unit interval in mid-run with the host not reading LANE_ACTIVE, trips after 2,048 failing words, scans and returns one unit interval later at the fixed latency with no host write, counting one trip and one lock loss |
| `neighbor_drift` | the same on neighbor lane 26, whose words the drift carries into the next crossing, read masked while it scans |
| `word_checks_self_test` | planted faults make `readout_record` and `register` fire on flag bit 5 and on the ranges of COMMAND_ERRORS and the lane counters |
| `border_gate_tear` | lane 0, which carries all of tx 0, masked and unmasked by 40 LANE_MASK writes while running with pads at 30 %, eight accepts around each gate change, and lane 12 relocked three times: every border word is one whole word with its own parity, and the rows carry the words sent |
| `border_relock_together` | border lanes 1, 5, 6, 7, 12, 19, 22 and 23 relocked together twice with pads at 30 %, returning at one BC0 in three successive core cycles, with accepts around every relock write and at each return: every search crossing takes each lane in all three slots or in none, and the first record after RUN shares its orbit position with the last one answered before it |
| `resync_after_bc0` | RESYNC alone at orbit positions 1, 3 and 5 of successive orbits and CORE_CONTROL bit 1 landed at position 3, with OUTPUT_DELAY 0 and NEIGHBOR_READ_DELAY 5: every output word keeps its marker through each resync, the sorter words of position 0 even, and the board compared at its latency after each |
| `command_drops` | L1As lost in three failing fast-command words and 72 words dropped by parity flips, checked in flag bit 5, ACCEPT_COUNT and COMMAND_ERRORS. At a LANE_ERROR_LIMIT of 1,000 lane 29 past its limit while running sets CORE_STATUS bit 4 and stays locked until the host relocks it at a resync, and the same errors with RUN clear trip it |
| `lane_stuck_high` | front-end lane 0 and neighbor lane 25 held high and lane 13 held low for three orbits of 251 crossings at a LANE_ERROR_LIMIT of 4,095, with pads at 30 %. The stuck word at orbit position 0 where the toggle phase has its level fails by the two words before it, so no ghost pad reaches tx 0 or the search, WORD_ERRORS counts every stuck word and the first word after the return, and the lanes stay locked and deliver again |
| `lane_stuck_even_orbit` | lane 0 held high and lane 13 held low for three orbits of 250 crossings, where the toggle phase is 0 at every position 0: lane 13's word 0x000 fails there by the chain, and each lane counts 751 failing words and 747 parity errors |
| `fast_command_stuck_high` | lane 29 held high for three orbits of 301 crossings at a LANE_ERROR_LIMIT of 150 with RUN set and no L1A: the word 0xFFF at position 0 decodes no command, so ACCEPT_COUNT stays 0 and no resync runs, CORE_STATUS bit 4 rises, COMMAND_ERRORS counts every dropped word, lane 29 stays locked, and after the return the host relocks it at a resync and accepts count again |
| `lane_bit9_toggle` | payload bit 9 of lanes 2 and 23 toggling with the crossing from 10 crossings after RUN, beside pads at 30 %, which the alignment one bit earlier reads as its frame bit. Each lane is relocked, lane 2 about 20 us after the toggle starts, and must be active within 1,800 crossings of the reply at EYE_DWELL 3 and an orbit of 250, at the bit alignment of a lane of equal skew and the arrival read before RUN, and deliver its pads, the toggled one included, with compare on throughout and no error counted. With release 1.2.4's lane receiver lane 2 stays in state 3 and `lock` fires |

The case `clock_loss` also keeps background requests on port B through the loss and reads BOARD_ID and a refused LANE_ACTIVE through port B. The full-length readout run, `rate/readout_rate`, sends about 2,000 accepts at a 100 kHz mean with random spacings of at least one crossing, with background requests on both ports, checks every record and prints the readout throughput against the requirement of 15 MB/s.

## Running

```
make -C tb ci            # every case in CI length
make -C tb full          # every case at full length
make -C tb coverage      # RTL line coverage over the CI cases, every file at least 90 %
make -C tb coverage-test # the per-file coverage check on a stand-in file, also run before every CI run
make -C tb netlist       # smoke and charge_window_random on the synthesized netlist, through signoff/netlist
make -C tb case CASE=smoke MODE=full
make -C tb test          # Ethernet self-test against the stand-in board, with planted faults
make -C tb rate          # full-length readout run, outside CI
make -C tb misses-test   # handling of the listed misses, also run before every CI run
```

## Line coverage

`make -C tb coverage` builds the simulation with Verilator's line coverage, runs every case at CI length and merges the data. Every RTL file must reach 90 % of its lines, and so must the whole. A file of wiring alone has no line to cover and is named as such, while any other file missing from the data fails.

Lines that no input of the board can reach are listed in `tests/cases/tb/coverage_unreachable.txt`, one a line with the file below `rtl/`, the line's text in double quotes and the reason. A text that several lines share is written `file.v#k` for its k-th occurrence. Listed lines count neither way. The lane receiver's placement and tap interval tables are functions that run only at elaboration, so a `coverage_off` pragma leaves them out instead of a list row per line. A listed line that a case hits, a text that is missing, ambiguous or no coverage point, and a list line that cannot be read each fail the check, so the list cannot hide a line that tests reach. `coverage-test` runs the check on a stand-in counter with its own coverage data and needs the good list to pass and ten bad inputs to fail.

## Listed misses

A case that fails for a design fault that is not yet fixed is named in `tests/cases/tb/known_misses.txt`, one line each with the case name and the fault in a few words. It still runs and prints `FAIL (listed miss)` with that reason, and it does not fail the run. A listed case that passes fails the run, and so does a line without a reason or with a name that has no case file, so the list holds only the cases that still fail. `misses-test` plays the runner against `stand_in_simulation.py`, which answers with the result a case names, and checks all four outcomes. With the line that turns a listed pass into a pass planted in the runner, it fails.

The self-test runs the PHY, network, host and readout code against a stand-in board written from the interface specification, through the RGMII pins at +100 and -100 ppm. It plays every scenario, a lossy network, a receive clock stopped inside a frame, an MDIO write and read, and readout datagrams with and without dropped records, once over a network that reorders and repeats them. Eight planted faults must each fire their check: a corrupted record byte, a datagram lost behind the network model, a record dropped without a gap in accept numbers, reordered records taken in arrival order, a reply with a wrong address, a reply with wrong data, a transmit clock 0.5 ns after the data, and a bad FCS.

The board's PHY configuration waits 20 ms after the PHY reset. The bench shortens it to 2,000 system cycles through the top's parameter `MDIO_STARTUP_CYCLES`, which the Makefile passes only when the top has it, and the PHY reset stretch of 10 ms to 1,000 system cycles through `PHY_RESET_CYCLES` in the same way, so that the stretch ends before the host opens its session. Without it no CI case lasts long enough to see the configuration, and `phy_configuration_check = 0` leaves the MDIO writes and PORT_STATUS bit 1 unchecked and says so in the log.

The netlist run hands the flow's `l1mu_top.json` (`NETLIST_JSON`) to the sign-off flow in signoff/netlist, which converts it to Verilog and simulates it on the yosys ECP5 cell models, the block RAM model and the other primitive models of `sim/ecp5` (note "Simulation sign-off").

`BUILD` (default `../build/tb`) holds the simulations and one folder per case with its log and table file. `MODEL_BUILD` names the model library's build folder, and `JOBS` the number of cases run at once and the build's threads. The runner starts the longest cases first, judged by their wall time in the last run into the same folder, or else by their run in orbits with a full table load counted as the longest.
