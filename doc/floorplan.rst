Floorplan
=========

The board fills about three quarters of the LFE5U-85F's logic. The front-end lanes enter on the left banks, the neighbor lanes and every LVDS output use the right banks, and the two RGMII ports sit on the top and bottom banks. Placement is left to nextpnr's static placer except for two small regions. They keep the registers of the two timing-critical hand-offs that nextpnr does not time close to the clock sites and pads those hand-offs depend on.

The figures in this note come from run 9 seed 1, the committed seed, on the RTL of commit 5394047. Run 9 is an interim run. Its sign-off failed on all four seeds. The crossing rows of the two grid verdicts found no endpoint and 38 crossing endpoints belonged to no listed group, and seed 4 also missed the system clock at 121.43 MHz. Its placement is complete and is what we describe here. The release run replaces every figure below.

We produce the figures with ``make -C flow floorplan-report ROUTED=<routed JSON>``, which writes ``build/flow/floorplan/floorplan_figures.rst``. Without ROUTED it reads the routed JSON of seed 1 of the pnr stage.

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

``flow/floorplan.py`` runs before placement (``--pre-place``) and constrains cells by name. Both regions hold registers whose margin nextpnr does not check, so nothing in the placer pulls them to where their crossing bound needs them.

=============== ======= ==== ======================================================== =========== =========
Region          Columns Rows Holds                                                    LUT4 in box FF in box
=============== ======= ==== ======================================================== =========== =========
right_edge      116-125 0-95 transmitters, DIRECTION and MOVE of neighbor lanes 24-28 6,120       6,120
phase_reference 2-6     2-8  reference_sample of both grids                           280         280
=============== ======= ==== ======================================================== =========== =========

The box of right_edge is 9 logic columns of 85 logic rows, 6,120 LUT4. The box of phase_reference is 5 columns of 7 rows, 280 LUT4. A box of 8 by 10 tiles, tried after seed 1 of run 10 stalled in the static placer's strict legalisation, did not end that stall, and on seeds 2 and 3 the placer spread the left lanes' lock control into it and missed the system and the core clock. The small box stays, and seed 2 is the committed seed.

Right edge
~~~~~~~~~~

The transmitters hand their held group registers and group select from core_clock to the ODDRX2F gearboxes on sclk_right, and the delay-line controls of the neighbor lanes reach the right-edge DELAYF from the core. nextpnr times neither hand-off. In run 3b the placer moved the transmitters to column 78 and the transmit crossing failed its bound, and in run 4 one direction control of lane 28 lay 3.76 ns of route from its pad and missed the bound by 0.06 ns. The region keeps both groups in the ten columns beside the right-edge pads, and the crossing rows bound them as follows (note "Clock and reset plan", section "Crossings").

* Transmit groups, 4.15 ns, half of the shortest core period, with one LUT level for the group select.
* Transmit load slots, 4.15 ns.
* Delay-line controls of the right lanes, 4.15 ns.

Phase reference
~~~~~~~~~~~~~~~

The 40 MHz phase reference leaves the crossing PLL on fabric routing. The grid's sampling margin depends on the reference's route to reference_sample less the divided clock's insertion, which must stay within 1.69 ns. In run 6 the sample registers lay wherever the placer put them and the skew came to 3.1 to 3.9 ns on the left and 5.0 to 5.8 ns on the right. The region puts both sample registers in the columns beside the PLL at X1/Y4, so the route is short and alike on every seed. Run 7 then measured 0.39 to 0.77 ns.

Use of the regions
~~~~~~~~~~~~~~~~~~

A region keeps its own cells in, but other cells may share it. In run 9 the placer filled the right-edge box with the duplicate removal, port B and the slices, and the reference box with receiver logic.

=============== =========== ==== === ====== ======================= ======================= ========
Region          Constrained LUT4 FF  Missed LUT4 used in box        FF used in box          EBR used
=============== =========== ==== === ====== ======================= ======================= ========
right_edge      366         214  152 0      5,018 of 6,120 (82.0 %) 3,372 of 6,120 (55.1 %) 8 of 12
phase_reference 2           0    2   0      270 of 280 (96.4 %)     137 of 280 (48.9 %)     0 of 0
=============== =========== ==== === ====== ======================= ======================= ========

* right_edge holds 343 transmitter cells and 23 receiver cells. The largest other units in its box are the duplicate removal (2,517 cells), port B (2,324), the slices (1,081), the trigger path registers (933) and port A (674).
* phase_reference holds the 2 sample registers and 418 receiver cells.
* Missed counts the carry cells that nextpnr renames to ``$nextpnr_CCU2C_...`` whose output net matches a region's rule while their own name does not. None does in run 9, but such a cell would escape its region.

