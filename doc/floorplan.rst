Floorplan
=========

The board fills about three quarters of the LFE5U-85F's logic. The front-end lanes enter on the left banks, the neighbor lanes and every LVDS output use the right banks, and the two RGMII ports sit on the top and bottom banks. Placement is left to nextpnr's static placer except for one region and 78 pinned cells. They keep the registers and output selects of the two timing-critical hand-offs that nextpnr does not time close to the clock sites and pads those hand-offs depend on, and the power-up reset between its two asynchronous sources.

The release 1.1 run of commit 542616b (run record "Release 1.1") keeps right_edge and the two pins and drops the region over every flip-flop (section "Why the sample registers are pinned"). The floorplan report on its passing seeds 2 and 3 finds every constrained cell in its region and both sample registers on their sites, the left one with 7 core_clock flip-flops in its tile and the right one alone. Placement uses 60,546 TRELLIS_COMB (72.4 %) and 41,710 flip-flops (49.9 %), the slices 24,096 LUT4 and the duplicate removal 7,293. right_edge holds 488 constrained cells, and Missed counts 8 renamed carry cells, against 4 in release 1.0. The tables below are still those of release 1.0 unless they name a later run.

The placement, unit and utilization figures in this note come from the release run of commit ab7f4f8, seed 2, which is the committed seed. Seeds 2, 3 and 4 of that run passed the sign-off, and seed 1 looped in the static placer's strict legalisation until the 45-minute limit ended it. The section "Other seeds" gives what seeds 3 and 4 do differently. The figures of the regions and pinned registers come from run 11 of commit 65cbbec on the same netlist, in which all four seeds pass, and its repeat on commit 37008d5 gave the same routed designs. Figures of earlier runs appear only as history.

We produce the figures with ``make -C flow floorplan-report``, which writes ``build/flow/floorplan/floorplan_figures.rst``. It reads the routed JSON of the committed seed, or the one named by ROUTED, and the ``pnr.log`` beside it. The make target always writes the same file, so for seeds 3 and 4 we ran ``flow/floorplan_report.py`` with the same arguments and another ``--output``.

Device map
----------

nextpnr numbers the device in columns X 0 to 126 from the left and rows Y 0 to 95 from the top. Column 0, column 126, row 0 and row 95 hold the pads. The report takes every site from nextpnr itself, run on an empty netlist, and the banks from the Trellis I/O database.

======================== =================== ========================== ======
Resource                 Columns             Rows                       Sites
======================== =================== ========================== ======
Logic slices (LUT4, FF)  2-124               2-93 except the rows below 83,640
EBR (DP16KD)             52 columns in 4-120 22, 46, 70, 82             208
Multipliers (MULT18X18D) 52 columns in 4-119 10, 34, 58                 156
PLL (EHXPLLL)            1, 125 and 2, 124   4 and 94                   4
ECLKSYNCB                0, 126              46-47                      10
ECLKBRIDGECS, CLKDIVF    0, 126              46                         2, 4
DCCA                     3, 123 and 67       46 and 0, 95               56
======================== =================== ========================== ======

Every logic tile holds 8 LUT4 and 8 flip-flops, so a box of c columns and r logic rows offers 8 c r of each. The EBR rows are full-width rows of memory tiles, and the logic is split into eight bands between the EBR and multiplier rows.

==== ====== =============== ====== ==== =================================================
Bank Side   Pads at         In BGA Used Use
==== ====== =============== ====== ==== =================================================
0    top    columns 4-65    32     12   geographic address, PHY resets, LEDs, board reset
1    top    columns 69-121  40     15   PHY A RGMII and MDIO, local oscillator
2    right  rows 11-44      32     10   neighbor inputs and outputs
3    right  rows 47-92      48     5    sorter outputs, PHY B receive clock
4    bottom columns 107-121 14     13   PHY B RGMII and MDIO
6    left   rows 47-92      48     14   front-end inputs
7    left   rows 11-44      32     12   crossing clock, fast command, front-end inputs
8    bottom columns 4-18    13     0    configuration flash
==== ====== =============== ====== ==== =================================================

The clock sites follow from the clock plan (note "Clock and reset plan").

