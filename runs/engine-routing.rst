.. ---------------------------------------------------------------------------
.. engine-routing.rst : runs G02, G03, E08 and R01 to R03, engine routing
.. ---------------------------------------------------------------------------

==========================
G02 to R03: engine routing
==========================

1 Global routing of the clock tree C05 (G02)
============================================

The earlier global routes of the C05 database (G01 and two routing runs) spent
most of their time in the router's answer to overflow, which drops the
non-default rule of two or three clock nets and routes again, one round after
another. With those rules taken off, the same database routed globally in
78 seconds on 8 threads and left 148,403 overflows (M3 86,741, M2 39,797,
M4 11,874). The congestion report, summed over 20 um squares, placed the
overflow in three areas, each with one cause:

* The north band, 8.1 um tall, carried about 600 nets along its length
  (weight load from the north-west corner and the bus entry), against about
  200 horizontal tracks.
* The spine held 1,043 repair buffers, 1,024 of them two repeaters on each of
  the 513 vector bus wires. Their wires can only enter them from above the
  spine, which has about 400 vertical tracks.
* Two tie cells drove all 1,664 SRAM write-mask pins and all 864 partial-sum
  inputs of tile row 0 across the die.

2 Placement E08
===============

The engine was placed again with three changes, all in the engine's own
scripts:

* The north band is at least 21.6 um tall (``north_band_height``), from the
  600 nets and about 25 usable tracks a micron on M4 and M6. The die grew
  from 297.2 x 362.6 um to 297.2 x 376.1 um.
* Every vector bus wire is driven by an INVx4 that stays fixed beside its
  first-stage flop through global placement and is never buffered
  (``flow/engine_global_place.tcl``). The wire is meant to run on M7 over
  the tile edges. Global placement's timing-driven repair had first buffered
  the inverters' inputs from wherever it placed them, which a first try
  showed, hence the fixed position.
* Each tied pin gets a tie cell of its own ahead of global placement (2,537
  cells).

The following table gives the placement figures at SS.

====== ========= ========= ======= ========= ======= ================
Run    WNS (ps)  TNS (ps)  Cells   Buffers   SLVT    Die (um)
====== ========= ========= ======= ========= ======= ================
E07    -6.4      -43.6     42,028  ..        18.0%   297.2 x 362.6
E08    -4.3      -43.6     43,448  7,007     16.8%   297.2 x 376.1
====== ========= ========= ======= ========= ======= ================

3 The global router over the tiles (G03)
========================================

Global routing of the E08 placement still left 76,223 overflows, all but a
few thousand on the bus wires over the tiles beside the spine, in cells whose
vertical capacity the report gave as 0. The tiles block M1 to M6 only, yet a
single net from the north band to the south band, routed alone on the E08
database, went round the tile array through the west column on M3 rather
than straight down M7. It still did so with the tiles' obstructions or the
M6 and M7 power straps removed, and went straight down M7 when the tile was
made a core cell or when M8 was allowed. The global router thus blocks every
layer over a block macro when the top routing layer is M7.

The routing stage therefore gives the global router M8 at no capacity, which
keeps M7 over the tiles open and routes nothing on M8, and the detailed
router stops at M7 (``flow/engine_route.tcl``). On the E08 placement this
left 3,569 overflows (M6 1,767, M3 1,061, M5 502, M2 224) in 47 seconds.

====== ============================ =========== ================================
Run    Database, setting            Overflow    Largest share
====== ============================ =========== ================================
G02    C05, top layer M7            148,403     M3 86,741, north band and spine
G03a   E08 placement, top layer M7  76,223      M3 55,101, bus wires by the spine
G03b   E08 placement, M8 at zero    3,569       M6 1,767
====== ============================ =========== ================================

4 Routing of C08 (R01, R02)
===========================

The routing stage on C08 found its clock branches balanced at global-route
parasitics (registers 618.8 ps, tile flops 612.9 ps at SS), so it added no
root buffers. The global route read -153.3 ps WNS and -27.1 ns TNS at SS,
and after design repair and 93 hold buffers (298 endpoints) -178.5 ps and
-38.1 ns. The setup repair is skipped at this stage.

