.. ---------------------------------------------------------------------------
.. engine-eco.rst : runs X01 to X02, E11 and R05, ECO and loader corner
.. ---------------------------------------------------------------------------

=====================================================
X01 to R05: routed-database ECO and the loader corner
=====================================================

1 Clock leaves of R04
=====================

The clock arrivals of R04 were read at SS on its extracted parasitics and
compared with those of the tree stage (C10), which balances the leaves on
placement's estimate of the clock wires:

=============================== ================ ================ ===============
Leaves                          C10 balanced     C10 after repair R04 extracted
=============================== ================ ================ ===============
Registers (median)              581.4            585.0            616.4
Feeder SRAMs (target lead 50)   up to 540.5      456 to 468       421 to 451
Accumulator SRAMs (lead 200)    from 374.6       325 to 340       298 to 328
Tile flops (pin + 176 ps)       583.2            580 to 583       625 to 718
=============================== ================ ================ ===============

The feeder's SRAMs were thus clocked about 170 ps ahead of the registers'
median instead of 50 ps, and the accumulators' about 300 ps instead of 200.
That cost the SRAM writes setup (the worst path of R04, the loader's read
pointer to the write data of lane 7, met its SRAM 330 ps after the tree had
reached the pointer) and the SRAM reads hold. Most of the loss came in the
timing stage, whose ``repair_clock_nets`` buffered the long wires of the
SRAM branch after the tree stage had balanced it. The tile flops spread over
93 ps once routed, with up to 226 ps of slew at three tile clock pins, whose
drops the router had taken round the tiles.

2 ECO on the routed database
============================

``flow/engine_eco.tcl`` reads the routed database, extracts it, and delays
every clock leaf more than 8 ps ahead of its target by a chain of buffers in
front of its driver, one for every 16.5 ps. The target is the 90th
percentile of the register leaves' mean arrivals at SS (641.6 ps on R04).
The counts come from the extracted arrivals alone, since a net whose pins
change loses its parasitics until it is routed again: in a first trial that
measured again after each round, a tile leaf read 588.6 ps after a trim had
been added in front of it, against 625.4 ps before.

X01 then routed the changed nets incrementally (``global_route
-start_incremental`` and ``-end_incremental``, 1,631 nets). Its detailed
router reported 1,998,218 violations at 70% of its first pass, against 13,977
at the end of the route stage's first pass, and was stopped. A detailed pass
on the unchanged database of R04 (D01) kept its wires and left 3,030
violations, against 3,444, in 25 minutes on eight threads. The incremental
global route had therefore upset the guides of unchanged nets, and the ECO
stage now routes the whole design again from its global route, as the route
stage does.

A second trial (X02a) repaired hold before setup. Sizing for setup then took
hold from -39.1 ps back to -62.4 ps, so setup is repaired first. The
committed stage (X02) gave, in its own estimate with the trimmed nets
unannotated:

============================ ========== =========== ========== ===========
Step                         Setup WNS  Setup TNS   Hold WNS   Hold TNS
============================ ========== =========== ========== ===========
R04 extracted                -293.3     -75,741     -107.9     -35,271
1,101 trims on 530 leaves    -219.7     -31,643     -55.7      -11,085
setup by sizing              -92.7      -854        -55.7      -14,444
hold, 15 ps margin           -92.7      -2,842      -78.1      -1,061
============================ ========== =========== ========== ===========

Sizing resized 762 cells, 686 of them to a faster threshold voltage. The
hold repair ended with RSZ-0064 on a few endpoints. The global route of the
result left 1,857 overflows, against 1,152 on R04, and 674 of them lay in
the weight loader's corner again, on ``wl_tdata``.

3 Loader corner (E11)
=====================

E11 places the engine again with two changes:

* Global placement sees a placement blockage of 35% density over the
  loader's corner (x below 45 um, y above 325 um), which is removed before
  legalization. The port buffers and hold buffers that come later then find
  room beside the pins.
* The tree stage buffers the long clock wires (``repair_clock_nets``) before
  its balance, with the estimate made again first, since the odb buffers of
  the branches stop the repair with EST-0104 otherwise.

