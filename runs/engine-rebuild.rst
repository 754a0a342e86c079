.. ---------------------------------------------------------------------------
.. engine-rebuild.rst : runs T07 to S15, both levels rebuilt on a new machine
.. ---------------------------------------------------------------------------

=====================================================================
T07 to S15: both levels rebuilt from the committed scripts
=====================================================================

The build folder of the earlier runs was lost with its machine, so both
levels were built again from committed scripts on a new machine of the
same kind, with eight threads, in one build folder: the tile and its views
with ``make engine-eco`` at commit 3266b07, the engine's route stage at
commit c094762 from the stage's own saved global route (section 3), and the
stages after it with ``make engine-gds`` at the commit named in each
section.

1 Tile (T07, S14)
=================

The tile came out as T06 did: placement -0.9 ps, tree -1.0 ps (-2.1 ps
total), route +7.7 ps and final +8.0 ps at SS, and 147 cells in its GDS.
Its full sign-off S14 (``signoff run signoff/gemm_tile.toml -j 4``) ended
in SIGNOFF PASS with 27 checks passed, setup +7.988 ps at SS and hold
+6.425 ps, the figures of S04.

2 Engine placement and tree (E15, C15)
======================================

The engine synthesized to 34,681 cells as before. Its placement E15 read
-32.9 ps (TNS -50.5 ps) at SS, against E13's -9.5 ps; S10's clean rebuild
on four threads had read -26.4 ps, so the placement's figure moves with
the build and the thread count. The tree stage C15 ended at -102.8 ps
(TNS -6,047.8 ps) at SS and hold -5.5 ps at FF, against C14d's -68.6 ps and
+8.3 ps; its stage report gives register clock arrivals of 327.7 to
575.5 ps at SS.

3 Route (R09)
=============

The route stage of commit 3266b07 reached its detailed route and stopped
there with DRT-0509: this OpenROAD refuses ``-bottom_routing_layer`` and
``-top_routing_layer``. The options were taken out (commit c094762), and the
stage's detailed route and report were run from the database that the
stage saves before its detailed route (``route_global.odb``), with the
stage's own commands in the same order. At global route it read -197.8 ps,
and -124.0 ps after design repair; the clock balance at global route gave
the registers 599.8 ps (569.2 to 664.5 ps) and the tile flops 557.2 ps.
The three detailed passes left 15,021, 1,902 and 1,238 violations (R08:
1,417), in 39 minutes. With placement's estimate of the wires the stage
report reads setup -130.8 ps at SS and hold -54.0 ps at FF (R08: -118.5 ps
and -68.6 ps), 75.2% utilization and 16.3% SLVT.

4 ECO and finish (R09e)
=======================

``make engine-eco`` at commit c094762 then ran the ECO stage on R09. On the
extracted route it read setup -116.2 ps and hold -29.6 ps (worst of SS and
FF). The register leaves lay between 539.0 and 628.4 ps at SS and the tile
leaves between 588.4 and 618.3 ps; against targets of 606.6 ps at SS and
349.9 ps at FF it took 22 trims off late leaves and put 1,477 trims on 490
leaves, and its second round took 39 off again. Its repairs ended at setup
-102.2 ps and hold -4.1 ps in its own estimate. All 16 tile drops took
their own guides, and the seven detailed passes left 15,079, 2,089, 1,377,
85, 51, 51 and 44 violations, in 41 minutes. The route's up-via summary
counts no via from M7 to M8: with pin access set up at M7, no signal wire
reached M8.

``make engine-gds engine-final`` at commit 30f9526 finished the database
from the ECO's. Extracted, the finish stage reads:

====== ========= ========= ========= ========= ========= =========
Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Clock min Clock max
====== ========= ========= ========= ========= ========= =========
SS     -113.4    -19,637.0 -41.1     -414.7    374.9     632.7
TT     +51.9     0         -15.9     -225.1    284.5     481.5
FF     +91.9     0         -34.4     -5,960.5  233.7     409.6
====== ========= ========= ========= ========= ========= =========

All figures are in ps. The finish stage counts 233 rule markers, the
utilization is 75.5% and the SLVT share 16.1%; the clock pins' worst slew
is 101.9 ps at SS. Against R08e (-108.9 ps at SS, -53.5 ps hold at FF) and
E14 (-86.7 ps, -71.9 ps), setup is no better and hold is better at FF.

