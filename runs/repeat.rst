.. ---------------------------------------------------------------------------
.. repeat.rst : runs N01 to N09, Q01 to Q17, T10, S34 to S37, E18, C18,
.. R16g to R16f and R16: stages run twice from the same inputs, and clean
.. builds
.. ---------------------------------------------------------------------------

=====================================================================
N01 to S37: stages run twice from the same inputs, and clean builds
=====================================================================

A clean build on another machine gave the tile's route stage a different
database from the recorded one, and two runs of that stage from one clock
tree database, on one idle machine, gave two different detailed routes.
The runs below find where two runs of the tile's route stage part, mend
the flow, and check the mend with ``make check-repeat``, which then found
a second cause in the tree stage.

All runs took the tile's clock tree database ``cts.odb`` that ``make
tile-cts`` built at commit d024554 on a machine of 15 cores and 48 GiB
(the tree stage read -1.0 ps and -2.1 ps at SS, 21,942 cells, as T09). Each
pair ran side by side, each run with its own copy of the database, in
OpenROAD 26Q2. Runs N01 to N08 used copies of ``flow/route.tcl`` that also
wrote the database after the global route (``gr``), after the repairs and
the incremental global route (``repaired``) and after the antenna step
(``antenna``). Databases were compared byte for byte (``cmp``, MD5 sums);
where they differed, the DEF, Verilog netlist and guides written from them
and a listing of each instance's master, place and pin access pattern index
(``scripts/odb_instances.py``) were compared as well.

1 Where two runs part (N01 to N08)
==================================

===== =========================================== ===================================================
Run   What ran (twice)                            What came out
===== =========================================== ===================================================
N01   the route stage as at d024554, 8 threads    ``gr`` the same in both runs; ``repaired`` differs
                                                  (21,640,338 and 21,640,358 bytes, first difference
                                                  at byte 893,930), and so does ``antenna``. The
                                                  logs are the same but for CPU times. DEF, Verilog
                                                  and guides written from the two ``repaired``
                                                  databases are the same; 58 instances differ, in
                                                  their pin access pattern index alone
N02   ``pin_access`` once more on each of N01's   the two results still differ, since pin access
      ``repaired`` databases; and twice on one    keeps the indices it finds; on one database, twice,
      ``gr`` database                             the results are the same
N03   N01 with the repairs, the incremental       ``repaired`` differs (88 instances by pattern
      global route and the legalization on one    index)
      thread (pin access set up on 8)
N04   N01 with the incremental global route and   ``repaired`` differs
      the legalization alone on one thread
N05   N01 without address space randomization     ``gr`` the same; ``repaired`` differs
      (``setarch -R``)
N06   N01 on one thread from pin access on        ``repaired`` differs (92 instances by pattern
                                                  index)
N07   N01's two ``repaired`` databases cleared of the instances' pattern indices and preferred access
      their pin access (as ``clear_pin_access``   points are the same in both; the files still
      in ``flow/setup.tcl``), pin access and a    differ by 1,984 bytes, in the cleared patterns'
      detailed route on 8 threads                 access points. The two detailed routes wrote the
                                                  same DEF and ended with 0 violations
N08   the route stage with ``pin_access`` moved   ``gr``, ``repaired``, pin access and ``antenna``
      after the repairs, 8 threads                the same in both runs (stopped before the detailed
                                                  route, which Q02 runs)
===== =========================================== ===================================================

Pin access worked out for a whole database at once repeats (N02, N08). In
the route stage as it stood, pin access was set up before the global route,
and the repairs then added and resized cells: the detailed router worked
out the patterns of the new instances on its own and gave them other
indices from one run to the next, on eight threads and on one (N03, N06),
and with address randomization turned off on eight threads (N05); one
thread without randomization was not tried. The cause lies inside the installed
router; the flow avoids it. The detailed route itself repeated from equal
pin access (N07).

2 The mends (commits 537dbda and 970bd7d)
=========================================

