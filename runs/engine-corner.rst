.. ---------------------------------------------------------------------------
.. engine-corner.rst : runs E09, E10 and R04, weight loader corner and grid
.. ---------------------------------------------------------------------------

=========================================
E09 to R04: weight loader corner and grid
=========================================

1 Violations of R03 by place
============================

The 30,189 markers that the router wrote for R03 (its report keeps 10,000
of each kind) were counted in 25 um squares. 28,607 of them lie within
50 um of the north-west corner, above y = 290 um, and no other square holds
more than 85. The corner's markers are shorts and end-of-line rules on M2 to
M7, with the weight load nets (``wl_tdata``) in 4,189 of them. Global
routing of the same database had reported 10,213 of its overflows there, all
on ``wl_tdata``.

The corner region (west of x = 30 um, north of y = 300 um) held 1,305 um2 of
cells in about 1,800 um2 of free rows, about 72%:

====================== ======= ==============================================
Cells                  Count   Role
====================== ======= ==============================================
HB4xp67                1,961   hold buffers, 897 before scan inputs and 648
                               after the ``wl_tdata`` pins
SDFHx1                 1,248   the loader's two 523-bit entries and others
BUFx2 to BUFx16f       2,297   port buffers and repair
====================== ======= ==============================================

Three causes were read from it. The 270 weight load pins beside the top
down-projection macro were on M4, which the macro blocks, so each had to
climb within the 4.32 um between the die edge and the macro, where cells were
placed as well. The 21.6 um north band left the loader's entries and their
hold buffers no room. And the scan chains, stitched in placement order,
alternated between the two entries' clock gates, so that most links needed a
hold buffer after the tree.

2 Placement E09
===============

E09 changed the floorplan and grid as follows:

* The weight load pins beside the macro are on M6, which crosses it, and
  those above it alternate between M4 and M6 tracks, clear of the M6 straps.
* The row pieces between the west edge and the west column's macros are
  removed (1,239 pieces with their end caps), so that this channel carries
  only wires.
* The north band is 30.24 um tall. The die is 297.216 x 384.750 um.
* ``rst_n`` moved to the west edge beside the core reset synchronizer. Its
  wire from the east edge had made the worst setup path of S05 (-376 ps).
* The SDC's ideal latency before the tree follows the tree's SRAM leads
  (200 ps for the accumulators, 50 ps for the others) instead of 100 ps.
* The grid got M8 and M9 straps every 5.4 um and M7 straps over each SRAM.

The grid was chosen by static IR analysis of the floorplan alone, with the
SRAM and tile powers of S05 on their instances and the cells' 27 mW spread
over the tap cells, fed from the M9 straps as sign-off feeds them. The base
case reproduced S05's 3.1% within 0.05 points.

============================================ ========= =========
Grid                                         VDD drop  VSS drop
============================================ ========= =========
R03 grid (M8, M9 every 21.6 um)              3.12%     ..
M8 and M9 every 10.8 um                      2.17%     ..
M7 every 5.328 um                            2.11%     2.27%
M7 over each SRAM                            2.28%     ..
M8, M9 every 10.8 um and M7 over each SRAM   1.44%     1.76%
M8, M9 every 10.8 um and M7 every 5.328 um   1.43%     1.52%
M8, M9 every 5.4 um                          1.97%     1.90%
M8, M9 every 5.4 um and M7 over each SRAM    1.27%     1.24%
============================================ ========= =========

The last grid was taken, since it leaves the M7 tracks over the tiles and
the spine to signals.

Placement ended at -3.6 ps at SS. A global route of the placement with two
congestion iterations left 8,830 overflows, nearly all on nets that crossed
the tiles sideways, where no layer is free: the vector bus wires with short
jogs, and about 60 nets from the pass control to the APB registers whose
repair buffers sat in the spine. With twenty iterations the router took them
round through the bands and left 865 (12 minutes on three threads), so the
route stage now makes twenty.

After the tree (C09), setup was -86.8 ps and hold -55.5 ps at SS, -39.8 ps
at FF. The corner region still held 1,240 um2 of cells, 1,926 of them hold
buffers, since legalization puts them beside their pins.

Of the 7,810 scan links from flop to flop in C09, 1,814 joined flops behind
different clock gates and 1,760 of those had hold buffers, against 1,829 of
the other 5,996.

3 Placement E10
===============

E10 adds two changes to E09:

* Each engine scan chain is put in order again after stitching, with the
  flops of one clock gate together inside each 4 um column
  (``flow/engine_global_place.tcl``). The tile's stitching is unchanged.
* Each vector bus stage spreads over the width of the bus pins (14 rows,
  47 columns) instead of packing at the spine, so that each bit runs
  straight on M7.

After the tree (C10), setup was -95.3 ps and hold -51.0 ps at SS, -34.8 ps
at FF, with 1,455 fewer cells than C09. The tree stage found 6,159
endpoints with hold misses, against 6,994 in C09. The floorplan check passes
every item on E10, with the 513 bus wires along the spine and no other net.

4 Routing of E09 and E10 (R04)
==============================

The route stage on C09 stopped after global routing with EST-0104 in the
clock balance of ``flow/engine_route.tcl``, the first time that it added
buffers (two, by odb). The balance now only reports the two arrivals. That
global route read -1,878 ps at SS: with twenty iterations the nets from the
feeder and the pass control to the far side of the array ran round it
through the bands behind placement's repair buffers, which had been put on
the straight line across the tiles (a feeder path of 2.97 ns with 397 ps and
722 ps on two of its wires).