============================= ============== ==============
Figure                        C10            C11
============================= ============== ==============
Setup WNS at SS               -95.3 ps       -75.9 ps
Hold WNS at SS, FF            -51.0, -34.8   +10.1, +2.6
Clock slew at SS              65.7 ps        56.0 ps
Buffers, clock buffers        14,021, 3,800  13,454, 4,343
SLVT share                    17.5%          15.2%
Cells in the corner (um2)     1,282          903
Overflows in the corner       138            2
Overflows in all              1,152          1,161
============================= ============== ==============

The corner figures count cells west of x = 30 um and north of y = 300 um
after the tree, and global-route overflows west of x = 25 um and north of
y = 325 um. The weight load nets had 697 overflow entries in R04's global
route and 4 in E11's. Most remaining overflows are on the register tree's
clock nets that cross the tiles sideways, as in R04. The route stage's
global route read -505.9 ps at SS and -286.9 ps after design repair, with a
TNS of -149.8 ns against -41.3 ns on R04, since the SRAM leads now match the
plan and the accumulator reads lose the 100 ps that R04 gave them by
accident.

4 Final database of X02 (R04e)
==============================

The finish stage on the ECO's database gave, extracted:

====== ========== =========== ========== =========== ============
Corner Setup WNS  Setup TNS   Hold WNS   Hold TNS    Clock slew
====== ========== =========== ========== =========== ============
SS     -173.1 ps  -24.5 ns    -103.7 ps  -1.4 ns     140.2 ps
TT     +14.4 ps   0           -104.1 ps  -3.1 ns     135.8 ps
FF     +82.8 ps   0           -102.6 ps  -13.0 ns    136.1 ps
====== ========== =========== ========== =========== ============

Against R04, setup at SS improved by 120 ps and its TNS by two thirds, and
hold TNS at SS fell from -35.3 ns to -1.4 ns. The worst setup paths are now
the drain's output clock gate enable, the loader's entries and the
accumulators' sums. Hold at FF is worst at the SRAM inputs of the feeder
(read address of lane 5, -102.6 ps), since the SRAMs now get their clock
later, and the repair read the trimmed clock nets without their wires.

The detailed route left 10,519 violations (27,442, 12,323 and 10,519 after
its three passes), against 3,444 on R04, and 8,984 of them lie in the
loader's corner. The hold repair had put 467 more HB4 cells there (1,903
against 1,436), on the weight load inputs. The ECO thus improves timing
but needs room in the corner, which E11 makes.

5 Routing of E11 (R05)
======================

The route stage ran on C11 in one session, with six threads. Its detailed
route left 1,909 violations after three passes (18,256, 2,843 and 1,909),
against 19,762, 4,948 and 3,444 on R04. About 70 of them lie in the corner,
against 2,104 on R04. The rest spread over the south band among the
accumulators (about 900), the register tree's clock nets across the tiles
(about 400) and the north band at the spine (about 110). The stage then
stopped in its report with EST-0005, since the global router's data is gone
after the detailed route on the engine; the route database had been written
before it, and the report now takes placement parasitics there.

Extracted, R05 read -349.5 ps of setup and -192.8 ps of hold, against
-293.3 ps and -107.9 ps on R04. Its register leaves ran from 604.2 to
858.3 ps at SS. Sixteen leaves (``clkbuf_leaf_56`` to ``clkbuf_leaf_79`` of
the register tree) arrived at 835 to 858 ps, about 200 ps after the rest,
behind the register tree's nets that the global router had to take across
or round the tiles (``clknet_4_8__leaf_clk_regs`` and
``clknet_4_10__leaf_clk_regs``, 224 overflow entries each). The tree builder
clusters the register sinks without regard to the tiles, so a branch can
serve registers on both sides of the array. Building the register tree by
region (west column, north band, south band and spine) is the next step.

6 ECO on R05 (R05e)
===================

The ECO stage of commit df313eb ran on R05 in the second build folder:

============================ ========== =========== ========== ===========
Step                         Setup WNS  Setup TNS   Hold WNS   Hold TNS
============================ ========== =========== ========== ===========
R05 extracted                -349.5     -150,168    -192.8     -40,702
874 trims on 521 leaves      -319.6     -137,477    -180.8     -30,928
setup by sizing              -197.0     -90,453     -180.8     -30,928
hold, 15 ps margin           -197.0     -91,748     -149.4     -8,006
============================ ========== =========== ========== ===========