* The crossing PLL is the upper-left PLL at X1/Y4, next to its input pair in bank 7. The system PLL is the upper-right PLL at X125/Y4, next to the oscillator in bank 1.
* Both ECLKSYNCB, the ECLKBRIDGECS and the left CLKDIVF sit at the left edge clock sites at X0/Y46. The right CLKDIVF is at X126/Y46.
* The core clock and the crossing clock enter the global network at the left DCCA sites (X3/Y46), sclk_right and PHY B's receive clock at the right ones (X123/Y46), and the system clocks and PHY A's receive clock at the top (X67/Y0).

Regions
-------

``flow/floorplan.py`` runs before placement (``--pre-place``). It holds the registers of the two hand-offs that nextpnr does not time, since nothing in the placer pulls them to where their crossing bound needs them, and the power-up reset, which the placer split across the device on one seed.

* The region right_edge takes the transmitters and the delay-line controls of the neighbor lanes by name, each with the whole carry chain it belongs to.
* Each grid's reference_sample register is pinned to one flip-flop site beside the crossing PLL.
* The power-up hold and its three synchronizer stages are pinned to one tile halfway between the board_reset_n pad and the system PLL.
* The group select of every output gearbox is pinned to the logic tile beside its pad (section "Output selects").

========== ======= ==== ============ ======================================================== =========== =========
Region     Columns Rows Less         Holds                                                    LUT4 in box FF in box
========== ======= ==== ============ ======================================================== =========== =========
right_edge 116-125 0-95 none         transmitters, DIRECTION and MOVE of neighbor lanes 24-28 6,120       6,120
========== ======= ==== ============ ======================================================== =========== =========

=================================== ===========================================
Pinned cell                         Site
=================================== ===========================================
left_grid.reference_sample          X2/Y6/SLICEA.FF0
right_grid.reference_sample         X2/Y7/SLICEA.FF0
power-up hold                       X71/Y5/SLICED.K0
power-up synchronizer, three stages X71/Y5/SLICEA.FF0, SLICEA.FF1 and SLICEB.FF0
output selects, 8 per gearbox       X124 on the pad's row, SLICEA to SLICED
=================================== ===========================================

The box of right_edge is 9 logic columns of 85 logic rows, 6,120 LUT4.

Right edge
~~~~~~~~~~

The transmitters hand their held group registers and group select from core_clock to the ODDRX2F gearboxes on sclk_right, and the delay-line controls of the neighbor lanes reach the right-edge DELAYF from the core. nextpnr times neither hand-off. In run 3b the placer moved the transmitters to column 78 and the transmit crossing failed its bound, and in run 4 one direction control of lane 28 lay 3.76 ns of route from its pad and missed the bound by 0.06 ns. The region keeps both groups in the ten columns beside the right-edge pads, and the crossing rows bound them as follows (note "Clock and reset plan", section "Clock crossings").

* Transmit groups, 4.15 ns, half of the shortest core period, with one LUT level for the group select.
* Transmit load slots, 4.15 ns.
* Delay-line controls of the right lanes, 4.15 ns.

The rest of lanes 24 to 28 is placed freely, and the placer sets it near the trigger path that their search taps feed. Up to release 1.2.1 the tap compare and the direction logic in front of MOVE and DIRECTION sat in right_edge with them. The compare drew the tap, the target and the state machine's tap action towards the right edge, and the lane's sweep and lock control ran between the middle of the die and the right edge, the worst core path of seeds 1 and 4 of the release 1.2.1 run and of seeds 1 to 3 of run 16. Run 17 added a region from X100 to X115 for the rest of those lanes, 3,958 cells, and all four seeds stalled in the strict legalisation, so it was not kept (run record "Run 17: a region for the neighbor lanes").

From commit 9aa5279 the lane keeps its compare and step control and registers MOVE and DIRECTION once more on their way out. right_edge then holds two flip-flops of each neighbor lane and the lookup table of each that gates it with the lane's reset, 20 cells, and the rest of each lane sits at X45 to X74 on all four seeds of run 18, which met every clock (run record "Run 18: delay-line outputs registered, MDIO start-up end registered").

The direction logic of lanes 24 to 28 used to hold eight carry chains. nextpnr adds a carry cell of its own at each end of a chain, two lookup tables each, and names them ``$nextpnr_CCU2C_<n>``, so the name rule missed 32 cells, of which the report counted the 8 that drive a named net. The floorplan therefore takes every cell joined to a matched cell through FCO and FCI, and the report fails on a missed cell. The 32 cells were constrained from run 13 to release 1.2.1. Since 9aa5279 no chain of the receivers is in the region.

