.. ---------------------------------------------------------------------------
.. engine-fix-repairs.rst : runs R12a to R12e, timed repairs in the fix stage
.. ---------------------------------------------------------------------------

=====================================================================
R12a to R12e: timed repairs in the fix stage
=====================================================================

Every run here started from R10a's closing database (``close.odb``), as
R11e did, each in a build folder of its own with the tile views of T07,
on seven threads, two side by side. Each adds repairs to the fix stage
(``flow/engine_fix.tcl``) from ``flow/fix_repairs.tcl``. Figures "in the
stage" are OpenROAD's extraction of the closing database in the stage's
session, at SS and FF together; figures "on the final" are the finish
stage's extraction, read in sta one corner a session unless said
otherwise.

1 What R11e's final showed
==========================

R11e's final database and parasitics were read in sta at SS and at FF
(one corner a session) and at SS and FF together:

* The worst setup path at SS, ``g_acc[1]``'s read data through the adder
  to ``sum[63]`` (-82.3 ps), began with an HB4xp67 (``hold31019``) that
  the closing ECO's hold repair had put on the SRAM's read data: it took
  165.8 ps, driving 7.1 fF with 135.9 ps of slew, while every hold check
  through it had 155.4 ps to spare. 80 delay cells stood on paths short
  of setup; swapped in memory for the fastest master that left their
  hold checks 5 ps, 59 of them took the total negative slack at SS from
  -3,887.0 to -1,018.4 ps, and the worst from -82.3 to -81.0 ps
  (``job_end``, from ``act_valid`` through four wire buffers whose last
  net ran 69.4 ps to the register).
* 487 register pins missed hold at SS or FF; 484 of them had 55 ps of
  setup or more, and 470 had 70 ps or more.
* ``out_beat[257]``'s clock pin stood 38 um across and 38 um up from its
  leaf's BUFx16f, the only far load of that leaf (96.1 ps of slew at SS).
* The loader's entries, behind ``wl_tdata``, missed hold at FF by up to
  29.2 ps while their leaves read 22 to 31 ps after the port registers'
  mean at SS and 24 to 28 ps at FF in a session with both corners;
  sign-off, one corner a session, read 43.3 ps at FF (S23). The arrivals
  of a session with both corners rank the leaves but do not measure the
  miss.
* Every clock path is long with trims: the accumulators' SRAMs take 10
  to 12 BUFx4f trims ahead of their buffers and the registers' leaves 6
  to 14, from the clock tree stage and the ECO stages.

2 The stock sizing repair (R12a, stopped)
=========================================

