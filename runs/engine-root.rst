.. ---------------------------------------------------------------------------
.. engine-root.rst : runs X05 to R08e, root buffer and two-corner balance
.. ---------------------------------------------------------------------------

=====================================================================
X05 to R08e: synchronizer links, root buffer and two-corner balance
=====================================================================

The runs here follow R07e (``runs/engine-regions.rst``). Each was made in a
build folder of its own, from the committed scripts of the commit named,
with the tile views of T06.

1 Shift SDC exception (X05)
===========================

Sign-off's exceptions check on R07e (S11) found that the shift SDC's hold
false path from ``pclk`` through every scan flop's D pin to ``clk`` matched
no path in any mode. A trial run of the shift-mode timing without it
(``report_checks -path_delay min -from pclk -to clk``, FF, R07e) showed that
the D pins keep their checks in shift, and that the crossings from ``pclk``
end on 18 of them: the first stages of the request and APB reset
synchronizers in ``u_config.u_regs``, and the ten address, one write and
five data bits of ``access_*`` that load the held request. The SDC now
names those registers' D pins with ``-to``. Sign-off's exceptions check
alone on R07e with that SDC (X05, 1,103 s) passed: 16 exceptions, none
without a reason, none matching no path, 4,169 excepted endpoints.

2 Scan links at synchronizers (E13)
===================================

On R07e the lockup latch ``scan_lockup_6`` hung on the first stage of the
core reset synchronizer in ``u_config.u_bridge``, whose chain changed clock
right after it, so that the first stage fed the latch as well as its second
stage, and crossings failed (S11). The chains were put in order again in
placement (``flow/engine_global_place.tcl``) with each first stage followed
by its own second stage, taken from wherever it stood. On E13 (commit
b39484f, twelve threads) the six first stages were each followed by their
second stage, in chains 3, 9 (three), 10 and 11, and placement read -9.5 ps
at SS and +9.2 ps of hold, as E11.

A first E13 (E13a) also left the pass counter's bits 1 to 15 to the placer,
since only the APB read mux reads them and R07e's worst path
(``status_passes[10]`` to ``u_config.response_data[10]``, -251.2 ps) ran
from the token pins to the south band. Placement then read -291.2 ps at SS
on the counter's own bits (``status_passes[15]``), whose increment needs bit
0 and the enable from the pass control, so the counter stayed where it was,
and the ECO stage now repairs slew on the extracted wires instead
(section 5).

3 Tree stage
============

The committed tree stage stopped with a Tcl error after its branch buffers:
the test that keeps tile and SRAM pins out of the leaf-slew split lacked a
bracket (commit 9963d75 fixes it). C13, and so R07e, had been built by the
stage of commit 75aee7a, which came before that test.

With the split no longer taking the tiles' pins, the tile flops came last
in the balance (634.3 ps at SS in round 0, against 670.2 ps with the splits
in C13), and every register leaf was lifted to them. Three trees were
built on E13:

============================== =========== ========== ========== ==========
Figure (tree and timing stage) C13 (E11)   C14        C14b       C14d
============================== =========== ========== ========== ==========
Latest register, round 0       643.4 ps    643.4 ps   627.2 ps   545.1 ps
Tile flops, round 0            670.2 ps    634.3 ps   634.3 ps   547.8 ps
Balanced register leaves       598.1 to    635.5 to   619.0 to   538.9 to
                               625.4 ps    666.0 ps   652.7 ps   570.5 ps
Leaf buffers (two rounds)      2,309       2,222      2,067      2,051
Setup WNS after repair (SS)    -86.4 ps    -79.6 ps   -80.4 ps   -68.6 ps
Setup TNS after repair (SS)    -14,328 ps  -14,094 ps -10,884 ps -3,552 ps
Hold WNS, SS and FF            +10.2, +5.1 +9.8, -0.3 +9.6, +1.6 +9.9, +8.3
Latest clock pin, SS           616.0 ps    633.2 ps   624.8 ps   561.8 ps
============================== =========== ========== ========== ==========