Phase reference
~~~~~~~~~~~~~~~

The 40 MHz phase reference leaves the crossing PLL on fabric routing. The grid's sampling margin depends on the reference's route to reference_sample less the divided clock's insertion, which must stay within 1.69 ns. In run 6 the sample registers lay wherever the placer put them and the skew came to 3.1 to 3.9 ns on the left and 5.0 to 5.8 ns on the right. From run 7 to the release run a box of 5 by 7 tiles beside the PLL at X1/Y4 held both registers, and the skew came to 0.26 to 0.92 ns. Run 11 pins them to tiles X2/Y6 and X2/Y7, where seeds 3 and 2 of the release run had put them with 0.28 and 0.34 ns.

Power-up reset
~~~~~~~~~~~~~~

The power-up hold is one lookup table that is high while board_reset_n is low or the system PLL is unlocked, and it sets the three stages of the power-up synchronizer asynchronously. Two crossing rows bound its routes by one system period, 7.99 ns, from the pad and from the PLL's lock through the hold to the stages' LSR inputs. The sign-off takes the latest arrival of any asynchronous source at the stages, so both rows print the same figure, which on every seed of release 1.1 was the lock's.

The two sources sit at opposite ends of the top edge. Ball A9 is PIO B of column 18 in row 0 in the Trellis I/O database of the LFE5U-85F, bank 0, and the system PLL is the upper-right PLL at X125/Y4. On seed 4 of release 1.1 the placer put the hold at X19/Y4 beside the pad and the stages at X71/Y5 and X76/Y11, so the lock crossed 106 columns to the hold and the hold's output crossed back 57.

======================================= ============== ========================
Seed 4 of release 1.1 (ns)              From the pad   From the system PLL lock
======================================= ============== ========================
Route to the hold                       1.05           4.48
Hold, lookup table                      0.18           0.18
Route from the hold to the last stage   3.30           3.30
LSR setup                               0.29           0.29
Row delay (bound 7.99)                  4.82           8.25
======================================= ============== ========================

We pin the hold and the stages to tile X71/Y5, halfway between column 18 and column 125. Each source then has about 53 columns to cover, which the release seeds routed in 2.5 to 2.9 ns where they had to, and the hold reaches the stages inside the tile in 0.24 ns, so we expect about 3.7 ns against the 7.99 ns bound on any seed. Beside the pad the lock would cross 107 columns, 4.48 ns on seed 4, and the last stage, which sets 742 system_clock flip-flops between columns 55 and 124 as the power-up reset, would start from column 19.

The three stages have an LSR net of their own, so the other five flip-flop sites of the tile stay empty. Lookup tables of other logic still use the tile. The floorplan takes as the hold the lookup table on the board_reset_n pad that drives flip-flop LSR inputs, and stops with an error unless it finds exactly one with three stages. It matches no cell name, so a change of board_resets.v that keeps the structure keeps the pins.

Why the sample registers are pinned
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seed 1 looped in the strict legalisation with the box of 5 by 7 tiles in run 10 and in the release run, and with a box of 8 by 10 tiles in run 10. We ran seed 1 of the release netlist again and read the placer's state from the stalled process through nextpnr's Python, called from a debugger. The box was not too small. What it held left one of its two registers no legal site.

* Capacity is not short. The box offers 280 LUT4 and 280 flip-flops for 2 constrained flip-flops, and right_edge offers 6,120 of each for 271 LUT4 and 152 flip-flops. Neither region holds an EBR, a clock buffer or a pad-side cell, and no constrained carry chain has to be placed whole.
* nextpnr's ECP5 model gives the eight flip-flops of a logic tile one clock and one LSR net, and the two of a slice one clock enable. The left register (core_clock, no reset, no enable) fits only where every flip-flop of the tile is of that kind. The right register runs on sclk_right, which no other logic near the PLL uses, so it fits only into a tile without any other flip-flop.
* The legaliser places the clusters first, largest first, which include every LUT and flip-flop pair, and the single cells after them. The two registers therefore come among the last 1,850 cells, when receiver logic of lanes 10 and 11 fills the box. To make room it may evict a single cell, but never a member of a cluster, and its search for one cell has no limit.