R01 ran the detailed router without a bound. Its first pass left 74,064
violations and its second 47,943, at eight to twelve minutes a pass on
12 threads, where the tile had come down from 4,273 to 565 and routed clean
in four passes. R01 was stopped in its third pass. R02 repeated the stage
with the detailed route bounded at four passes (``-droute_end_iter 3``) and
kept the database before it (``route_global.odb``). Its second pass ended at 47,943 violations, the
same as R01's, mostly end-of-line keep-outs, shorts and cut spacing
on every layer:

======== ====== ====== ====== ====== ====== ====== ======
Type     M2     M3     M4     M5     M6     M7     Vias
======== ====== ====== ====== ====== ====== ====== ======
Short    3,074  1,888  2,627  830    4,469  2,278  1,968
Keep-out 2,263  2,150  3,838  1,631  5,507  5,100  0
Spacing  459    1,149  478    265    255    79     4,544
======== ====== ====== ====== ====== ====== ====== ======

The router process then ended during its third pass without a message and
without writing its database. R03 took the saved database and ran the
detailed route alone in a session of its own, with the stage's present bound
(``-droute_end_iter 2``, which gives three passes). Its passes left 73,849,
48,769 and 40,161 violations, in 21, 15 and 10 minutes on 12 threads. Its
route report reads timing at placement parasitics, since that session holds
no global route:

====== ========== =========== ========== =========== ============ ==========
Corner Setup WNS  Setup TNS   Hold WNS   Hold TNS    Clock slew   Violations
====== ========== =========== ========== =========== ============ ==========
SS     -171.5 ps  -44.6 ns    -66.5 ps   -7.7 ns     49.0 ps      40,161
FF     +111.3 ps  0           -58.5 ps   -13.8 ns    33.5 ps
====== ========== =========== ========== =========== ============ ==========

The violations are spread over every layer, and more than halve in three
passes, so the array routes but the router needs many more passes than a
working session gives. Their places were not yet mapped.

5 Final database of R03
=======================

The finish stage filled the rows (117,322 decap and filler cells), checked
the whole layout (29,864 markers), extracted it and timed it at three
corners, as the following table gives.

====== ========== =========== ========== =========== ============
Corner Setup WNS  Setup TNS   Hold WNS   Hold TNS    Clock slew
====== ========== =========== ========== =========== ============
SS     -202.5 ps  -37.1 ns    -55.9 ps   -4.1 ns     67.3 ps
TT     -11.6 ps   -0.04 ns    -24.2 ps   -0.22 ns    63.4 ps
FF     +83.0 ps   0           -42.9 ps   -4.1 ns     63.0 ps
====== ========== =========== ========== =========== ============

6 Sign-off and own checks on R03
================================

Sign-off ran on the final database of R03 in three parts, each with a folder
of its own: the logic, layout, timing and project groups (S05a), the decks
(S05b) and the function group (S05c). Checks that passed, with their rows
taken off the pending list: placement, macros, grid, antenna, power,
corners, crossings, sdc, constrained, exceptions, levels, size and lock, and
in S05c design, bench (1.0 rows per cycle), coverage, mutants and gatesim.
Checks that fail, as the pending list gives them:

* routing: 40,161 violations left by the bounded detailed route,
* parasitics: 5,572 of 66,848 loaded nets without full parasitics,
* electrical: 517 pins over the 320 ps slew limit at SS, worst on the
  vector bus wires at 1.39 ns,
* slack: setup -376 ps at SS (1,076 endpoints), hold -43 ps at FF
  (429 endpoints), and hold -508 ps at SS in shift mode,
* ir: 3.07% on VDD and 3.31% on VSS at an accumulator SRAM, limit 2%,
* clocks: 65 of 2,527 port registers more than 41.7 ps from the mean at
  SS, up to 47.6 ps, worst in the weight loader's entry registers,
* lvs: 107 shorts in the GDS, VDD to VSS among them,
* structure, equiv and rtl: the column-0 tiles' scan inputs, which the
  stitching at placement changes, 9 constant APB read-data outputs and 30
  unread inputs not yet listed, and 5 undecided drain registers.

The scan shift simulation passes on R03, all 16 chains with their four tile
chains each (K02). Flat timing fails (F03): the tile views lie up to 186.5 ps
(SS), 154.5 ps (TT) and 117.8 ps (FF) from flat timing at the tile pins. The
clock part of that script stopped with an SDC error when it read the tile's
SDC after the engine's, so the engine's insertion and skew were not measured
on R03.
