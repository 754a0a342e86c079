.. ---------------------------------------------------------------------------
.. engine-clean-build.rst : runs B03 to S28, both levels built with make
.. ---------------------------------------------------------------------------

=====================================================================
B03 to S28: both levels built with make from commit 1f61fec
=====================================================================

Commit 1f61fec changes the drain's STATUS.DRAIN flag (section 1) and adds
the engine's hand-off views to ``make views``. The earlier engine layouts
had been built in steps: R09's detailed route was run by hand from the
route stage's saved global route, and R10a, R11e and R12d were built in
folders of their own and copied into ``build/gemm_engine``, while the
closing ECO's and the fix stage's scripts were changed afterwards and not
run again. The build folder was lost with its machine, so both levels were
built here from an empty folder by make alone, on a new machine of the
same kind, with no copied database and no stamp written by hand.

1 STATUS.DRAIN and the SHIFT hold (B03, B04)
============================================

STATUS.DRAIN, which holds SHIFT writes, was 1 while a count of drains,
raised at ``job_end`` and lowered at the job's last result beat, was above
zero. The next job's first pass is released by the drain's last read
(``drain_read_done``), which comes before the last beat when results are
taken slowly. A next job's ``job_end`` then came while the count was still
1, DRAIN never fell between drains, and a held SHIFT write waited for as
long as jobs kept coming. DRAIN is now a flag that rises in the cycle after
``job_end`` and falls with ``drain_read_done``.

The registers run of the testbench has a new case: a job of one 7-token
pass, then a job of one 1-token pass, with ``res_tready`` at 1 in every
eighth cycle, and a SHIFT write issued after the first job's first result
beat. The write must complete within four pclk cycles (48 clk cycles) of
the second job's token.

==== ========================================== ======================================================
Run  RTL                                        Result
==== ========================================== ======================================================
B03  90e0378 (count to the last beat)           registers fails: "SHIFT write held over a drain
                                                completed 115 cycles after the next job's token"
B04  1f61fec (flag cleared by the last read)    design, bench (12 runs), coverage and mutants pass;
                                                the two survivors of the verification plan
==== ========================================== ======================================================

2 Tile (T08, S27)
=================

``make tile-views`` on eight threads, in the working checkout at 90e0378,
whose tile inputs equal those of 1f61fec (the view rule's stamp lists the
same files), built the tile as T07 did: placement -0.9 ps, tree -1.0 ps
(-2.1 ps total), route +7.7 ps and final +8.0 ps at SS, 147 cells in its
GDS. Its full sign-off S27 (``make signoff-tile SIGNOFF_JOBS=3``) ended in
SIGNOFF PASS with 27 checks passed: setup +7.988 ps at SS, hold +6.425 ps
at FF, port skew 10.6 ps at SS, the figures of S04 and S14.

3 Engine (E16 to R13f)
======================

``make engine-final engine-gds engine-views`` with twelve threads, in a
clean clone of 1f61fec whose ``build`` link pointed at the same folder,
ran every engine stage in about three and a half hours. The stage reports
read (all in ps, SS unless named):

====== ============= ========= ========== ========= ==============================
Run    Stage         Setup WNS Setup TNS  Hold WNS  Note
====== ============= ========= ========== ========= ==============================
E16    placement     -6.9      -59.4      8.9       34,709 cells synthesized
C16    clock tree    -53.5     -3,002.4   -5.7 FF   leaves 544.2 to 570.6
R13    route         -107.6    -25,541.8  -63.6 FF  1,300 detailed-route markers
R13e   ECO           -68.8     -9,324.8   -12.2     own estimate, 79 markers
R13c   closing ECO   -108.3    -6,188.5   0.0       own estimate, 0 markers
R13f   final         -71.8     -2,431.3   -26.4     TT +46.6/+9.4, FF +97.1/-5.0
====== ============= ========= ========== ========= ==============================

R13f holds 58,195 cells at 75.8% utilization with 18.3% SLVT, and the
finish stage counts 276 rule markers. The fix stage's figures were not
read beyond its log.

4 Sign-off (S28) and own checks
===============================

``signoff run signoff/gemm_engine.toml -j 10 --record`` on R13f ended in
SIGNOFF FAIL with 25 checks passed (drc, lvs, ir, power, parasitics,
function checks). Routing fails on two M3 spacing markers between VSS and
two scan enable buffer nets, whose cause was not examined. Slack, clocks
and electrical are open on the item rows of ``signoff/pending``: setup
-71.8 ps at SS (132 endpoints), hold -26.4 ps at SS (15) and -4.8 ps at FF
(1), five register clock pins up to 63.1 ps at TT, and 50 pins over the
slew limit at SS, worst the vector bus at 0.406 ns. Port skew passes at
every corner.

Own checks on R13f: abutted nets pass (A08, 5,572 wired pairs), the 16
scan chains shift (K13), flat timing fails (F18: 114.6, 97.8 and 76.9 ps
at SS, TT and FF), and the engine clock fails insertion at SS (F19:
653.4 ps) while its skew passes (92.6, 63.3 and 58.9 ps). The floorplan
check on E16 fails spine_crossings and scan_chains (L02). The tile's
floorplan check and the reset simulation pass.

Not run: the sign-off of the engine's views against the layout, and a
further CI run after these records.