When the legaliser reached the right register on seed 1, the receivers held flip-flops in all 35 tiles of the box. The 10 tiles with a single flip-flop hold it as part of a LUT and flip-flop pair, so neither a free site nor an eviction gave the register a legal place, and the legaliser searched the box for it without end. The unplaced cells stayed at 1,848 from 2 to 8 minutes into the step, with the left register among them, waiting behind the right one.

============================================ ============= ==============
Sites in the box of 35 tiles, stalled seed 1 Left register Right register
============================================ ============= ==============
Free flip-flop sites it can take             0             0
Sites after evicting a single flip-flop      29            0
Sites after evicting a clustered flip-flop   17            10
============================================ ============= ==============

The samples of the stalled process show the search trying sites inside the box, so it did reach the region. The loop of the public nextpnr issue "Region constraints are hard to use on a large design", whose search never reaches the region, is therefore not what stopped seed 1.

The seeds that passed had no margin either. In the routed release designs the right register's tile was the only one in the box that could take it on seeds 2 and 3, and one of three on seed 4, and no tile of the box was free of flip-flops on seeds 2 and 3. A larger box helps only while the receivers leave some of it free, and in the first release attempt the placer spread the left lanes' lock control into the box of 8 by 10 tiles as well.

A pinned cell is fixed before placement and the legaliser never takes it up. It can still lose its site, because the legaliser evicts a single flip-flop, pinned or not, to make room for another and then places the evicted one again. Only a flip-flop of the same clock and LSR net can take a register's site. The right register is the only sclk_right flip-flop outside right_edge, and the left one shares its tile with other core_clock flip-flops without leaving its site on every seed of run 12c. Run 11 also held every other flip-flop out of the two tiles with a region, but on the netlist of the charge-dependent windows that region cost the core and system clocks two of four seeds (run 12 against run 12c, runs/pnr-12-keep-out.md), so it was taken out. The floorplan report fails on a register off its site and on a flip-flop of another clock in its tile. The floorplan stops with an error when it finds no sample register of a grid, where a renamed register used to drop out of its region silently.

right_edge shares the hazard with far more room. Up to release 1.2.1 its constrained flip-flops were 139 on core_clock with core_reset, 8 on sclk_right and the 5 MOVE registers of the right lanes, each with an LSR net of its own. A MOVE register that lost its site would need one of the tiles without a flip-flop, which the floorplan report counts (table in the section "Use of the regions"). An earlier release run left 27 to 92 of them. In run 22c the region holds 190 transmitter flip-flops on core_clock with core_reset, 8 on sclk_right and the 10 MOVE and DIRECTION registers on core_clock without an LSR net, which any core_clock tile without a set or reset can take, and the four seeds left 20 to 54 tiles without a flip-flop.

Use of the regions
~~~~~~~~~~~~~~~~~~

A region keeps its own cells in, but other cells may share it. On seed 2 of run 11 the placer filled the right-edge box with the duplicate removal, port B, the trigger path registers, port A and the slices.

========== ==== =========== ==== ====== ====== ======================= ======================= ========== ====================
Region     Seed Constrained LUT4 FF     Missed LUT4 used in box        FF used in box          EBR used   Tiles without FF
========== ==== =========== ==== ====== ====== ======================= ======================= ========== ====================
right_edge 1    423         271  152    4      4,945 of 6,120 (80.8 %) 3,468 of 6,120 (56.7 %) 9 of 12    35 of 765
right_edge 2    423         271  152    4      4,913 of 6,120 (80.3 %) 3,416 of 6,120 (55.8 %) 5 of 12    62 of 765
right_edge 3    423         271  152    4      5,111 of 6,120 (83.5 %) 2,973 of 6,120 (48.6 %) 2 of 12    33 of 765
right_edge 4    423         271  152    4      5,061 of 6,120 (82.7 %) 3,072 of 6,120 (50.2 %) 2 of 12    34 of 765
========== ==== =========== ==== ====== ====== ======================= ======================= ========== ====================

In run 22c (commit 51d75f0) the region holds 355 cells and misses none. They are 335 transmitter cells, among them the held payload bits and BC0 flags of the load slot, and 20 receiver cells, the 10 MOVE and DIRECTION registers and the 10 lookup tables that gate them with the lane's reset. The largest other units in its box on seed 2 are the duplicate removal (2,948 cells), port B (1,679), the trigger path registers (1,216), the slices (1,012) and port A (1,003).