- ``load_design`` (``flow/setup.tcl``) clears a loaded database's pin
  access: each master's patterns, each instance's pattern index and each
  pin's preferred access points. Every stage thus starts without it, and a
  stage's ``pin_access`` or ``detailed_route`` works it out once for the
  whole database after the stage's last change to the cells: the ECO
  stages (``flow/eco.tcl``, the fix and mend stages) as well as the route
  stage.
- ``flow/route.tcl`` runs ``pin_access`` just before the detailed route,
  after the repairs, with the detailed route's layers set, in place of
  before the global route. The global route of both levels therefore takes
  the cells' pin shapes in place of their access points.
- ``optimize_mirroring`` is left out of the placement and tree stages of
  both levels (``flow/detail_place.tcl``, ``flow/cts.tcl``,
  ``flow/engine_cts.tcl``), since it mirrored cells differently from run
  to run in the tile's tree stage (Q04, Q05).

3 The check (Q01 to Q14)
========================

``make check-repeat`` (``scripts/repeat_stage.sh``) runs a stage twice from
copies of the same inputs, side by side, on the Makefile's thread count,
and passes only if the two databases are byte for byte the same; it then
lists the instances that differ. By default it runs the tile's route stage
from ``cts.odb``; it is part of ``make signoff``.

===== ============================================ ==================================================
Run   What ran                                     Result
===== ============================================ ==================================================
Q01   the check on the route stage of d024554      FAIL, as it must: the two ``route.odb`` files
      (before the mend), from N01's ``cts.odb``    differ (32,104,316 and 32,101,702 bytes, first
                                                   difference at byte 889,062), with equal stage
                                                   reports (route +7.7 ps, 22,024 cells); the
                                                   instance listing shows no difference, so the two
                                                   differ in their wires
Q02   the check on the route stage of 537dbda,     PASS: the same ``route.odb`` twice (31,187,541
      from the same ``cts.odb``                    bytes; route +6.9 ps, 21,998 cells), 4,206 s side
                                                   by side with Q01's two runs
