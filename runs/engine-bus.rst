.. ---------------------------------------------------------------------------
.. engine-bus.rst : runs HX to R09h, the crossing nets and the closing ECO
.. ---------------------------------------------------------------------------

=====================================================================
HX to R09h: the nets that cross the array, and the closing ECO routed
=====================================================================

Every run here started from a copy of R09e's ECO database
(``runs/engine-rebuild.rst``) in a build folder of its own, with the tile
views of T07, and ran the closing ECO (``flow/engine_close.tcl``) and the
finish stage with ``FINISH_FROM=close``, then the GDS and the picture, by
the commands of ``make engine-close engine-gds``. Thread counts are given
with each run; two or three ran side by side on the 15 cores.

1 What S15's routing markers were
=================================

All 48 of S15's M6 markers are M6 wires inside a tile. Read from the
routed nets that sign-off wrote (``routing/nets.def``):

* ``u_vector_bus.north_data[170]`` runs down M7 at x = 144.72 um, over tile
  column 1, from the south band to y = 185.94 um, and then on M6 from
  x = 144.72 to 155.82 um into the spine, across 10.8 um of
  ``u_tile_r2c1``, to reach its M5 run in the spine. The tile's
  obstruction covers M1 to M6, and its M6 supply straps run its full
  width, so the jog shorts to VDD and to the tile. Eleven other bus nets
  (``[69]``, ``[91]``, ``[100]``, ``[129]``, ``[291]``, ``[408]``,
  ``[417]``, ``[424]``, ``[425]``, ``[429]``, ``[435]``) do the same at
  the spine's edges.
* ``adp[0][42]`` reaches its tile pin at the west edge of ``u_tile_r0c0``
  by an M7 wire on the track at x = 27.664 um, 16 nm inside the tile, and
  the M6 enclosures of its two V6 cuts reach 43 nm into the tile.
* ``net27587`` and ``net27699``, nets of wire buffers in the spine, join
  their M7 wires to M6 at the spine's edge in the same way.

The spine is 8.64 um wide. The 513 bus wires and the wire buffers' nets
need more vertical tracks than its M3, M5 and M7 give at the global
router's 25% reduction, so the global router took part of the bus up M7
over the tiles and then sideways into the spine where only M6 and M8 run
east-west. M8 is closed to signals (the ``top_layer`` limit is M7), and M6
is inside the tiles' obstruction: six bus nets kept global-route overflow
there on R09e's ECO route, and the detailed router's last 44 violations
were all shorts of these jogs.

2 Guides for the crossing nets
==============================

``flow/bus_guides.tcl`` now gives every net with one pin above the array
and one below it its own guides, after the global route and beside the
tile drops' (``straight_drop_guides``): from each pin's gcell, M1 to M3
there and M3 to M6 along its band between one gcell row either side of the
pin and the net's column, and the column straight down M7 from band to
band. Each net takes the gcell column nearest its pins' mean x, in order of
that mean, with at most 75% of the column's free M7 tracks; tracks within
one pitch of the supply's M7 straps do not count, and the columns of the
tile drops are left free. On R09's global route this put all 517 crossing
nets (the 513 bus nets and four nets of wire buffers to ``tok_slot``) on 97
columns, within 2.1 um of their pins' mean x (half the tracks left up to
29.7 um). The drivers of the crossing nets become the strongest inverter
(INVx13) or buffer (BUFx16f) of their threshold voltage: 513 swaps.

3 Hold buffers on setup paths (HX, R09d, not kept)
==================================================

S15's worst setup path, an accumulator SRAM's read data to ``sum[56]``,
spends 317 ps of the cycle in two HB4xp67 hold buffers that earlier hold
repairs put on it, one of them on the read data net itself, ahead of the
carry chain. The SRAMs' clocks lead their sum registers by 200 ps by
design (``flow/engine_clock_tree.tcl``), so the short paths to the low sum
bits need hold delay, and the repair laid some of it where the long paths
share it.

HX was a timing trial on R09e's ECO database, two threads, no route: the
163 hold buffers whose outputs had negative setup slack were taken out and
the hold misses mended at the register pins by the closing ECO's delay
cells. Setup went from -113.4 to -98.3 ps (TNS -19.6 to -11.9 ns) and hold
from -41.1 to -107.0 ps, and 927 delay cells left it at -26.4 ps; the worst
setup path was then a feeder SRAM's write data (-98.3 ps).

R09d ran the closing ECO with this step (127 buffers out) and the two
steps of sections 2 and 4, on four threads. Its repairs ended at setup
-73.6 ps (TNS -2.29 ns) and hold -17.9 ps against R09c's -74.0 ps
(-2.95 ns) and -1.9 ps, and it was stopped in its global route: the step
gained no worst slack and lost 16 ps of hold, and it is not in the flow.