========== ==== =========== ==== ====== ====== ======================= ======================= ========== ====================
Region     Seed Constrained LUT4 FF     Missed LUT4 used in box        FF used in box          EBR used   Tiles without FF
========== ==== =========== ==== ====== ====== ======================= ======================= ========== ====================
right_edge 1    355         147  208    0      5,309 of 6,120 (86.7 %) 3,188 of 6,120 (52.1 %) 1 of 12    54
right_edge 2    355         147  208    0      5,359 of 6,120 (87.6 %) 3,602 of 6,120 (58.9 %) 7 of 12    24
right_edge 3    355         147  208    0      5,239 of 6,120 (85.6 %) 3,781 of 6,120 (61.8 %) 6 of 12    20
right_edge 4    355         147  208    0      5,349 of 6,120 (87.4 %) 3,449 of 6,120 (56.4 %) 6 of 12    49
========== ==== =========== ==== ====== ====== ======================= ======================= ========== ====================

* In run 11 right_edge held 338 transmitter cells and 85 receiver cells. The receiver cells are the 10 MOVE and DIRECTION registers of lanes 24 to 28 and 75 LUT4 that synthesis named after them. The largest other units in its box on seed 2 are the duplicate removal (2,670 cells), port B (1,828), the trigger path registers (1,166), port A (784) and the slices (606).
* Missed counts the carry cells that nextpnr renames to ``$nextpnr_CCU2C_...`` whose output net matches a region's rule while their own name does not. Such a cell is not constrained. These are 4 carry cells of the direction logic of lanes 24 and 25 (``$nextpnr_CCU2C_533``, ``_535``, ``_543`` and ``_545``). They landed inside the right-edge box anyway on all four seeds of run 11, at X117 to X121 and Y9 to Y19.
* Both sample registers sit on their sites on all four seeds, with no other flip-flop in their tiles and 4 to 8 LUT4 of other logic.

The report lists every constrained cell outside its region, every pinned cell off its site and every other flip-flop in a pinned tile, and then fails. It found none on the four seeds of run 11.

The region and the pins exist for the following margins, which the sign-off measured on run 11. The bounds are those given above.

========================================== ====== ====== ====== ======
Route delay or skew (ns)                   Seed 1 Seed 2 Seed 3 Seed 4
========================================== ====== ====== ====== ======
Transmit groups into the gearboxes         3.93   3.86   3.66   3.24
Transmit load slots                        3.37   2.88   3.50   3.29
Delay-line MOVE and DIRECTION, right lanes 2.67   2.86   3.08   2.83
Reference skew, left grid                  0.29   0.29   0.29   0.28
Reference skew, right grid                 0.34   0.34   0.34   0.34
========================================== ====== ====== ====== ======

Where the units land
--------------------

Every other unit is placed freely. The report attributes a cell to a unit by its instance path, and a renamed cell or a pad by its nets or its neighbours. That took 4,048 of the 99,141 cells of seed 2, and 17 cells belong to no unit. The box spans all logic, flip-flop, distributed RAM and EBR cells of a unit, and the core box leaves out the outer 5 % on each axis.

============================== ===== =============== =============== ============
Unit                           Cells Box             Core box        Centroid
============================== ===== =============== =============== ============
Lane receivers                 22759 2-124 / 2-73    4-73 / 3-47     33.4 / 21.4
Lane transmitters              359   116-124 / 25-63 116-124 / 33-62 119.7 / 43.2
Seed-and-search slices         42395 2-124 / 36-93   7-117 / 44-92   57.2 / 69.0
Duplicate removal              10143 72-124 / 44-93  81-118 / 51-91  99.3 / 71.7
Trigger path registers         1659  22-124 / 28-78  34-124 / 38-65  98.4 / 50.2
Timing unit                    201   45-68 / 25-32   46-61 / 25-30   52.6 / 28.0
Register bus                   1952  71-124 / 3-37   81-123 / 4-31   103.8 / 19.4
Core bridge                    361   53-93 / 19-39   76-82 / 25-33   78.9 / 28.3
Core registers                 1162  18-97 / 2-75    28-80 / 20-39   65.4 / 31.5
Clocking                       322   2-123 / 2-39    77-96 / 6-21    84.2 / 12.7
Clock monitor                  453   78-124 / 2-48   81-123 / 2-37   98.8 / 16.5
Reset control                  91    60-124 / 2-38   82-124 / 2-37   99.8 / 23.0
Address and grid synchronizers 21    51-95 / 2-28    51-95 / 2-26    67.8 / 15.7
Readout                        3183  22-118 / 21-48  37-71 / 26-44   53.1 / 36.3
Readout packer                 639   68-120 / 11-28  72-105 / 18-27  86.1 / 22.3
Ethernet port A                6644  79-124 / 2-32   82-121 / 3-21   100.6 / 11.5
Ethernet port B                6630  83-124 / 4-90   88-123 / 21-43  107.6 / 32.1
Top-level nets, no unit        7     16-121 / 3-72   16-121 / 3-72   105.1 / 18.3
============================== ===== =============== =============== ============