On C10 the global route read -311.8 ps at SS and left 1,152 overflows
against 8,480 on C08. The corner kept 138 of them. The rest, in rows across
the west tiles, are four clock nets of the register tree
(``clknet_4_8__leaf_clk_regs``, ``clknet_4_11__leaf_clk_regs`` and two
more) and the leaf splits, which cross the tiles sideways, where no layer is
free. Design repair left -315.2 ps at SS. Hold repair at this stage updated
the global route once for every buffer and had not ended after 45 minutes,
so it was stopped and is skipped in the committed script.

The first detailed pass left 19,762 violations, against 74,064 on C08.
E10 and its tree were built beside E09, in a second build folder, with the
commands of the make recipes at commit 3d86a88, and the route stage was
started the same way. Its stages were then taken into the main build folder
with stamps for the committed inputs, and finish and GDS ran from make. The
detailed route was made again from the saved global route with the committed
bound of three passes (R04), on 14 threads:

======== ========= ========= =========
Run      Pass 1    Pass 2    Pass 3
======== ========= ========= =========
R03      73,849    48,769    40,161
R04      19,827    4,948     3,444
======== ========= ========= =========

The route stage's own report of R04 (placement parasitics):

====== ========== =========== ========== =========== =========
Corner Setup WNS  Setup TNS   Hold WNS   Hold TNS    Clock slew
====== ========== =========== ========== =========== =========
SS     -149.8 ps  -46.1 ns    -95.7 ps   -10.9 ns    64.6 ps
FF     +81.3 ps   0           -87.7 ps   -16.7 ns    56.4 ps
====== ========== =========== ========== =========== =========

Counted in 25 um squares, 2,104 of the 3,444 markers lie west of x = 25 um
and north of y = 325 um, where the loader's entry registers and their hold
buffers still fill the rows beside the pins. About 350 lie in rows across
the west tiles, on the register tree's clock nets that the global router
left there, and about 700 in the south band among the accumulators and the
bus's last stages. The corner's cells were not spread further in this
session: the entries' placement by script along the north band, or an
earlier clock to those registers that removes the input hold buffers, are
the next steps.

5 Final database of R04
=======================

The finish stage added 122,727 fill cells and extracted the routed wires.
Its report, with the parasitics that the 3,444 open violations allow:

====== ========== =========== ========== =========== ============
Corner Setup WNS  Setup TNS   Hold WNS   Hold TNS    Clock slew
====== ========== =========== ========== =========== ============
SS     -293.3 ps  -76.0 ns    -107.9 ps  -35.3 ns    226.3 ps
TT     -64.7 ps   -0.1 ns     -58.0 ps   -9.8 ns     222.9 ps
FF     +62.3 ps   0           -64.2 ps   -15.2 ns    224.0 ps
====== ========== =========== ========== =========== ============

Against R03 (-202.5 ps, -42.9 ps at FF, 67.3 ps of clock slew) the timing is
worse. The nets between the two sides of the array that had crossed the
tiles, where no layer is free, now run round them, the route stage no
longer repairs hold, and the clock nets that the router left across the
tiles are among the open violations. Utilization is 75.3% and the SLVT share
17.4%.

6 Sign-off and own checks on R04
================================

Sign-off S06 ran on R04 in four parts, each with its own output folder:
logic, layout, timing and project (S06a), LVS (S06b), function (S06c), and
equivalence and RTL matching again after an [[inserted]] pattern on tile
pins was refused (S06d). The DRC deck was left out, since the routed
database still holds 3,444 violations and the deck takes over 90 minutes.

========== ======== ==========================================================
Check      Result   Figure or cause
========== ======== ==========================================================
ir         pass     1.33% on VDD and 1.23% on VSS (limit 2%), against 3.07%
                    and 3.31% on R03
structure  pass     the APB inputs and read-data bits listed under [[allow]]
routing    open     3,161 rule markers, most in the loader's corner
lvs        open     124 shorts, VDD to VSS among them
parasitics open     5,572 unwired nets, all between abutted tile pins
slack      open     setup -293 ps at SS (loader read pointer to lane 7 SRAM
                    write data), hold -64 ps at FF, shift hold -487 ps at SS
clocks     open     port registers up to 72.3 ps from the mean (limit
                    41.7 ps), clock slew 61.1 ps at TT (limit 60 ps)
electrical open     468 pins over 320 ps at SS, the unrepeated bus wires at
                    1.45 ns
equiv, rtl open     the 16 scan inputs of tile column 0, rewired by stitching;
                    5 drain registers undecided in rtl
========== ======== ==========================================================

Size, placement, crossings, grid, macros, power, corners, constrained,
exceptions, sdc and levels pass in S06a, and design, bench (1.0 rows per
cycle), coverage, mutants and gatesim in S06c. Goals and record stay open,
since the run was split.

The scan shift simulation passes all 16 chains of R04 (K03), with the chains
grouped by clock gate. Flat timing fails (F05): the tile views lie up to
176.8 ps from flat timing at SS, and the clock report gives an engine
insertion of 506.1 to 753.5 ps and 166.5 ps of skew at SS, against the
limits of 595 ps and 100 ps. The own check ``scripts/abutted_nets.tcl``
passes on R04 and fails as it must on its bad case.