4 Clock leaves
==============

A leaf whose slowest register clock pin reads over 72 ps at SS is split
in the closing ECO: the half of its registers farther from its driver
along the leaf's longer side moves to a copy of the driver at their
centre, on the same input net. Two leaves were split in R09f.

5 Closing ECO routed (R09c, S16)
================================

R09c is the closing ECO of commit c94aca7, run again from the start on
eight threads. Its repairs gave the figures of ``runs/engine-rebuild.rst``
section 7 (setup -74.0 ps, hold -1.9 ps in its own estimate). The seven
detailed passes left 15,830, 2,004, 1,285, 63, 32, 32 and 32 violations,
in 52 minutes, all of them M6 jogs in the tiles as in section 1
(``adp[0][45]``, eight bus nets, ``net20389``, ``net27676``). The finish
stage reads:

====== ========= ========= ========= ========= ========= =========
Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Clock min Clock max
====== ========= ========= ========= ========= ========= =========
SS     -86.9     -13,698.6 -13.8     -68.2     375.8     642.9
TT     +58.0     0         -10.8     -22.1     287.8     500.2
FF     +108.8    0         -27.7     -1,076.7  236.4     427.5
====== ========= ========= ========= ========= ========= =========

with 250 finish markers, 75.6% utilization and 16.6% SLVT. S16 ran
``signoff run ... --only routing,lvs,slack,clocks,electrical,parasitics -j 8``
on it, with the configuration's paths pointed at the run's folder:

* routing: 38 M6 markers and 13 shorts, all of section 1's kind; lvs: one
  short, VDD to VSS to ``adp[0][45]`` to ``net20389``;