* The receivers fill the upper left beside banks 6 and 7 and reach across the top rows to column 73 in their core box.
* The slices take the lower half, from row 44 in their core box. Their eight momentum-table copies use 64 EBR in the rows 46, 70 and 82.
* The duplicate removal sits in the lower right, from column 81 and row 51 in its core box.
* The readout lies between the receivers and the slices, around column 53 and row 36. Its 28 EBR lie in the rows 22 and 46.
* Port A, the register bus and the clock monitor sit at the top right beside bank 1, where port A's pads are.
* Port B sits below port A at rows 21 to 43 of its core box, 52 rows or more from its RGMII pads in bank 4 on row 95. Its receive clock enters at the right in bank 3. Port A's 5 EBR lie in row 22, and port B's in rows 22 and 46.

Each slice is spread over much of the width, and the slices do not keep their order from top to bottom.

================ ===== ===== === ============== ============== ============
Slice            LUT4  FF    EBR Box            Core box       Centroid
================ ===== ===== === ============== ============== ============
trigger.slice[0] 3,172 2,301 8   2-107 / 37-77  4-99 / 47-68   36.2 / 59.2
trigger.slice[1] 3,214 2,275 8   15-122 / 40-65 19-114 / 44-60 52.5 / 52.9
trigger.slice[2] 3,249 2,314 8   2-96 / 36-85   3-82 / 51-80   34.3 / 70.4
trigger.slice[3] 3,185 2,259 8   35-100 / 38-73 52-90 / 40-68  71.3 / 58.4
trigger.slice[4] 3,096 2,194 8   17-93 / 38-93  22-87 / 40-92  51.3 / 76.3
trigger.slice[5] 2,983 2,124 8   35-97 / 43-93  38-90 / 47-93  60.9 / 81.8
trigger.slice[6] 2,648 2,002 8   2-108 / 43-93  4-99 / 47-93   50.6 / 81.2
trigger.slice[7] 2,383 1,882 8   40-124 / 40-93 82-124 / 44-92 111.8 / 75.4
================ ===== ===== === ============== ============== ============

Other seeds
-----------

Seeds 3 and 4 put every unit in the same part of the device as seed 2, and their utilization by unit is identical. They differ in the following ways.

* Seed 2 spreads the receivers wider and flatter. On seeds 3 and 4 their core box ends at column 62 or 63 and reaches row 52 or 51.
* With the receivers narrower, port A, the clocking and the core bridge sit 5 to 10 columns further left on seeds 3 and 4.
* The duplicate removal starts lower, at row 62 or 61 of its core box, and the readout about 5 rows lower.
* Seed 4 keeps the transmitters in rows 27 to 48, a shorter strip than on seeds 2 and 3.
* The single slices change places from seed to seed. slice[7] lies at column 111.8 on seed 2, 71.4 on seed 3 and 59.9 on seed 4, while the slices as a whole stay within 4 columns and 3 rows of each other.
* In the right-edge box the duplicate removal is the largest other unit on seeds 3 and 4 (2,145 and 2,485 cells), where it is the slices on seed 2.