R12a (branch ``fix6``) swapped the delay cells as above (54 in the stage,
setup in the stage -82.9 to -74.2 ps, TNS -7,068.3 to -4,437.0 ps) and
then ran ``repair_timing -setup -skip_buffering -skip_gate_cloning
-skip_pin_swap``. Its first move was followed by GRT-0703 ("no segment
was found in the routing that connects to the pin position"), caught,
and left ``len_mismatch_event`` at -181.8 ps in the stage. The run was
stopped. Earlier probes on the final database had also stopped with
EST-0104 ("inconsistent parasitics state") at the first repair command
after a master swapped in the database; the stage swaps masters through
the timer (``replace_cell``) and runs its database edits of the clock
after every repair command.

3 Swaps, delay cells, a far clock pin and late port leaves (R12b)
=================================================================

R12b (branch ``fix7``) ran, after ``repair_design``:

* ``hold_cell_swaps``: 54 delay cells on paths short of setup took a
  BUFx2, HB1xp67, HB2xp67 or HB3xp67, each the fastest that left its hold
  checks 5 ps (setup in the stage -82.9 to -74.2 ps);
* ``hold_leftovers`` (the closing ECO's delay cells in front of register
  pins, three rounds): 818 cells, hold in the stage -32.3 to -6.3 ps;
* the slow leaf's BUFx16f and 20 write clock trims on six SRAMs, as in
  R11e;
* ``far_sink_moves``: ``out_beat[257]`` found no other leaf of its clock
  gate within 20 um and 10 ps, and took a BUFx4f of its own beside it;
* ``late_port_leaves``: 28 leaves of the loader's entries whose registers
  read over 24 ps after the port registers' mean at FF in the stage lost
  one trim each (hold in the stage -4.9 ps).

938 cells were new, resized or moved and 1,607 nets took new guides;
the seven detailed passes left 14,875, 2,095, 1,393, 34, 5, 5 and 0
violations in 33 minutes. The finish stage reads:

====== ========= ========= ========= ========= ========= =========
Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Clock min Clock max
====== ========= ========= ========= ========= ========= =========
SS     -85.4     -1,757.9  -34.5     -51.6     356.3     641.9
TT     +12.0     0         -6.9      -6.9      285.5     487.2
FF     +67.1     0         -13.7     -207.4    234.2     416.9
====== ========= ========= ========= ========= ========= =========

Two repairs lost what they gained elsewhere:

* ``hold_leftovers`` put an HB1xp67 in front of a tile's input
  (``u_tile_r0c1/wt_data_in[17]``) at the tile's origin, far from the
  pin: the cell drove 25.1 fF with 602 ps of slew and took 363.4 ps, and
  that path read -85.4 ps at SS;
* ``g_acc[5].sum[0]`` read -34.5 ps of hold at SS behind ``hold30134``,
  swapped for a BUFx2 with 31.1 ps of hold predicted in the stage.

S24 ran ``signoff run ... --only clocks -j 1`` on R12b: every clock item
passes. Port skew reads 40.1 ps at SS (``act_stage1[32]`` late), 34.9 ps
at TT and 41.3 ps at FF (``entry0[439]`` late), against 41.7 ps; the
worst register clock pin reads 57.6 ps of slew at TT, against 60 ps
(``out_beat[257]`` is no longer over).

4 Sizing by the stage's own loop (R12c)
=======================================

R12c (branch ``fix8``) is R12b with ``setup_sizes`` after the swaps: for
each endpoint short of setup (400 at most, two passes), the cells of its
worst path try the larger masters of their function in their own
threshold voltage or SLVT, and their own size in SLVT; a cell keeps the
master that gains its endpoint most where the drivers of its inputs lose
no more than 0.5 ps (or keep 10 ps) and its hold checks keep 5 ps. 267
cells changed in 2,101 trials, setup TNS in the stage -4,486.8 to
-1,567.9 ps, the worst unchanged at ``job_end``. The timer's running
worst and total slack went stale under these swaps (-1,314.9 ps reported
in a probe where every path group's worst read -81.0 ps); a full update
after each pass sets them right. The finish stage reads:

====== ========= ========= ========= ========= ========= =========
Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Clock min Clock max
====== ========= ========= ========= ========= ========= =========
SS     -79.2     -1,238.1  -34.1     -50.7     356.4     641.8
TT     +13.5     0         -6.5      -6.5      285.5     493.6
FF     +69.0     0         -23.3     -1,186.1  234.2     426.4
====== ========= ========= ========= ========= ========= =========

with 75.8% utilization and 16.4% SLVT. The tile input behind the far
HB1xp67 (-78.7 ps) and ``g_acc[5].sum[0]``'s hold stay as on R12b; hold
at FF is on the loader's ``entry0`` registers (-23.3 ps), which the
stage read at -4.9 ps.

5 What the stage's timing misses
================================

The 54 delay cells that R12b swapped were read again on its final, at SS
and FF in one session: 48 read within 4 ps of the hold the stage had
predicted, two within 10 ps, and four missed it by 23 to 66 ps (``hold30134`` 31.1 to
-34.5 ps, ``hold30321`` 61.7 to -3.7 ps, ``hold30390`` 70.6 to 5.4 ps,
``hold24109`` 102.2 to 78.9 ps). Those four carry the tiles' partial
sums into the accumulators. The fix stage lays the spine's clock trunk
straight (``spine_trunk_guides``) but times it on the closing ECO's
wires, where ``tile_clock_middle_net`` ran round the bus repeaters:
``u_tile_r3c1``'s clock pin read 408.8 ps at SS on those wires (155.1 ps
from ``tile_clock_middle`` to the south hub) and 341.8 ps on R12b's final
(74.3 ps), 67 ps earlier.

A first start of R12d dropped the trunk's eight nets from the stage's
extracted file, to read them at placement's estimate; they then read no
wire at all (``u_tile_r3c1``'s clock pin 241.9 ps at SS), hold in the
stage fell to -125.6 ps, and the run was stopped at its delay cells. The
stage instead keeps 70 ps more hold (``tile_margin``) on any change that
shortens a path whose worst hold path starts at a tile.

The nets whose pins a repair changes read no wire in the stage until
they are routed, so clock changes read early there: R12c's ``entry0``
registers read -4.9 ps of hold at FF in the stage and -23.3 ps on the
final.

6 Tile margin, register delay cells, later capture (R12d, kept)
===============================================================

R12d (branch ``fix9``) is R12c with three changes: swaps and sizing keep
the tile margin above; the delay cells go in front of register pins only,
for pins with under 10 ps of hold, sized to the hold less 10 ps
(``register_hold_cells``); and ``capture_trims`` gives a leaf whose
registers still miss setup, clock no port register and launch with
100 ps over the trims' delay up to two BUFx4f trims ahead of its driver.
In the stage: 54 swaps (``hold30134`` took an HB2xp67 with 89.4 ps of
hold predicted, where R12b's BUFx2 had 31.1 ps), 269 cells resized in
2,159 trials (setup TNS -4,486.8 to -1,567.9 ps), five trims on the sum
leaves of ``g_acc[7]``, ``g_acc[16]`` (two each) and ``g_acc[0]`` (one),
940 delay cells (hold -32.3 to -28.0 ps, TNS -6,169.5 to -200.6 ps), the
slow leaf's BUFx16f, no SRAM write clock trim (the swaps and sizing had
left the feeder's write inputs with setup to spare), ``out_beat[257]``'s
own BUFx4f, and 28 trims off the loader's late leaves. 1,305 cells were
new, resized or moved and 2,471 nets took new guides; the seven detailed
passes left 14,908, 2,042, 1,236, 40, 8, 8 and 0 violations in 33
minutes. The finish stage reads:

====== ========= ========= ========= ========= ========= =========
Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Clock min Clock max
====== ========= ========= ========= ========= ========= =========
SS     -77.7     -1,402.3  -23.8     -37.8     359.3     641.2
TT     +15.6     0         +9.9      0         285.8     487.6
FF     +65.3     0         -9.3      -184.1    234.6     420.6
====== ========= ========= ========= ========= ========= =========

with 75.8% utilization and 16.3% SLVT. Read at SS in sta, setup stops at
the port paths from ``act_valid`` to ``job_end`` (-77.7 ps, four wire
buffers and a last net of 69 ps to the register) and to
``status_passes[15:11]`` (-41.1 to -67.2 ps, through a chain of eight
OR3 gates), and from ``wl_tdest`` to the loader's ``ready`` and
``set_open`` (-46.0 and -31.6 ps); the accumulators' sums follow
(``g_acc[11]``, -30.8 ps). Hold at SS misses on three sums:
``g_acc[16].sum[59]`` (-23.8 ps) and ``g_acc[7].sum[27]`` (-8.7 ps),
both on leaves that took capture trims, and ``g_acc[9].sum[57]``
(-5.3 ps); the stage had read -28.0 ps there and found no setup room for
a delay cell. ``capture_trims`` has no hold bound, and traded the sums'
setup for their hold. Hold at FF misses on the loader's ``entry0`` and
``entry1`` registers behind ``wl_tdata`` (-9.3 ps).

R12e (branch ``fix10``) is R12d without the late port leaves: SS -78.6 ps
(TNS -1,102.9 ps), hold -25.1 ps; TT +14.7 ps, hold +9.2 ps; FF
+70.2 ps, hold -4.3 ps (TNS -56.7 ps). Taking the trims off the entries'
leaves costs 5.0 ps of hold at FF and 299.4 ps of setup TNS at SS, and
buys the port skew at FF (S24 on R12b); R12d is kept.

7 Sign-off of R12d (S25) and the project's own checks
=====================================================

R12d's folder was copied into ``build/gemm_engine`` with new stamps, as
R11e's was, and S25 ran ``signoff run signoff/gemm_engine.toml -j 10
--record`` on it, every check:

* slack: setup -77.6 ps at SS (``act_valid`` to ``job_end``; 101
  endpoints, 1.40 ns in all, against R11e's 174 and 3.93 ns), and setup
  passes at TT and FF; hold -23.8 ps at SS (three accumulator sums),
  passes at TT, and -8.8 ps at FF (56 of the loader's entries behind
  ``wl_tdata``, against 477 and -29.2 ps on R11e);
* clocks: every register clock pin reads under 60 ps of slew at TT; port
  skew passes at SS and TT and reads 45.0 ps at FF (70 of 2,527 port
  registers, the loader's ``entry0`` registers, whose leaves read 22 to
  24 ps after the mean at FF in the stage and kept their trims);
* electrical: 59 pins over the slew limit at SS, 34 at TT and 27 at FF:
  56 bus pins at SS (30 repeater inputs and 26 south registers, 0.41 ns
  at worst) and the inputs of three placement buffers on the feeder's
  write data (up to 0.356 ns);
* routing, lvs, macros, parasitics, power, ir (1.32% VDD, 1.23% VSS),
  drc (234 of the die's 1,170 windows) and the function checks pass: SIGNOFF OPEN with 26 checks
  passed, and the recorded figures in ``runs/signoff.csv`` renewed (cell
  area 8,034.1 um2, setup -77.6 ps, hold -23.8 ps, power 282.4 mW, wire
  length 899,278 um).

``make check-abutted-nets`` (A07) and ``make check-scan-shift-engine``
(K12, 16 chains) pass. ``make check-engine-clock`` (F17) fails at SS:
insertion 486.2 to 686.6 ps against 595 ps, skew 123.8 ps against 100 ps;
skew passes at TT (75.8 ps) and FF (75.0 ps). ``make check-flat-timing``
(F16) fails as on R11e: the tile views lie up to 115.6 ps (SS), 95.6 ps
(TT) and 74.0 ps (FF) from flat timing in setup, at ``u_tile_r0c3``'s
``wt_data_in`` pins, and up to 74.8 ps in hold.

After S25 the fix stage's code was tidied without a change of result
and not run again: ``register_hold_cells`` calls the closing ECO's
``hold_leftovers`` (``flow/close_repairs.tcl``, which takes the margin
and leaves blocks' pins when asked), the port registers' means, the
trims and the pins' bounds each come from one procedure
(``port_means``, ``add_trims``, ``pin_box``), and the stage's inputs were
stamped again. Each changed procedure was run once in a session on
R12d's final database and did what it did in R12d's stage.

8 What the figures show
=======================

Changes timed at once on the extracted wires held once routed where the
wires they touch stay as they were: the swaps of delay cells, sizing and
the delay cells in front of register pins took setup TNS at SS from
-3,887.0 to -1,402.3 ps, hold at TT to a pass and hold at FF from -29.0
to -9.3 ps. What the stage times on wires that its own route then
changes misled it twice: the spine's clock trunk, which it lays straight
(67 ps on the tiles' clocks at SS, now held by the tile margin), and the
nets whose pins it changes, which it reads with no wire (the loader's
entries' hold at FF, 18 ps). Setup at SS now stops at port paths from the
west inputs across the die to top registers (``job_end``,
``status_passes``, the loader's ``ready``); read in sta at SS on R11e's
final, ``job_end``'s clock came 93 ps before the port budgets' reference
register, and no sizing moved those paths. The port skew at FF sits on the 41.7 ps limit: one
trim off the loader's late leaves passed it on R12b (41.3 ps) and missed
it on R12d (45.0 ps), where the ``entry0`` leaves below the stage's 24 ps
trigger kept their trims. ``capture_trims`` has no bound on the hold of
the registers it delays, and traded 23 ps of setup on two accumulators'
sums for 24 ps of hold; it needs one before it runs again. The bus's
slew and the engine clock's insertion and skew at SS are unchanged.
