.. ---------------------------------------------------------------------------
.. engine-clock-tree.rst : runs C01 to C05, engine clock trees
.. ---------------------------------------------------------------------------

==============================
C01 to C05: engine clock trees
==============================

1 Placement E06
===============

E06 placed the engine after the accumulator had gone back to a registered sum
after the read (commit a7cbe71), with the SRAM clock pins given an ideal
latency of -100 ps and the ABC target at 500 ps. Placement ended at
-6.4 ps WNS and -43.6 ps TNS at SS, with 42,028 cells in the top, 7,826
flip-flops and 18.0% SLVT.

2 Clock tree runs
=================

All runs use ``flow/engine_cts.tcl``. The stock tree builder treats the 16
tiles as macro sinks with the insertion of the tile's Liberty view and
balances the registers to the tiles' flops. The SRAM clock pins are held out
of the build and get a buffer of their own afterwards.

====== ============================================ ========================================
Run    Change                                       Result
====== ============================================ ========================================
C01    SRAMs on the nearest register leaf, E05      tree done, WNS -128.4 ps, TNS -7,496 ps
       placement (sum added after a registered      at SS. Register latency 497 to 632 ps,
       read)                                        tile pins 321 to 389 ps. About 7,850
                                                    hold buffers, some inside the adders
                                                    before the SRAM write data.
C02    SRAM taps chosen by arrival, 100 ps ahead,   SRAMs came out only 10 to 70 ps ahead.
       arrivals without wires, scan-enable tree,    Sum paths from the SRAM read -113 ps.
       E06 placement                                Hold repair added 14,400 buffers and
                                                    legalization failed (DPL-0036).
C03    prediction of buffer and wire delay          SRAM taps up to 300 um away. Same
                                                    legalization failure. Worst path from
                                                    the gated chain branch, 117 ps late,
                                                    through the first-pass mask and the
                                                    adder, -122 ps.
C04    hold repair capped at 10% of instances,      stopped at the cap with RSZ-0060
       taps within 60 um                            before the legalization
C05    the cap's stop caught, SRAM buffers fed      tree done, legalized, 64,541 cells.
       beside the nearest register leaf, cap 6%     See section 3.
====== ============================================ ========================================

The analyses between the runs read the saved tree databases in a session of
their own at SS. They showed three causes that the stock tree leaves:

* the gated branches are balanced coarsely, so that the accumulators' chain
  registers sit about 100 ps after the sum registers that their first-pass
  mask feeds, and the 32-bit adder behind the mask, which ABC maps as a
  carry chain of about 19 gates, misses by about 100 ps,
* the tile clock pins spread over 64 ps, against 20 ps planned between
  neighbours, so that partial sums between tile rows miss setup by 50 ps and
  more, and
* the port registers sit up to 100 ps after the registers' mean arrival,
  which costs hold at the input ports and breaks the sign-off rule for
  registers on port paths.

The planned fixes are the scripted tile drops of the specification, section
7.1, and a balanced tree of the gated branches. Neither was made in this
session.

3 Run C05
=========

C05 (commit 12cafa3) is the tree that the engine was routed with. Read at SS
in a session of its own with placement parasitics, it misses setup by up to
927 ps on the accumulator sums and hold by up to 121 ps at the accumulator
SRAMs' write data. The SRAM buffers drive their branch in about 105 ps, so
the SRAMs are clocked up to 160 ps after the gated sum registers that feed
them, and the capped hold repair left those inputs short and put its delay
cells into the shared nets of the read adders. The stage report gives clock
arrivals from 342 ps (tile pins) to 629 ps (registers) at SS, against 595 ps
allowed, and 243 ps of clock slew. The scan shift simulation passes on this database, all
16 chains with their four tile chains each.

This tree is far from closure. It was taken on to routing so that every
class of violation shows in the sign-off run.

4 Flat timing on C05
====================

F02 ran ``scripts/flat_timing.sh --dev`` on the C05 database, with the tile
netlist and parasitics in the flat analysis and no wire parasitics on the
engine's own nets. Its figures are therefore a lower bound on the engine's
wire delays.

====== =============== =============== ============== ============= ==========
Corner Setup, view to  Hold, view to   Flat setup     Flat hold     Engine
       flat (worst)    flat (worst)    (worst)        (worst)       skew
====== =============== =============== ============== ============= ==========
SS     47.9 ps         53.5 ps         -750.1 ps      -393.8 ps     147.1 ps
TT     34.0 ps         35.7 ps         -314.4 ps      -297.8 ps     109.8 ps
FF     25.6 ps         27.0 ps         -77.9 ps       -246.3 ps     88.0 ps
====== =============== =============== ============== ============= ==========