============================== =============== ============ =============== ============
Unit                           Seed 3 core box Centroid     Seed 4 core box Centroid
============================== =============== ============ =============== ============
Lane receivers                 3-62 / 3-52     28.8 / 24.8  4-63 / 4-51     29.7 / 24.2
Lane transmitters              116-124 / 35-54 119.2 / 43.1 116-123 / 33-45 118.8 / 39.0
Seed-and-search slices         7-113 / 39-92   60.8 / 66.9  7-110 / 40-92   59.5 / 67.8
Duplicate removal              63-122 / 62-92  97.8 / 78.5  74-122 / 61-91  101.1 / 76.0
Readout                        35-71 / 32-50   49.7 / 41.6  34-72 / 33-50   49.4 / 41.7
Clocking                       64-91 / 9-18    74.8 / 12.7  66-91 / 9-18    75.8 / 13.3
Core bridge                    65-72 / 18-30   69.6 / 24.3  66-73 / 14-28   70.2 / 22.7
Ethernet port A                72-117 / 2-17   93.8 / 8.7   73-119 / 2-18   95.5 / 9.1
Ethernet port B                79-123 / 16-39  105.1 / 26.1 80-123 / 17-54  106.4 / 29.2
============================== =============== ============ =============== ============

Both seeds keep the same 423 cells in right_edge and have the same 4 missed carry cells, again inside the right-edge box. In the release run the sample registers sat in the box of 5 by 7 tiles, at X2/Y6 (left) and X4/Y2 (right) on seed 3 and at X5/Y7 and X5/Y6 on seed 4.

Placement picture
-----------------

.. image:: ../runs/release-1.0-placement.png

``make -C flow pnr`` writes this picture as ``placement.png`` beside the routed design, and we took it from seed 2. Each tile is 4 by 4 pixels and takes the colour of the unit with most cells in it.

* The receivers are orange. They cover the whole upper left, across to about column 78 in the top rows and down to about row 52 at the left edge.
* The readout is yellow. It runs as a band from columns 68 to 81 near row 20 down to columns 35 to 68 in rows 29 to 45. The core registers are olive beside it, around columns 65 to 80 and rows 27 to 38.
* The slices are blue over the lower half and reach up to about row 38 in the middle of the device.
* The duplicate removal is purple in the lower right, from about column 95 near row 50 and column 78 near the bottom. A strip of slice tiles lies between it and the right edge below row 64, where slice[7] sits.
* The Ethernet ports are teal in the upper right, with the register bus and the core bridge as dark grey patches among them.
* The clocking is black, a cluster of tiles at columns 77 to 82 in rows 5 to 15 and a few near column 91 in rows 12 to 21. The two PLLs show as black tiles at X1/Y4 and X125/Y4 and the edge clock site at X0/Y46.
* The trigger path registers are light blue, mainly in a band at rows 40 to 45 beside the ports and along the right edge between rows 47 and 66.
* The transmitters are red in only 29 tiles at columns 116 to 124 between rows 25 and 62. Other units outnumber them in most tiles of the right-edge box.

Utilization
-----------

LUT4 counts every TRELLIS_COMB cell, logic, carry and distributed RAM alike. DELAYF counts the I/O logic cells whose delay line has a MOVE input, and the device offers one per I/O logic site (224 IOLOGIC and 141 SIOLOGIC). The report checks the design's totals and the device's sites against nextpnr's utilisation in the log.

============================== ====== ====== ====== ====== === === ====== ===
Unit                           LUT4   Share  FF     Share  EBR IO  DELAYF PLL
============================== ====== ====== ====== ====== === === ====== ===
Lane receivers                 15,062 18.0 % 7,509  9.0 %  0   30  30     0
Lane transmitters              217    0.3 %  142    0.2 %  0   9   0      0
Seed-and-search slices         24,980 29.9 % 17,351 20.7 % 64  0   0      0
Duplicate removal              7,229  8.6 %  2,914  3.5 %  0   0   0      0
Trigger path registers         621    0.7 %  1,038  1.2 %  0   0   0      0
Timing unit                    111    0.1 %  90     0.1 %  0   0   0      0
Register bus                   1,217  1.5 %  735    0.9 %  0   0   0      0
Core bridge                    140    0.2 %  221    0.3 %  0   2   0      0
Core registers                 756    0.9 %  358    0.4 %  0   0   0      0
Clocking                       236    0.3 %  86     0.1 %  0   2   0      2
Clock monitor                  219    0.3 %  234    0.3 %  0   0   0      0
Reset control                  56     0.1 %  35     0.0 %  0   1   0      0
Address and grid synchronizers 9      0.0 %  12     0.0 %  0   5   0      0
Readout                        2,241  2.7 %  886    1.1 %  28  0   0      0
Readout packer                 327    0.4 %  312    0.4 %  0   1   0      0
Ethernet port A                3,751  4.5 %  2,858  3.4 %  5   12  5      0
Ethernet port B                3,718  4.4 %  2,877  3.4 %  5   14  5      0
Top-level nets, no unit        7      0.0 %  0      0.0 %  0   5   0      0
Design                         60,897 72.8 % 37,658 45.0 % 102 81  40     2
Device                         83,640        83,640        208 365 365    4
============================== ====== ====== ====== ====== === === ====== ===

