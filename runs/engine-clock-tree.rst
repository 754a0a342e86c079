.. ---------------------------------------------------------------------------
.. engine-clock-tree.rst : runs C01 to C05, engine clock trees
.. ---------------------------------------------------------------------------

=======================================
C01 to C05: engine clock trees
=======================================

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