The views lie further from flat timing than the 10 ps allowed at every
corner, as in F01. The engine's skew over all registers, the 38,256 tile
flops among them, is 147 ps at SS, of which the tile registers alone span
147 ps and the top's registers 86 ps. The clock insertion is 453 ps at SS
without the engine's wires. Inside a tile the tree stays at 213 ps and
16 ps, within the tile's 350 ps and 80 ps.

5 Routing
=========

The routing stage (``flow/engine_route.tcl``) was started twice on C05, the
second time without timing repair. Both runs stayed in global routing on one
thread and were stopped, after 25 and 29 minutes, without reaching detailed
routing. A stack trace of the second run at 16 minutes showed the maze
router's overflow iterations. A global route alone on the same database,
with five congestion iterations and overflow allowed (G01), was stopped after
55 minutes in its extra iterations, before it printed an overflow figure.
Before routing, the router reported only 25 to 33% fewer resources on M2 to
M7 than the bare grid, although the tiles cover about 65% of the die. This
suggests that the tile abstract leaves much of M2 to M6 over the tiles open
to the top's routing, which was not checked further. The engine therefore has no routed database, no GDS and no
sign-off run of its layout.

6 Scripted branches (C06 to C08)
================================

Read at SS on the saved C05 tree before its repairs, the free-running
registers arrived between 627 and 830 ps, the SRAMs between 574 and 847 ps
and the tile pins between 439 and 497 ps, with 230 ps of slew at the pins.
The tree builder had put the 33 clock gates on a macro tree of their own
(445 um of average sink wire), balanced the registers to the tiles' flops
with 73 delay buffers, and given each SRAM a buffer that took 221 ps to
drive its 50 fF. The accumulator's read-and-add path, 240 ps of access and
640 ps of carry chain, missed by 347 ps.

The clock tree is now a stage of its own (``flow/engine_clock_tree.tcl``)
and is built in four steps:

* The tree builder clocks the registers and clock gates alone. The tiles'
  and SRAMs' clock pins are held out.
* The tile branch is scripted: a trunk up the spine to its midpoint, equal
  trunks to a hub in each band, one buffer for each half of a band, and a
  drop buffer for each tile whose M7 drop reaches the tile's clock bar. The
  drops to the rows beside the bands start one tile height along the band,
  so that all 16 drops have the same length.
* The SRAM branch has a hub for each of three groups and a buffer for each
  SRAM.
* Every leaf driver of registers or SRAMs is delayed by buffers in front of
  its input to a common target: the latest register leaf, or the tile flops
  (pin arrival plus the tile view's 176 ps) if they are later. A chain at
  the root of the register or the tile branch brings the two together.
  Accumulator SRAMs lead the target by 200 ps, the others by 50 ps. Two
  rounds are made, each measured at SS with placement parasitics and M5's
  resistance for the clock wires.

Development runs on the E07 placement (C06) settled these steps. Reading the
latest leaf as the target, rather than the 90th percentile, took the register
leaves from a spread of 70 ps (C07) to 23 ps (C08). The timing repairs run in
a fresh session on the saved tree (``flow/engine_cts.tcl``), since
``repair_clock_nets`` stopped with EST-0104 in the session that had edited
and measured the tree (C07, and the first try of C08).

The following table gives the balanced trees on the E08 placement.

====== ================= ============ ============ ============= ============
Run    Register leaves   Mean         Tile flops   SRAMs         Buffers
====== ================= ============ ============ ============= ============
C07    569 to 638 ps     586 ps       583 ps       376 to 542 ps 1,584 trims
C08    579 to 602 ps     593 ps       601 ps       384 to 551 ps 3,528 trims
====== ================= ============ ============ ============= ============

After its repairs (commit e4f1555), C08 misses setup by 82.1 ps at SS
(TNS -8.3 ns) on the accumulators' read-and-add paths and the weight
loader's entry registers, and hold by 79.6 ps at SS and 58.4 ps at FF on
three loader registers whose inputs are setup-critical too. The stage
report gives 49 ps of clock slew at SS. Read in a session of its own at SS,
the register groups arrive between 577 and 612 ps, the tile pins between
421 and 424 ps (tile flops near 598 ps) and the SRAMs between 323 and
480 ps.

====== ============ ============ ============ ============ ============
Run    Setup, SS    Hold, SS     Hold, FF     Clock slew   Cells
====== ============ ============ ============ ============ ============
C05    -927 ps      -121 ps      ..           243 ps       64,541
C08    -82.1 ps     -79.6 ps     -58.4 ps     49 ps        71,473
====== ============ ============ ============ ============ ============