The design takes 49.0 % of the EBR, 22.2 % of the pads, 11.0 % of the delay lines and half of the PLLs. The pads follow the logic they connect to, so the LEDs count with the units that drive them, and the five pads left over are the clock inputs and the RGMII transmit clocks.

What was tried and taken out
----------------------------

Run C gave each Ethernet port a region beside its bank, port A at the top by bank 1 and port B at the bottom by bank 4. On three of its four seeds the static placer's strict legalisation ran for over 40 minutes without ending and the runs were stopped. On the fourth a cell named after port B that drives port A's transmitter was constrained into port B's region by its name, and the system clock failed at 118.5 MHz. We took both regions out again (commit 82c0533), and run 7 and later place the ports freely. Port B therefore lands at the top right, far from its pads. Their flip-flops run on the PHY receive clocks, which little else near a bank uses, the situation of the section "Why the sample registers are pinned", but we have not run those regions again to confirm that cause.

The box of 5 by 7 tiles for the sample registers, from run 7 to the release run, and the box of 8 by 10 tiles of run 10 were replaced by the pins in run 11.

What a later change must keep
-----------------------------

* Keep right_edge over the transmitters and the DIRECTION and MOVE registers of neighbor lanes 24 to 28, with their carry chains.
* Keep the lane's MOVE and DIRECTION as output registers fed from the lane's own registers, with no compare in front of them, so no lane logic is drawn into right_edge. It protects the transmit group, transmit load slot and delay-line bounds of 4.15 ns, which nextpnr does not time.
* Keep both reference_sample registers pinned beside the crossing PLL, without a region over every other flip-flop. The pins protect the 1.69 ns reference skew limit and keep the legaliser from looping. A move of the crossing PLL needs the sites to follow. A new name of the sample registers makes the floorplan fail.
* Keep the power-up hold and its three stages in one tile between the board_reset_n pad and the system PLL. A move of either source needs the site to follow.
* Do not constrain a flip-flop into a box shared with other logic unless its clock and LSR net can find a tile there. Count the tiles that take each constrained control set, as in the section "Why the sample registers are pinned".
* The right-edge rule matches cell names, so a renamed register drops out of it silently. Run the floorplan report after a change of names and check that right_edge holds what the table above lists. The report fails when a region leaves out a cell of a chain it holds or a cell named by nextpnr that drives a net of its rule.
* A region for the Ethernet ports needs its rules to follow the nets they hold, not the cell names, and room for the receive clocks' flip-flops, before it is tried again.

What is open
------------

* right_edge keeps the legaliser hazard of a shared box, bounded only by its tiles without a flip-flop. The larger search slices of the charge-dependent windows will take some of them, and the report counts them without a limit to fail on.
* The attribution by nets and neighbours is a heuristic for 4 % of the cells, and the pads' units follow from it.

Output selects
~~~~~~~~~~~~~~

Each ODDRX2F takes its four data bits from a select of three held groups, two lookup tables and a PFUMX a bit. In run 13 the placer put the select of sorter_out[2] bit 3 29 rows from its pad inside right_edge, and the transmit group row missed its bound by 0.07 ns on the committed seed (run record "Run 14: output selects pinned beside their pads"). The floorplan therefore pins data bit n of every gearbox to slice n of the logic tile in column 124 on the pad's row, the lookup table with the PFUMX on K0 and the one that feeds its F1 on K1, 72 cells for the nine gearboxes. It finds the selects from the gearboxes' TXDATA inputs and the pads' sites, which the packer sets from the LPF, and fails on a design whose transmitters feed no gearbox.

Boxes of seven and nine rows around each pad stalled the static placer's strict legalisation or displaced enough cells to miss the core clock, so the held group registers stay in right_edge and follow their selects. In run 14 the transmit group row measures 3.07 to 3.38 ns on all four seeds against 4.15 ns.