* slack: setup -86.9 ps at SS (the loader's ``read_pointer`` to a feeder
  SRAM's write data), 589 endpoints, 13.64 ns in all; ``wl_tready`` output
  -3.1 ps; hold -13.8 ps at SS (15 endpoints), -11.1 ps at TT (3) and
  -27.5 ps at FF (214, the loader's entries from ``wl_tdata``);
* clocks: one register pin over the 60 ps slew limit at TT
  (``adp[0][0]``, 60.7 ps); port skew 45.0 ps at TT and 46.9 ps at FF
  (``u_front.u_loader.entry1[120]``, 14 and 16 of 2,527 registers) over
  the 41.7 ps limit, where R09e passed;
* electrical: the bus, 1.44 ns (459 pins); parasitics passes.

6 Crossing nets and leaf splits (R09f, S17)
===========================================

R09f ran the closing ECO with sections 2 and 4 (commit 29e92f5 without
its V6 blockages), on six threads. Its repairs ended at setup -72.5 ps and
hold 0.0 ps with 427 delay cells. The guides put the 517 crossing nets on
99 columns, within 2.37 um of their pins' mean x. The seven detailed
passes left 14,250, 1,969, 1,238, 35, 10, 9 and 9 violations, in
57 minutes: ``adp[0][52]`` at the west edge of ``u_tile_r0c0``,
``net27673`` at the spine, and three M3 spacing markers between VSS and
scan enable nets. The stage's script was edited while it ran (section 7's
blockage call was inserted), and OpenROAD, which reads its script as it
goes, stopped with an error after the last command, ``eco_route``, had
written the database; the finish stage, the GDS and the picture then ran
from that database with the side script's commands. The finish stage
reads:

====== ========= ========= ========= ========= ========= =========
Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Clock min Clock max
====== ========= ========= ========= ========= ========= =========
SS     -127.3    -12,767.9 -30.8     -149.5    345.4     641.5
TT     -40.1     -40.1     -6.4      -10.7     287.2     484.9
FF     -3.2      -3.2      -20.4     -847.7    235.1     407.0
====== ========= ========= ========= ========= ========= =========

with 172 finish markers, 75.6% utilization and 16.6% SLVT. S17 (``--only
routing,lvs,slack,clocks,electrical``) read:

* routing: 9 markers (6 M6 shorts at ``adp[0][52]`` and ``net27673``, 2
  of M3 spacing and one M3 end-of-line keep-out at ``scan_enable_1_144``
  and ``scan_enable_1_212``) and 2 shorts; no bus wire is among them;
* lvs: one short, VDD to ``adp[0][52]`` to ``net27673``;
* slack: setup -127.3 ps at SS (``read_pointer`` to a feeder SRAM's write
  data), 454 endpoints, 12.91 ns in all; -42.8 ps at TT and -2.5 ps at FF
  on ``act_slot[1]`` to ``tok_slot[1]``, one of the four wire-buffer nets
  that section 2 gave guides; hold -30.8 ps at SS (13 endpoints,
  ``u_tile_r3c1/psum_out[49]`` to ``g_acc[5].sum[1]``), -6.4 ps at TT (4),
  -21.1 ps at FF (203, the loader's entries);
* clocks: ``adp[0][0]`` is no longer over the slew limit; two pins of
  ``u_front.u_feeder.act_stage1[32]``'s leaf read 67.5 ps at TT, and that
  register lies 52.3 ps (SS) and 42.5 ps (TT) from the port registers'
  mean;
* electrical: the bus, 0.749 ns at ``south_data[86]`` (526 pins over
  320 ps at SS), against 1.47 ns on R09e.

7 Blockages at the tile edges (R09g)
====================================

R09g ran commit 29e92f5 in full, on four threads: R09f's steps and, before
the route, a V6 blockage 0.2 um wide along each of the 16 tile edges that
face the engine's cells (the west edge of column 0, both spine edges and
the east edge of column 3). A check of the detailed router on R09c's
database with the blockages in place had reported its two cuts of
``adp[0][45]`` as cut shorts against them, so the router reads them. Its
repairs were R09f's, and the seven detailed passes left 14,252, 1,971,
1,240, 37, 12, 11 and 11 violations in 86 minutes: R09f's nine, and the
two cuts of ``adp[0][52]`` at x = 27.664 um counted once more, against the
blockage. The finish stage read R09f's figures to the tenth of a ps
(174 markers). The router keeps those cuts whatever they cost, and
``net27673``'s cut lies 0.4 um inside the tile, outside the blockage. The
blockages were taken out of the flow again; no sign-off ran on R09g.

8 What the figures show
=======================

The guides did what they were for: no bus wire is among the routing
markers of R09f, where R09e had 48 and R09c 38, and the bus's slew at its
second stage halved, from 1.47 ns to 0.75 ns. It is still over the
320 ps limit, by more than the resistance estimate of
``runs/engine-rebuild.rst`` section 6 gave: the bus needs a repeater at its
middle. Over the tiles only M7 is free, and M8 is closed to signals, so a
repeater can only stand in the spine, fed by M7 columns over the spine
itself.

Setup moves by up to 40 ps between routes of the same repairs: R09c
(-86.9 ps) and R09f (-127.3 ps) differ by the crossing nets' guides and
two leaf splits, and their worst paths are the same (the loader's
``read_pointer`` to a feeder SRAM's write data). The closing ECO's own
estimate before its route (-72.5 to -74.0 ps) is not what the route
gives. R09f also fails setup at TT and FF on ``act_slot[1]`` to
``tok_slot[1]``, where R09c and R09e pass; its path runs through one of the
four wire-buffer nets that section 2 guides, but R09h (section 9), with
guides for the bus alone, fails in the same way, so those guides are not
the cause. Port skew, which R09e passed, fails on R09c and
R09f.

The finish stage therefore still starts from the ECO's database (R09e),
and the closing ECO with the crossing nets' guides stays a trial stage.
Open: a repeater for each bus wire in the spine; the two shorts at
``adp[0][52]``'s pin on the west edge of ``u_tile_r0c0`` and at
``net27673`` beside the spine; the cause of the setup miss at
``tok_slot[1]``; and port skew after the closing ECO's route.

9 Guides for the bus alone (R09h)
=================================

R09h ran commit 3b38f0d's closing ECO on eight threads with one change in
its working copy: the guides and driver swaps were limited to the nets
named ``u_vector_bus.*`` (513 nets on 96 columns, within 2.37 um). Its
repairs were R09f's, and the seven detailed passes left 14,296, 1,924,
1,117, 17, 9, 6 and 6 violations: ``adp[0][52]`` and ``net27673`` as in
R09f, without the M3 spacing markers. The finish stage reads:

====== ========= ========= ========= ========= ========= =========
Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Clock min Clock max
====== ========= ========= ========= ========= ========= =========
SS     -124.3    -12,773.5 -31.2     -152.6    344.9     641.5
TT     -43.3     -43.3     -6.6      -11.1     287.2     484.7
FF     -3.8      -3.8      -18.4     -478.6    235.4     405.0
====== ========= ========= ========= ========= ========= =========

with 238 finish markers; ``tok_slot[1]`` reads -98.0 ps at SS (R09f:
-96.5 ps). The TT and FF misses stay without the wire buffers' guides, so
the change was not kept, and no sign-off ran on R09h. What R09c lacks and
R09f and R09h share are the bus's guides and INVx13 drivers and the two
leaf splits; which of them moves ``tok_slot[1]`` is not yet known.