The target was 650.4 ps. The sixteen late leaves stay late, since the stage
only adds delay, which leaves most of R05's timing loss in place. The hold
repair put in 1,374 buffers and ended with RSZ-0064. The global route of the
result left 1,164 overflows, 2 of them in the loader's corner, and the
detailed route 1,771 violations (18,100, 2,621 and 1,771 after its three
passes), about 135 of them in the corner. The corner of E11 thus holds the
ECO's hold buffers, where that of E10 did not (10,519 violations on R04e).
The finish stage then gave, extracted, with 1,571 rule markers in its own
check, 15.2% SLVT and 75.6% utilization:

====== ========== =========== ========== =========== ============
Corner Setup WNS  Setup TNS   Hold WNS   Hold TNS    Clock slew
====== ========== =========== ========== =========== ============
SS     -342.4 ps  -64.2 ns    -40.9 ps   -2.0 ns     170.6 ps
TT     -116.8 ps  -0.6 ns     -24.9 ps   -0.2 ns     166.8 ps
FF     -30.4 ps   -0.03 ns    -53.1 ps   -4.2 ns     167.9 ps
====== ========== =========== ========== =========== ============

Hold is 50 to 60 ps better than on R04e at every corner, and the worst hold
endpoints are now the adapter inputs of tile r0c0 and the loader's control
registers. Setup is worst at the pass control (``drains_owed``,
``job_running``, ``sets_ahead``), whose registers hang on the late branches
of the register tree.

Sign-off's slack, clocks and routing checks ran on R05e (S08, a copy of the
configuration pointed at the second build folder, so that every open item
reads as failed there). Slack gave setup -341.1 ps at SS (1,226 endpoints),
-117.2 ps at TT and -31.0 ps at FF, hold -40.9 ps at SS and -53.1 ps at FF,
and shift-mode hold -526.7 ps at SS on the scan links from APB registers to
core registers. Routing found 1,349 rule markers, against 10,204 on R04e.
Clocks gave port registers up to 70.9 ps from the mean at FF (26 to 41 of
2,527 over the 41.7 ps limit, against 113 to 126 on R04e) and one clock pin
at 85.4 ps of slew at TT (limit 60 ps).

7 Sign-off S07 on R04e
======================

S07 is the first sign-off of the engine in one run, with every check and
``--record`` (build folder ``build/signoff/gemm_engine``):

========== ======== ==========================================================
Check      Result   Figure or cause
========== ======== ==========================================================
ir         pass     1.33% on VDD and 1.23% on VSS (limit 2%)
mutants    pass     28 of 30, the two survivors of the verification plan
slack      open     setup -172.9 ps at SS (685 endpoints, against 1,461 on
                    R04), hold -103.7 ps at SS and -102.6 ps at FF on the
                    feeder SRAM inputs, shift hold -515.7 ps at SS on scan
                    links from pclk to clk registers
clocks     open     port registers up to 75.9 ps from the mean (limit
                    41.7 ps), clock slew 65.0 ps at TT (limit 60 ps)
electrical open     503 pins over 320 ps at SS, the unrepeated bus wires at
                    1.45 ns
lvs        open     137 shorts, VDD to VSS among them
routing    open     10,204 rule markers, most in the loader's corner
drc        open     1,498 violations of 19 rules beyond a stock block's in
                    234 of the die's 1,170 windows (91 minutes)
equiv, rtl open     the 16 scan inputs of tile column 0, rewired by stitching;
                    5 drain registers undecided in rtl
parasitics open     5,572 unwired nets, all between abutted tile pins
========== ======== ==========================================================

Placement, size, design, structure, crossings, grid, coverage, bench,
corners, macros, gatesim, power, sdc, constrained and exceptions pass.
Levels passes, and goals (1.0 rows per cycle) and record pass their own
items. The run ended in SIGNOFF FAIL only because the pending list still
held rows for goals and record, which the check wants removed, and those
rows are gone. The run wrote its 17 figures to ``runs/signoff.csv``.

The own checks on R04e: the scan shift simulation passes all 16 chains
(K04), and every unwired net is an abutted tile pin pair (5,572). Flat
timing fails (F06): the tile views lie up to 172.4 ps from flat timing at
SS, worst at ``u_tile_r0c3/wt_data_in[62]``, and the clock report gives an
engine insertion of 487.4 to 736.0 ps and 171.2 ps of skew at SS, against
595 ps and 100 ps. The shift-mode hold misses are scan links from an APB
register to a core register, for which the stitching adds no lockup latch.