The report lists every constrained cell outside its region and then fails. It does so on run 9 seed 4, where the left grid's reference_sample sits at X7/Y4, one column right of the region. Seeds 1 to 3 keep both registers inside. We have not found why the static placer left the region on seed 4. Its strict legalisation is reported upstream to search for free sites without regard to a cell's region, which would explain it, but we have not confirmed that. The skew on seed 4 was still 0.38 ns on the left and 0.09 ns on the right.

Where the units land
--------------------

Every other unit is placed freely. The report attributes a cell to a unit by its instance path, and a renamed cell or a pad by its nets or its neighbours. That took 4,024 of the 99,010 cells of run 9 seed 1, and 13 cells belong to no unit. The box spans all logic, flip-flop, distributed RAM and EBR cells of a unit, and the core box leaves out the outer 5 % on each axis.

============================== ===== =============== =============== ============
Unit                           Cells Box             Core box        Centroid
============================== ===== =============== =============== ============
Lane receivers                 22804 2-124 / 2-76    3-61 / 4-52     28.7 / 25.0
Lane transmitters              364   116-124 / 26-59 116-123 / 31-53 118.9 / 42.1
Seed-and-search slices         42308 2-124 / 30-93   7-112 / 38-92   60.0 / 67.0
Duplicate removal              10143 71-124 / 53-93  79-123 / 62-92  102.5 / 77.8
Trigger path registers         1659  15-124 / 33-79  27-124 / 42-60  100.4 / 52.1
Timing unit                    202   40-62 / 26-40   44-61 / 30-38   50.7 / 34.1
Register bus                   1568  68-124 / 2-30   72-122 / 3-28   98.5 / 16.4
Core bridge                    426   50-90 / 7-45    64-74 / 16-32   69.5 / 22.8
Core registers                 1181  21-99 / 2-76    26-72 / 23-43   58.2 / 31.9
Clocking                       262   5-123 / 5-44    65-90 / 8-19    73.9 / 11.8
Clock monitor                  462   63-124 / 4-45   64-123 / 6-40   89.6 / 14.8
Reset control                  114   65-124 / 3-30   65-124 / 5-13   84.5 / 8.0
Address and grid synchronizers 42    51-93 / 2-31    54-93 / 5-30    76.2 / 14.6
Readout                        3185  10-116 / 17-53  35-70 / 32-51   50.2 / 42.8
Readout packer                 636   67-105 / 15-37  69-101 / 16-30  81.1 / 23.4
Ethernet port A                6731  62-124 / 2-30   70-120 / 2-17   94.3 / 8.5
Ethernet port B                6760  74-124 / 4-90   81-123 / 13-39  106.5 / 25.0
============================== ===== =============== =============== ============

* The receivers fill the upper left beside banks 6 and 7, their core box reaching column 61 and row 52.
* The slices take the lower half and the middle, each slice spread over most of the width. Their eight momentum-table copies use the EBR rows 46, 70 and 82.
* The duplicate removal sits in the lower right, from column 79 and row 62 in its core box.
* The readout lies between the receivers and the slices, around column 50 and row 43, with its 28 EBR in the EBR rows 22 and 46.
* Port A and the register bus sit at the top right beside bank 1, where port A's pads are.
* Port B sits beside port A at rows 13 to 39 of its core box, 56 rows or more from its RGMII pads in bank 4 on row 95. Its receive clock enters at the right in bank 3. The EBR of both ports lie in row 22.

================ ===== ===== === ============== ============== ===========
Slice            LUT4  FF    EBR Box            Core box       Centroid
================ ===== ===== === ============== ============== ===========
trigger.slice[0] 3,190 2,301 8   16-123 / 44-88 31-116 / 60-81 69.5 / 69.0
trigger.slice[1] 3,205 2,275 8   26-124 / 31-72 33-118 / 33-63 88.4 / 47.2
trigger.slice[2] 3,256 2,314 8   16-112 / 40-73 21-108 / 45-63 82.7 / 54.9
trigger.slice[3] 3,157 2,259 8   2-95 / 30-75   5-91 / 32-66   65.8 / 49.6
trigger.slice[4] 3,054 2,194 8   2-86 / 53-86   6-76 / 62-81   36.0 / 71.5
trigger.slice[5] 2,963 2,124 8   2-90 / 44-93   3-81 / 67-93   43.1 / 85.5
trigger.slice[6] 2,637 2,002 8   2-110 / 53-90  4-100 / 69-87  39.1 / 79.7
trigger.slice[7] 2,381 1,882 8   14-118 / 53-93 17-103 / 67-93 42.7 / 86.4
================ ===== ===== === ============== ============== ===========

