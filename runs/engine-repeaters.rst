.. ---------------------------------------------------------------------------
.. engine-repeaters.rst : runs R10a to R10d, bus repeaters over the tiles' M6
.. ---------------------------------------------------------------------------

=====================================================================
R10a to R10d: repeaters for the bus, across the tiles' M6
=====================================================================

Every run here started, as those of ``runs/engine-bus.rst``, from a copy
of R09e's ECO database in a build folder of its own, with the tile views
of T07, and ran the closing ECO (``flow/engine_close.tcl``) and the finish
stage with ``FINISH_FROM=close``, then the GDS and the picture, by the
commands of ``make engine-close engine-gds``. Thread counts are given with
each run.

1 The tile's M6
===============

The vector bus needs a repeater between its stages (``runs/engine-bus.rst``
section 8), and the spine is the only place for one. Over the tiles beside
the spine only M7 runs north to south, and the tile's abstract covered M1
to M6 whole, so a bus wire on an M7 column over a tile could not reach the
spine at all. Read from the tile's GDS (T07), its M6 holds the 26 supply
straps (0.288 um wide, in pairs every 5.4 um) and 74 short signal wires,
11% of its area. ``flow/tile_route_lef.py`` writes a copy of the tile's
abstract, ``gemm_tile_route.lef``, whose M6 obstruction is those shapes,
merged and cut into 100 rectangles, with M1 to M5 still covered whole.
The closing ECO reads it as a library of its own and moves the 16 tiles to
its master (``tile_m6_detail``), since a master's obstructions cannot be
changed once read; the master keeps the name ``gemm_tile``. The earlier
stages keep the whole-M6 abstract, and the finish stage removes the
library whose master no instance uses any more, so that the database
holds one master of each name (sign-off's macros check reads the first,
S18). Sign-off's macro entry for the tile names the detailed abstract.

2 One repeater a wire (R10a)
============================