Q03   ``check-repeat-bad``: the check on           FAIL, as it must: 1 instance differs (moved by its
      ``tests/cases/repeat_bad.tcl``, a stage that run's process number)
      moves one cell by its process number
Q04   the check on the tile's tree stage of        FAIL: the two ``cts.odb`` files differ in the
      537dbda, from the ``place.odb`` of a clean   orientation of three cells alone (``_16252_``,
      build at 537dbda                             ``_16399_``, ``_21814_``), with equal stage reports
                                                   (-1.0 ps, 21,942 cells); the clean build's own
                                                   ``cts.odb`` differed from N01's in the same way
Q05   Q04 with ``optimize_mirroring`` left out     PASS: the same ``cts.odb`` twice (126 s)
Q06   the tile's global placement at 970bd7d,      PASS: the same ``global_place.odb`` as the clean
      once more beside the clean build T10         build's (90 s)
      (``REPEAT_RUNS=1``), from its ``pdn.odb``
Q07   the tile's detailed placement, the same way  PASS: the same ``place.odb`` (41 s)
Q08   the tile's tree stage, the same way          PASS: the same ``cts.odb`` (187 s)
Q09   the tile's route stage, the same way         PASS: the same ``route.odb`` (1,582 s, beside the
                                                   engine's first stages)
Q10   the tile's finish stage, the same way        PASS: the same ``final.odb`` (214 s)
Q11   the engine's global placement, the same way  PASS: the same ``global_place.odb`` (474 s, beside
      (12 threads), from its ``pdn.odb``           the build's tree stages)
Q12   the engine's detailed placement, the same    PASS: the same ``place.odb`` (299 s)
      way, from its ``global_place.odb``
Q13   the engine's clock tree stage, the same way, PASS: the same ``cts_tree.odb`` (199 s)
      from its ``place.odb``
Q14   the engine's tree repair stage               PASS: the same ``cts.odb`` (1,735 s, beside the
      (``engine_cts``), the same way, from its     build's route stage)
      ``cts_tree.odb``
===== ============================================ ==================================================

With ``REPEAT_RUNS=1`` the check runs the stage once and compares its
database with the one that the build wrote from the same inputs. Q06 to
Q14 ran it so from the clean clone of 970bd7d, as soon as its make had
written each database, with ``scripts/repeat_stage.sh`` of the working
checkout. Its first attempt on the engine's stages stopped at once: the
engine finds the tile's views beside its own build folder, which the
scratch folders lacked; the script now links the other levels' folders in
beside its runs, and Q11 to Q14 ran with it.

The engine's stages were not run twice here, and no stage was compared
across machines.

4 Tile T10 and its sign-off S34
===============================

``make`` in a clean clone of 970bd7d with an empty build folder, on the
Makefile's 8 threads, built the tile T10:

============= ========= ========== ========= =======================================
Stage         WNS (ps)  TNS (ps)   Cells     Note
============= ========= ========== ========= =======================================
synthesis     ..        ..         17,161    as T09
placement     +0.1      0          19,610    T09: -0.9 ps
clock tree    -1.6      -2.9       21,943    T09: -1.0 ps
route         +6.0      0          21,977
final         +10.4     0          48,112    with taps and fill; 21,213 without;
                                             69.4%, SLVT 12.9%, 259 check_drc markers
============= ========= ========== ========= =======================================

The final report reads hold +26.0 ps at SS, +13.9 ps at TT and +6.1 ps at
FF, clock insertion 178.7 to 196.8 ps at SS (skew 18.1 ps), and 144 cells
streamed to the GDS.

S34, ``signoff run signoff/gemm_tile.toml -j 3 --record`` in the working
checkout on T10, read SIGNOFF PASS with 26 checks passed (lock included;
frozen, macros, antenna, rebuilt, levels, goals, faults and record not
applicable) in 2,092 s: setup +0.010443 ns, hold +0.006053 ns, wire length
98,226 um, cell area 3,020.6 um2, 2.271 mW, IR drop 0.15%, port skew
10.4 ps at SS. It wrote the tile's rows of ``runs/signoff.csv``.

5 Engine E18 to R16f (N09)
==========================

The same build went on to the engine, which synthesized to 34,709 cells
as before, and placed it as E18: global placement -279.5 ps (TNS
-66,537.0 ps, 56,249 cells), detailed placement -43.7 ps (TNS
-10,912.6 ps, 56,245 cells), 74.1% utilization, SLVT 16.8%. R15's
placement E17 read -4.1 ps and -18.8 ps from the tile T09's views.

N09 ran E18's detailed placement once more from the same
``global_place.odb`` with ``optimize_mirroring`` put back: -37.9 ps and
TNS -4,373.9 ps, 56,285 cells. Mirroring thus accounts for 5.8 ps of the
worst slack; the rest of the change from E17 was not traced here (the
tile's views changed with T10, and the global placement with them).

The tree stages gave C18: -66.9 ps at SS, TNS -41,658.0 ps, 64,344
cells (R15's tree C17: -51.2 ps, -7,004.5 ps, 64,656 cells).

The later stages of the same build gave the following figures (in ps, at
SS unless named; the ECO stages' figures are the flow's own estimates on
their extracted wires):

============= ========= ========== ========= ======= ================================
Stage         Setup WNS Setup TNS  Hold WNS  Markers Note
============= ========= ========== ========= ======= ================================
route         -273.8    -110,845.8 -63.0 FF  1,149   R16g, 64,776 cells, 75.1%, hold
                                                     -19.3 at SS; 83 minutes
ECO           -146.0    -60,108.7  -7.1      74      R16e, 68,394 cells; 84 minutes
closing ECO   -79.1     -7,033.3   0.0       0       R16c, 70,673 cells; 77 minutes
fix stage     -90.6     -23,270.6  -2.9      0       R16f, 71,245 cells, after its
                                                     route (-72.8 ps and hold -23.1
                                                     ps before it); 51 minutes
============= ========= ========== ========= ======= ================================

R15's stages read -98.6 ps at route, -58.2 ps (hold -48.8 ps, 44
markers) after the ECO stage and -70.8 ps (hold 0.0 ps, 0 markers) after
the closing ECO, and -69.5 ps (hold -22.2 ps, 4 markers) after the fix
stage's route (``runs/make-signoff.rst``). The build's route stage was
stopped once, in its detailed route, when a session ended; make was started
again in the same folder, and the stage ran again from its saved
``cts.odb``, since its inputs' stamps were unchanged.

The build was stopped in the engine's mend stage when the machine was
replaced; section 6 gives the rebuild that went on to the end.

6 Engine R16 from a clean build of 26dd866 (S35 to S37)
=======================================================

The machine of sections 4 and 5 was replaced before that build ended, and
its build folder was lost. On the new machine (15 cores, 48 GiB) a clean
clone of 26dd866, whose flow, constraints, RTL and Makefile are those of
970bd7d, ran with a new and empty build folder::

    make -k engine-gds tile-views engine-views check-reset-x check-floorplan \
        engine-check-floorplan check-scan-shift-tile check-scan-shift-engine \
        check-flat-timing check-engine-clock check-abutted-nets check-repeat \
        SIGNOFF_JOBS=10 NUM_THREADS=4

It ran from 22:24 to 02:49 (265 minutes) with no stop, nothing copied into
the folder and no stamp written by hand, and exited with status 2, since
three own checks fail (below). Every stage figure up to the fix stage is
the same as in sections 4 and 5: the tile T10 (final +10.4 ps, 48,112
cells, 259 ``check_drc`` markers, 144 cells in the GDS), E18, C18, R16g,
R16e, R16c and R16f. The stages ran faster on this machine: the engine's
route took 45 minutes (83 before), the ECO stage 36, the closing ECO 39,
the fix stage 24 and the mend stage 18.

The mend stage moved the same six registers higher up their trim chains.
Its estimate after the moves and before its route read -825.3 ps (TNS
-7,098.2 ps, hold -2.9 ps); the path behind that figure was not examined.
It rerouted 18 nets and ended with no detailed-route violation. The finish
stage wired 5,572 abutted tile pin pairs and wrote R16 (at SS unless
named):

============ ========= ========= =========================================
Corner       Setup WNS Hold WNS  Clock insertion at the registers, skew
============ ========= ========= =========================================
SS           -87.9     -3.8      370.8 to 653.3 ps, 282.5 ps (TNS -8,965.8)
TT           +69.7     +7.4      310.8 to 492.8 ps, 182.1 ps
FF           +132.3    -2.2      257.2 to 410.2 ps, 153.0 ps
============ ========= ========= =========================================

R16 has 58,511 cells without taps and fill (195,273 with them), 75.8%
utilization, SLVT 16.6%, register clock pin slew up to 78.2 ps at SS and
74.1 ps at TT, and 220 ``check_drc`` markers of the router's rules (126
end-of-line keep-out, 39 corner spacing, 28 metal spacing, 21 end-of-line
spacing, 6 minimum area or step); 232 cells were streamed to the GDS.
Its layout picture is ``doc/images/engine_final.png``. R15 read -72.4 ps
and hold -12.7 ps at FF in the same report.

The own checks in that make:

- reset_x passes;
- the tile's floorplan check passes; the engine's (L04) fails
  spine_crossings (1,206 connections cross the spine, against 4 x 173 tile
  signals and 513 bus wires) and scan_chains (chains of 475 to 491 flops),
  as on E17 (L03); neither cause was examined on E18;
- scan shift (K16) passes on the tile's 4 chains and the engine's 16
  chains (2,863 to 2,883 flops each, lockup latches included);
- flat timing (F24) fails: the tile views lie up to 120.4 ps (SS),
  100.2 ps (TT) and 77.2 ps (FF) from flat timing in setup, worst at
  ``u_tile_r0c3/wt_data_in[72]``, and up to 89.4 ps (SS) in hold; flat
  timing reads setup -103.9 ps and hold -3.8 ps at SS, where R15 read up to
  95.1 ps apart (F22);
- the engine clock (F25) fails at SS: insertion 496.1 to 682.7 ps to its
  46,035 register clock pins (limit 595 ps), at
  ``u_back.u_accum.g_acc[3].sum[51]``, and skew 108.0 ps (limit 100 ps),
  where R15 read 669.3 ps and 108.5 ps (F23); at TT (393.1 to 522.6 ps,
  skew 71.8 ps) and FF (334.3 to 438.7 ps, 56.1 ps) it passes; the tile
  inside the engine passes (161.7 to 212.8 ps, skew 17.0 ps at SS);
- abutted nets (A11) pass: no unwired signal net, 5,572 wired abutted tile
  pin pairs;
- ``check-repeat`` (Q15) ran the tile's route stage twice from the build's
  ``cts.odb``: PASS, the same ``route.odb`` twice (31,274,336 bytes,
  2,115 s).

The sign-offs ran from the working checkout, whose ``build`` linked to
that build folder:

===== =========================================== ===================================================
Run   What ran                                    Result
===== =========================================== ===================================================
S35   ``signoff run signoff/gemm_tile.toml -j 3`` SIGNOFF PASS, 27 checks passed, record 19 of 19:
      on the rebuilt T10, beside the engine's     setup +0.010443 ns, hold +0.006053 ns, as S34
      route stage
S36   ``signoff run signoff/gemm_engine.toml      SIGNOFF FAIL, 26 checks passed, last at 2,738 s; it
      -j 10 --record`` on R16, with R15's pending wrote the engine's rows of ``runs/signoff.csv``.
      rows                                        Clocks failed only because nothing failed under
                                                  R15's clock slew row at TT; slack and electrical
                                                  open (below)
S37   ``signoff run signoff/gemm_engine.toml      SIGNOFF OPEN, 28 checks passed, record 19 of 19,
      -j 12`` on R16, with R16's pending rows and last at 1,553 s; slack and electrical open under
      S36's record, at 00ce685                    R16's rows, every row over a failing item
===== =========================================== ===================================================

S36 read setup -87.858 ps at SS (func; u_tile_r3c1/psum_out[50] to
``u_back.u_accum.g_acc[5].sum[29]``, 463 of 25,329 endpoints, 8.98 ns in
all), hold -3.846 ps at SS (2 endpoints) and -2.208 ps at FF (4
endpoints) in both modes, 53 pins over the 320 ps slew limit at SS (32 at
TT, 27 at FF: 24 vector bus register D pins, 26 bus repeater inputs and
three buffers), IR drop 1.33% (VDD) and 1.23% (VSS), 280.4 mW, wire
length 898,837 um, cell area 7,999.0 um2, and no deck violation beyond
a stock block's in 234 of 1,170 windows. Mutants: 2 of 2 items passed,
with survivors 1 and 15 noted. The rows of ``signoff/pending`` were then
set to R16's misses.

After the make, ``make check-repeat REPEAT_RUNS=1`` ran two of the engine's
stages once more in the same folder, each from the build's own inputs:

- Q16, the finish stage from ``mend.odb``: PASS, the same ``final.odb``
  (186,172,112 bytes, 313 s);
- Q17, the mend stage from ``fix.odb`` and ``fix_drc.rpt``, beside sign-off
  S37 and a CI run: PASS, the same ``mend.odb`` (162,692,219 bytes,
  1,067 s).

The engine's route, ECO, closing ECO and fix stages were not run twice.