Seeds 2 and 3 of run 9 put the units in the same places to within a few columns. The duplicate removal moves left by about 10 columns, to a centroid near column 92.

Placement picture
-----------------

.. image:: ../runs/release-1.0-placement.png

The picture comes with the release run. Until then ``make -C flow pnr`` writes the same picture for run 9 seed 1 as placement.png in its build folder, which we describe here and do not commit. Each tile takes the colour of the unit with most cells in it. The lanes are orange in the upper left, the readout yellow in the middle, the slices blue over the lower half, the duplicate removal purple in the lower right, the Ethernet ports and the register bus teal in the upper right, and the transmitters red in a narrow strip at the right edge between rows 26 and 59.

Utilization
-----------

LUT4 counts every TRELLIS_COMB cell, logic, carry and distributed RAM alike. DELAYF counts the I/O logic cells whose delay line has a MOVE input, and the device offers one per I/O logic site (224 IOLOGIC and 141 SIOLOGIC). The report checks the design's totals and the device's sites against nextpnr's utilisation in the log.

============================== ====== ====== ====== ====== === === ====== ===
Unit                           LUT4   Share  FF     Share  EBR IO  DELAYF PLL
============================== ====== ====== ====== ====== === === ====== ===
Lane receivers                 15,107 18.1 % 7,509  9.0 %  0   30  30     0
Lane transmitters              222    0.3 %  142    0.2 %  0   9   0      0
Seed-and-search slices         24,893 29.8 % 17,351 20.7 % 64  0   0      0
Duplicate removal              7,229  8.6 %  2,914  3.5 %  0   0   0      0
Trigger path registers         621    0.7 %  1,038  1.2 %  0   0   0      0
Timing unit                    112    0.1 %  90     0.1 %  0   0   0      0
Register bus                   842    1.0 %  726    0.9 %  0   0   0      0
Core bridge                    206    0.2 %  220    0.3 %  0   2   0      0
Core registers                 775    0.9 %  358    0.4 %  0   0   0      0
Clocking                       178    0.2 %  84     0.1 %  0   2   0      2
Clock monitor                  228    0.3 %  234    0.3 %  0   0   0      0
Reset control                  73     0.1 %  41     0.0 %  0   2   0      0
Address and grid synchronizers 28     0.0 %  14     0.0 %  0   5   0      0
Readout                        2,243  2.7 %  886    1.1 %  28  0   0      0
Readout packer                 324    0.4 %  312    0.4 %  0   0   0      0
Ethernet port A                3,829  4.6 %  2,867  3.4 %  5   14  5      0
Ethernet port B                3,861  4.6 %  2,864  3.4 %  5   12  5      0
Top-level nets, no unit        3      0.0 %  0      0.0 %  0   5   0      0
Design                         60,774 72.7 % 37,650 45.0 % 102 81  40     2
Device                         83,640        83,640        208 365 365    4
============================== ====== ====== ====== ====== === === ====== ===

The design takes 49.0 % of the EBR, 22.2 % of the pads, 11.0 % of the delay lines and half of the PLLs. The pads follow the logic they connect to, so the LEDs count with the units that drive them, and the five pads left over are the clock inputs and the RGMII transmit clocks.

What was tried and taken out
----------------------------

Run C gave each Ethernet port a region beside its bank, port A at the top by bank 1 and port B at the bottom by bank 4. On three of its four seeds the static placer's strict legalisation ran for over 40 minutes without ending and the runs were stopped. On the fourth a cell named after port B that drives port A's transmitter was constrained into port B's region by its name, and the system clock failed at 118.5 MHz. We took both regions out again (commit 82c0533), and run 7 and later place the ports freely. Port B therefore lands at the top right, far from its pads, and its RGMII paths cross 56 rows of fabric or more.

What a later change must keep
-----------------------------

* Keep right_edge over the transmitters and the DIRECTION and MOVE registers of neighbor lanes 24 to 28. It protects the transmit group, transmit load slot and delay-line bounds of 4.15 ns, which nextpnr does not time.
* Keep phase_reference beside the crossing PLL over both reference_sample registers. It protects the 1.69 ns reference skew limit. A move of the crossing PLL or a new name of the sample registers needs the region to follow.
* The rules match cell names, so a renamed register drops out of its region silently. Run the floorplan report after a change of names and check that each region holds what the table above lists and that Missed stays 0.
* A region for the Ethernet ports needs its rules to follow the nets they hold, not the cell names, and a bound on the legalisation time, before it is tried again.

What is open
------------

* Seed 4 of run 9 placed one reference_sample outside its region, and we have not found the cause.
* The attribution by nets and neighbours is a heuristic for 4 % of the cells, and the pads' units follow from it.
* The figures are those of an interim run whose sign-off failed, and the release run must replace them.