R10a ran commit 0d5af55's closing ECO with the bus nets' ``dont_touch``
cleared around the split, on eight threads. Each of the 517 crossing nets
(513 bus nets, four wire buffers' nets to ``tok_slot``) took a BUFx12f in
the spine in the half on its M7 column's side, in a gcell row within
52.7 um of the array's middle: a row's free M6 tracks beside the spine,
half of them in use, two tracks a net. The net's guides run along its band
to its column, down M7 to the repeater's row and across M6 to the
repeater, and the same from the repeater to the sink. The repairs ended at
setup -72.9 ps and hold 0.0 ps with 429 delay cells, as on R09f. The
global route left overflow in a dozen gcells, all on bus nets that then
took their own guides. The seven detailed passes left 14,521, 1,906,
1,296, 14, 1, 1 and 0 violations: the first closing ECO to route clean.
The finish stage reads:

====== ========= ========= ========= ========= ========= =========
Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Clock min Clock max
====== ========= ========= ========= ========= ========= =========
SS     -103.8    -7,189.0  -7.1      -36.0     376.5     643.2
TT     -13.9     -13.9     -10.4     -72.5     285.3     490.7
FF     +25.1     0         -32.3     -6,159.7  234.0     421.6
====== ========= ========= ========= ========= ========= =========

with 191 finish markers, 75.8% utilization and 16.2% SLVT.

S18 ran ``signoff run ... --only routing,lvs,slack,clocks,electrical,macros
-j 8`` on it, with the configuration's paths pointed at the run's folder
and the detailed abstract as the tile's LEF:

* routing and lvs: nothing fails; both pending rows have nothing left to
  hold;
* macros: fails, since the database still held the whole-M6 master by the
  same name and the check reads the first (section 1); with that library
  removed in the finish stage (R10a2, the finish stage again on R10a's
  closing database) it passes;
* electrical: 75 pins over the 320 ps slew limit at SS. The bus reads
  0.41 ns at worst (1.47 ns on R09e), at wires whose repeater stood far
  from the middle: their long half ran up to 211 um. Away from the bus,
  ``col_wt_hops``'s shared net (0.56 ns), feeder write data nets and
  ``tok_slot[1]`` (0.34 ns) were laid longer than before, and
  ``tile_clock_middle_net``, the trunk up the spine, went round on M4, M6
  and M7 (527 um against 289 um on R09f) with 365 ps at the south hub;
* slack: setup -103.8 ps at SS (307 endpoints, the loader's
  ``read_pointer`` to a feeder SRAM's write data) and -14.9 ps at TT
  (``act_slot[1]`` to ``tok_slot[1]``, one endpoint); hold -7.1 ps at SS,
  -11.2 ps at TT and -33.1 ps at FF (the loader's entries from
  ``wl_tdata``, 659 endpoints).

3 Setup repair with buffers (R10b, stopped)
===========================================

R10b changed the closing ECO's setup repair to allow buffering and gate
cloning with a 20 ps margin. Its repairs ended at setup -81.6 ps against
R10a's -72.9 ps, so it was stopped before its route and is not kept.
R10c, the same without that change and with three quarters of each M6 row
in use (repeaters within 34.5 um of the middle), was stopped in its second
detailed pass to free its cores; its first pass read 14,845 violations.

4 Sign-off of R10a (S19)
========================

R10a2 is R10a's closing database through the finish stage of this commit,
which removes the unused library; its figures are R10a's. S19 ran
``signoff run`` on it with every check, ``-j 7``, with the configuration's
paths pointed at its folder, in about 90 minutes. Its checks read:

* routing, lvs and drc: nothing fails (the deck on 234 of the die's 1,170
  windows); the three pending rows had nothing left to hold, which the
  tool counts as a failure, and are removed;
* the 23 checks that R09e passed (S15), macros among them: pass;
* slack, clocks and electrical: open, with the figures of section 2 and
  ``signoff/pending``; port skew reads up to 48.0 ps at SS (61 of 2,527
  port registers), 43.8 ps at TT (30) and 48.0 ps at FF (326), and one
  register clock pin 88.5 ps of slew at TT;
* record: the cell area moved from 7,640.6 to 7,957.6 um2 by the 517
  repeaters. The run's verdict was SIGNOFF FAIL on these four items.
  S20 ran ``--only
  placement,routing,slack,power,exceptions,constrained,size,bench
  --record`` on the same files in ``build/gemm_engine`` and wrote
  ``runs/signoff.csv``.

Power reads 282.3 mW and the IR check passes. The build folder's engine
stages were filled from R10a and R10a2 with their stamps, so that
``make engine-gds`` finds them current.

5 Two repeaters a wire (R10d, not kept)
=======================================

R10d ran the closing ECO of branch ``r10d`` (commit 8f13956) on eight
threads: two BUFx12f a wire, at a third and two thirds of the height,
each within 34.7 um of its target row, with three quarters of each row's
free M6 tracks in use; straight M5 guides for the eight clock nets whose
pins lie along one line of the spine (the tile clock's trunk and the north
band's feed chain); and ``repair_design`` with 20% margins ahead of the
hold repair, which took setup in its estimate from -109.9 to -84.4 ps.
Its repairs ended at -72.8 ps. The global route's congestion report had
185 entries against R10a's 10, and the seven detailed passes left 16,635,
2,547, 1,281, 41, 38, 38 and 38 violations: M6 shorts of bus segments to
the tiles' supply straps and to each other, where the rows of both stages
were filled to three quarters. The finish stage reads setup -504.8 ps at
SS, at an accumulator's sums (``g_acc[11]``), -143.0 ps at TT and
+15.5 ps at FF, and hold -29.3 ps at FF. S21 (``--only electrical``) read
35 pins over the slew limit at SS: the bus at 0.333 ns at worst
(``bus_repeater_991/A``, two pins over), ``col_wt_hops`` at 0.474 ns, and
a net behind ``hold30993`` at 1.22 ns with 50.3 fF on a hold buffer's
output, on the accumulator's failing paths. Read from R10d's DEF, that net
(``net30997``, from ``g_acc[11]``'s read data to two gates 18 um away) runs
260 um, 121.5 um of it on M4 and 120.2 um on M6, west along the south
band to x = 89.5 um and back. The change is not kept.

6 The project's own checks on R10a
==================================

``make check-flat-timing`` (F12) fails as on R09e: the tile views lie up
to 135.7 ps (SS), 96.8 ps (TT) and 73.8 ps (FF) from flat timing in
setup, worst at ``u_tile_r0c3/wt_data_in[111]`` and ``[7]``, and up to
75.2 ps in hold. ``make check-engine-clock`` (F13) fails insertion at SS
(472.1 to 688.9 ps, against 595 ps) as on R09e, and now also skew at every
corner: 140.8, 123.4 and 127.3 ps at SS, TT and FF against 100 ps, from
``col_wt_data[418]`` in the north band, early, to the accumulators' sums
and the tiles (R09e, F11: 94.8, 60.0 and 73.6 ps). The north band's clock
feed runs up the spine, where the repeaters now stand; R10d's straight
guides for it were not read on a clean route. ``make check-abutted-nets``
(A05) passes: no unwired signal net, 5,572 wired abutted pin pairs, and
``make check-scan-shift-engine`` (K10) passes on all 16 chains.

``make engine-check-floorplan`` (L01), which reads the engine's placement
from R09, fails one item, ``spine_crossings``: it counts 692 connections
across the spine and 514 along it, against 4 x 173 tile signals and 513
bus wires. The extra one is the ``test_mode`` port's buffer tree, which
placement's repair put in the spine, so that it joins the north and south
bands there; the plan keeps only bus repeaters and the clock trunk in the
spine. E03's placement passed. The check stays as it is, and the item is
on ``signoff/pending`` (``engine_floorplan``). The closing ECO's repeaters
are not in that placement; in R10a the wires of ``tok_slot[0]`` and three
other wire buffers' nets that cross the array took spine repeaters too,
which the plan does not provide for either, and the next closing ECO
should repeat the ``u_vector_bus`` nets alone.

7 What the figures show
=======================

The tiles' M6 was the missing layer: with the abstract that shows it in
detail the closing ECO routed with no violation, and routing, LVS and DRC
pass for the first time on the engine (S19). One repeater a wire took the
bus from 1.47 to 0.41 ns; the wires whose repeater stood far from the
middle are still over 320 ps. Two repeaters a wire (R10d) read 0.333 ns,
but filling both stages' rows to three quarters left M6 shorts at the
tiles' supply straps, and the accumulator's sums lost 400 ps on a read
data net that the route sent 260 um round the south band. Next: two
repeaters a wire at half of each row, rows that hold a strap pair left
out, the bus nets alone, and the trunk guides of R10d; then port skew and
the engine clock's skew, which the closing ECO's route moved (S19, F13).