C14 is the committed stage with the fix. C14b also asks the tree builder
for a buffer every 60 um of its branches (``-distance_between_buffers``)
and for even levels across the clock gates (``-balance_levels``): R07e's
latest leaves, the weight loader's entry registers, hung from stages that
drove 50 to 80 ps of wire at FF, and wire-heavy stages scale less from SS
to FF than the trims that balance them. C14d adds a buffer at the clock
pin. The SDC and sign-off drive the clock port from a BUFx2, and with the
five branches' first buffers and their wires on it (37.2 fF) that driver
took 96.3 ps and gave 232.5 ps of slew at SS (C14b); behind one BUFx16f at
the pin every leaf came about 85 ps earlier.

A probe in a scratch session, outside the repository, read every register
clock pin at SS and at FF (one corner a session, placement parasitics,
regions by place: west of x = 45 um, north of y = 330 um, south of
y = 75 um). In C13, C14 and C14b alike the regions' means lay within 4 ps
of each other at SS and 9 ps at FF, and the 2,527 port registers within
17 ps of the mean at both corners: at the tree stage the estimate shows none of the
FF spread that R07e's extracted wires gave (port registers up to 61.9 ps
after the mean at FF, the loader's entries). The stage keeps C14d's
settings.

4 ECO balance at two corners (X06)
==================================

On R07e the ECO balanced the leaves at SS alone, against the 90th
percentile of the register leaves, and only added trims. It now reads each
leaf at SS (latest arrival) and at FF (earliest arrival), takes a target at
each corner, and gives each early leaf the number of trims that leaves the
larger of its two misses smallest (16.5 ps a trim at SS, 8.5 ps at FF). A
late leaf loses, by the same rule, trims that the tree stage put in front of
its driver, or in front of its clock gate when every leaf behind the gate
is late; the nets of those trims are read at placement's estimate.

X06 ran this ECO on a copy of R07 (three threads) to the end of its
repairs:

============================ =================== ===================
Step (ECO's own estimate)    ECO on R07          X06
============================ =================== ===================
Target, SS / FF              691.8 ps / -        691.8 / 409.3 ps
Trims taken off              -                   22
Trims added                  2,137 on 520 leaves 2,616 on 520 leaves
Balanced setup WNS / TNS     -135.2 / -34,237    -145.7 / -62,778
Balanced hold WNS / TNS      -40.2 / -5,462      -27.2 / -1,720.5
Setup by sizing, WNS / TNS   -91.2 / -2,517      -67.2 / -4,185
Hold after repair, WNS / TNS -45.0 / -9,229      -31.1 / -9,903
Hold buffers (RSZ-0064)      24                  59
============================ =================== ===================

The hold repair stopped with RSZ-0064 in both. X06 was stopped there, ahead
of its route.

5 ECO slew repair and detailed route
====================================

R07e's worst setup path ran from the pass counter through a wire that the
ECO's route left at 1.1 ns of slew at the APB read mux (-251.2 ps), and the
ECO only sized cells. It now runs ``repair_design`` on the extracted wires
ahead of sizing; the vector bus's wires are dont_touch and stay as they
were. In X06 it found 15 slew violations and inserted 12 buffers.

The ECO's detailed route is the last route of the database, and three
passes left 1,401 violations on R07e. It now runs seven passes.

6 Routing of C14d (R08)
=======================

The route stage on C14d (commit ea372b8's scripts, ten threads):

================================== ===================== =====================
Figure                             R07                   R08
================================== ===================== =====================
Global-route overflows             479                   135
Detailed-route violations by pass  16,208, 2,608, 1,690  15,128, 2,245, 1,417
Register arrivals at global route  635.7 ps mean, 609.4  577.8 ps mean, 552.9
                                   to 695.3 ps           to 631.0 ps
Setup WNS / TNS (placement RC)     -189.4 / -36,564 ps   -118.5 / -22,448 ps
Hold WNS at FF (placement RC)      -77.7 ps              -68.6 ps
Setup WNS / TNS, extracted         -160.9 / -44,940 ps   -169.9 / -53,152 ps
Hold WNS / TNS, extracted          -58.0 / -20,852 ps    -63.4 / -5,968 ps
================================== ===================== =====================

Of the 135 overflows, 122 lay on the drops to three inner tiles
(``u_tile_r1c3``, ``u_tile_r2c3``, ``u_tile_r1c0``), where the global router
jogged sideways over a tile row that has no horizontal capacity. The
scratch probe of section 3 on R08's extracted wires put the north band's
registers at 616.2 ps, the west column's at 614.9 ps and the south band's
at 553.8 ps at SS, and 418.9, 417.7 and 355.3 ps at FF: the regions moved
apart on the routed wires, but alike at both corners, unlike R07e's west
region. The loader's port registers lay up to 58.8 ps after the mean of the
engine's registers at SS and 58.4 ps at FF.

7 ECO on R08 (R08e)
===================

The ECO stage of commit ea372b8 on R08 (twelve threads), then the finish
stage, the GDS and the picture:

============================= ====================== ======================
Step (ECO's own estimate)     R07e (ECO on R07)      R08e (ECO on R08)
============================= ====================== ======================
Register leaves, SS           588.5 to 707.8 ps      534.1 to 640.3 ps
Register leaves, FF           -                      299.7 to 384.8 ps
Tile flops, SS                -                      557.7 to 591.2 ps
Target, SS / FF               691.8 ps / -           622.7 / 374.7 ps
Trims taken off / added       - / 2,137              22 / 2,050 on 483
Balanced setup / hold WNS     -135.2 / -40.2 ps      -123.0 / -54.3 ps
Balanced hold TNS             -5,462 ps              -1,820 ps
Slew repair                   -                      16 buffers on 19 nets
Setup by sizing, WNS / TNS    -91.2 / -2,517 ps      -61.4 / -887 ps
Hold repair (RSZ-0064)        24 buffers, -45.0 ps   32 buffers, -14.7 ps
Global-route overflows        94                     78
Detailed-route violations     16,733, 2,424, 1,401   16,229, 2,261, 1,546,
                                                     68, 16, 16, 10
============================= ====================== ======================

The seven passes of the detailed route took 41 minutes; the four after the
third took a few minutes in all and left 10 violations. The overflows again
lay on the inner tiles' drops. The finish stage's report on the extracted
wires:

========================== ===================== =====================
Figure (final report)      R07e                  R08e
========================== ===================== =====================
Setup WNS, SS / TT / FF    -251.2 / -120.7 /     -108.9 / +35.0 /
                           -36.1 ps              +81.9 ps
Setup TNS at SS            -33,975 ps            -10,238 ps
Hold WNS, SS / TT / FF     -19.5 / -30.2 /       -47.0 / -31.1 /
                           -57.0 ps              -53.5 ps
Hold TNS at FF             -3,294 ps             -13,436 ps
Clock pins, SS             464.3 to 708.8 ps     368.5 to 688.0 ps
Clock slew, SS             92.4 ps               86.6 ps
Rule markers               1,226                 262
SLVT share, utilization    15.5%, 75.6%          16.0%, 75.5%
========================== ===================== =====================

The worst setup path at SS ends at the loader's ``ready`` (-108.9 ps), then
the accumulators' sums (-91.0 ps) and the pass counter's top bits
(-88.0 ps); the R07e path through the APB read mux is gone. Hold at FF
misses on the loader's entry registers fed from the ``wl_tdata`` ports
(-53.5 ps), as on R07e: the ECO balanced the leaves on R08's extracted
wires to -14.7 ps, and then routed every net again from the start, so the
clock wires that it had balanced were laid anew.

8 Sign-off and own checks on R08e (S12, K08, A02, F08, F09)
============================================================

The full sign-off run S12 (``signoff run signoff/gemm_engine.toml -j 10
--record``, signoff 1.6d, commit ea372b8's database copied into
``build/gemm_engine``):

* pass: lock, size, placement, structure (seven lockup latches listed),
  design, coverage, bench, grid, equiv, rtl, corners, gatesim, macros,
  power, ir (1.32% on VDD, 1.23% on VSS), constrained, sdc, levels, goals,
  mutants (two survivors noted: an inverted
  clock at one tile's conveyor clock gate, and the conveyor's ``valid_a``
  stuck at 1 in one tile);
* crossings and exceptions: every item of the checks passes, and each
  fails only because its pending row has nothing left under it; both rows
  are removed;
* routing: 14 rule markers, 13 M8 spacing and one M8 short, all between the
  supply straps and the drops to the inner tiles ``u_tile_r1c0`` and
  ``u_tile_r1c1``, and 25 nets with wires on M8 in the loader's corner
  (973 markers on R07e);
* lvs: one short, VSS to ``u_tile_r1c0_clock_drop_net`` on M8 (37 on
  R07e);
* slack: setup -108.7 ps at SS (``act_final`` to the loader's ``ready``, 347
  endpoints); hold -53.8 ps at FF on the loader's entries from the
  ``wl_tdata`` ports (737 endpoints), -47.0 ps at SS on an accumulator
  SRAM's read data (102 endpoints), -30.1 ps at TT; shift no worse than
  functional;
* clocks: port registers up to 58.8 ps from the mean at SS (the feeder's
  ``act_stage1[111]``, early), 45.5 ps at TT and 53.6 ps at FF (the
  loader's ``entry1[118]``, late), against 41.7 ps;
* electrical: 481 pins over the slew limit at SS, the vector bus's second
  stage at up to 1.46 ns;
* parasitics: the 5,572 abutted tile-pin nets (the ``tool:`` row);
* drc: in the 234 of the die's 1,170 windows that the deck ran, 2
  violations of one rule beyond a stock block's, M8.L.1 (minimum M8
  feature length) at the drop to ``u_tile_r1c0`` (1,498 of 19 rules on
  R04e, S07);
* levels and goals pass; frozen, antenna, rebuilt, faults and record do not
  apply (the run wrote 17 figures to ``runs/signoff.csv``).

The run ended in SIGNOFF FAIL with 20 checks passed, after 49 minutes.

Own checks on R08e: the scan shift simulation passes all 16 chains with
seven lockup latches (K08); every one of the 5,572 unwired nets joins
abutted tile pins (A02). The clock part of the flat timing (F08) fails: the
engine's insertion reaches 736.5 ps at SS and its skew 163.1 ps at SS and
105.2 ps at TT, at one accumulator leaf, ``g_acc[10].sum[19]``, whose
branch got six ECO trims in front of its leaf buffer; legalized apart, their
wires took 30 to 35 ps each against the 16.5 ps that the ECO counts. At FF
insertion (474.7 ps) and skew (94.1 ps) pass. The timing part (F09) fails:
the tile views lie up to 133.2 ps from flat timing in setup at SS (112.8 ps
at TT, 87.5 ps at FF) and 80.8 ps in hold, worst at
``u_tile_r0c3/wt_data_in[114]``, and flat timing finds the tile-to-tile
paths 29.6 ps short of setup at SS where the views give +15.1 ps.

9 Second balance round and kept clock wires (X07)
=================================================

X07 ran the ECO on a copy of R08 (eleven threads) with two changes. After
the first balance, the trims are legalized with every other cell locked,
their wires estimated, and a leaf that came out late loses trims that the
ECO added in front of it, all but the farthest: 64 trims came off in front
of 64 leaves, and the estimate moved little (setup -123.0 ps, hold
-54.3 ps, hold TNS -1,921 ps against -1,820 ps). The repairs ended as in
R08e (setup -61.4 ps, hold -14.7 ps after 35 buffers). The route then kept
the wires of the 2,410 clock nets whose pins had not changed. Its global
route left 20 overflows against 78, but the first detailed pass left
116,747 violations against 16,229, and the router stopped with DRT-0206
(a connectivity error) on a kept tree-stage trim's net,
``clock_trim_1708_net``. X07 left no database. The committed ECO keeps the
second round, which X07 ran only to its repairs, and lays every wire anew.

10 Open after R08e
==================

* The ECO routes every net again after balancing, so the clock wires it
  balanced are laid anew: its own estimate ended at hold -14.7 ps, and the
  finished database at -53.8 ps at FF on the same loader paths. Its trims
  are counted at 16.5 ps, and legalized apart they can take twice that.
  Keeping the balanced clock wires, and a second balance round after
  legalization, are the next steps.
* The inner tiles' drops leave the global router a jog over a tile row
  with no horizontal capacity, which ends in the M8 markers and the short.
* The vector bus needs a floorplan answer (section 6 of
  ``runs/engine-regions.rst``).
* The tile views disagree with flat timing by up to 133.2 ps.