5 Sign-off (S15) and own checks
===============================

``signoff run signoff/gemm_engine.toml -j 8 --record`` on R09e took 70
minutes and ended in SIGNOFF OPEN: every failure lies on a row of
``signoff/pending``. 23 checks pass, among them parasitics at SS, TT and
FF, now that the abutted tile pins are wired (section 2 of
``runs/engine-close.rst``), and the clocks check's port skew at every
corner. Open:

* routing: 48 M6 short markers and 18 shorts to the supply at V6 cuts, on
  the vector bus wires at the spine (``u_vector_bus.north_data[170]``,
  ``[291]``, ``[435]``, ``[91]`` and more) and on ``adp[0][42]`` in the
  loader's corner at (27.7, 324.2) um, whose cause section 1 of
  ``runs/engine-bus.rst`` gives; the top-layer item passes, with no signal
  wire above M7;
* lvs: one short, VDD to VSS to ``adp[0][42]`` to ``net27587``;
* drc: in 234 of the die's 1,170 windows, 4 violations of M6.AUX.3 (M6 may
  not bend) at ``adp[0][42]``, beyond a stock block's rules;
* slack: setup -113.4 ps at SS from an accumulator SRAM's read data to its
  sums (810 endpoints), -31.6 ps at the ``res_tvalid`` output; hold
  -41.1 ps at SS (34 endpoints), -15.8 ps at TT (49) and -35.1 ps at FF on
  the loader's entries from the ``wl_tdata`` ports (571);
* clocks: 8 of 7,834 register clock pins over the 60 ps slew limit at TT,
  worst ``adp[0][0]`` at 75.2 ps;
* electrical: 457 pins over the 320 ps slew limit at SS, worst the vector
  bus at 1.47 ns (``south_data[411]``).

IR drop reads 1.32% on VDD and 1.23% on VSS. The run wrote its figures to
``runs/signoff.csv``.

The own checks ran on R09e with ``make check-abutted-nets
check-abutted-nets-bad check-scan-shift-engine check-flat-timing
check-engine-clock``: every signal net is wired, 5,572 of them between
abutted tile pins, and the bad case fails (A04); the 16 scan chains shift
(K09); the tile views lie up to 135.9 ps (SS), 108.1 ps (TT) and 82.7 ps
(FF) from flat timing (F10, fails); the engine's clock insertion is 504.1
to 677.7 ps at SS, over the 595 ps limit, and its skew 94.8, 60.0 and
73.6 ps at SS, TT and FF, within the 100 ps limit (F11).

6 What the figures show
=======================

The vector bus (512 two-pin nets, each 302 um long from the north band to
the south band inside the spine) stays the electrical check's only
failure. On M3 a wire of that length has about 11 kohm; on M7 it would have
about 3.8 kohm, so that, scaling the 1.47 ns that the check reads by
resistance alone, it would still read about 0.5 ns: the bus needs a
repeater at its middle as well as a higher layer. This is reasoning from
the platform's layer resistances, not a run.

Port skew passes on R09e where it failed on R08e and E14. The hold misses
at FF remain on the loader's port paths, and setup at SS on the
accumulators' read-and-add paths.

7 Closing ECO trial (R09c)
==========================

The closing ECO of commit 985f1b6 ran on a copy of R09e's ECO database in
a build folder of its own, on six threads, beside S15. It found the 2,527
port registers on 169 leaves, with a mean of 625.7 ps at SS (593.4 to
654.4 ps) and 357.4 ps at FF (333.7 to 381.2 ps), put 24 split buffers
after leaf drivers and took 8 trims off. In its own estimate (the ECO's
extracted wires, placement's estimate for the changed nets):

================================ ========= =========
Step                             Setup     Hold
================================ ========= =========
extracted, balanced              -113.4    -41.1
hold repair                      -113.4    -34.4
setup repair by sizing           -74.0     -70.6
hold repair                      -74.0     -34.4
delay cells, rounds 1 to 4       -74.0     -1.9
================================ ========= =========

The hold repair stopped with RSZ-0064 as before, and the 631 delay cells
put in front of register pins took hold from -34.4 to -1.9 ps without
moving setup. The stage's full route was still in its detailed passes when
these records were written; its figures after routing are not known, and
the finish stage keeps starting from the ECO's database. The stage ran
again in full under the same name, and its route and sign-off figures are
in ``runs/engine-bus.rst``.
