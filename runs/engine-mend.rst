.. ---------------------------------------------------------------------------
.. engine-mend.rst : runs S29 to F21, the mend stage after the fix stage
.. ---------------------------------------------------------------------------

=====================================================================
S29 to F21: the mend stage and layout R14
=====================================================================

1 Sign-off of R13f with item rows (S29)
=======================================

``signoff run signoff/gemm_engine.toml -j 10 --record`` on R13f, with the
pending rows of commit 1f22fbb, ended in SIGNOFF OPEN with 25 checks
passed; routing, slack, clocks and electrical were open on their item
rows, with the figures of S28. The routing row's key had stood against its
text in ``signoff/pending``; it was separated before this run.

2 Causes read on R13f
=====================

The fix stage's detailed route ended with two violations, the two M3
spacing markers that sign-off read (``fix_drc.rpt``); it stops after six
passes (``-droute_end_iter 6``). Its timing is an estimate on the closing
ECO's wires: it read -160.5 ps of setup at SS where the routed database
read -71.8 ps.

Timed on R13f's final wires at SS (OpenSTA, ``final.spef``), the worst
setup path runs from ``u_core_reset.reset_n_fanout`` through the reset
buffers to ``u_front.u_loader.release_line[0]``. The register's clock
passes nine trims ahead of its leaf buffer (``clock_trim_433`` to ``_438``,
``clock_trim_1602``, ``eco_clock_trim_68`` and ``_69``) and arrives at
638.2 ps, while the loader's registers arrive at 507.6 ps (less the
period). 50 of the 83 endpoints that miss setup in that timing start at
that register, 11 at ``u_front.u_loader.read_pointer``, and the rest at
the drain's requantizers, at ``act_valid`` and at three ``wl_tdata``
inputs. The register's launched paths have 162.0 ps of hold at SS and its
own input 646.0 ps of setup.

3 Mend stage trials (R14a)
==========================

``flow/engine_mend.tcl`` reads the fix stage's database and extracts it at
SS and FF. On a copy of R13f's fix database (four threads) its figures
equalled sign-off's: setup -71.8 ps (TNS -2,431.3 ps) and hold -26.4 ps.

- The first trial ran the clock buffers ahead of the delay cells and
  stopped with EST-0104 in ``insert_buffer``; the delay cells now run
  first.
- The second trial stopped when the clock pin repair named its buffer
  ``fix_clock_sink_0``, a name the fix stage had used; the repair takes a
  prefix now.
- The third trial read, before routing: delay cells took hold from -26.4
  to -5.0 ps; three registers took clock buffers higher up their trim
  chains (``reset_n_fanout`` three trims, launching at -0.4 ps; 
  ``read_pointer`` and ``adapter_address[0]`` one trim each), and setup
  went to -44.7 ps (TNS -914.5 ps), hold to -5.9 ps; two chain_index clock
  pins over 60 ps at SS took a buffer each. Its detailed route, which kept
  every other wire, stopped in the first pass with "checkConnectivity
  break, net res_tdata[150]", a net the stage had not changed. The stage
  therefore lays every wire again on the kept guides, as the fix stage
  does.

4 Layout R14
============

``make engine-final engine-gds engine-views NUM_THREADS=12`` at commit
2ac04f5, in the build folder of R13f, ran the fix stage again (its scripts
had changed: the shared reroute procedures, the clock pin repair's name
prefix and the shared register slacks), then the mend, finish, GDS and
view stages. The fix stage repeated R13f's figures line by line (setup
-160.5 ps in the stage, 2,868 cells changed, 5,978 nets routed again) and
again ended with two detailed-route violations.

The mend stage read setup -71.8 ps (TNS -2,431.3 ps) and hold -26.4 ps at
SS and FF, as R13f's sign-off. It put 17 delay cells in front of register
pins short of hold (hold to -5.0 ps), gave ``reset_n_fanout`` a clock buffer
three trims up its chain and ``read_pointer`` and ``adapter_address[0]``
one trim up (setup to -44.7 ps, TNS -914.5 ps, hold -5.9 ps), moved two
accumulator chain_index clock pins over 60 ps at SS to buffers of their
own, and routed 48 nets again. Laying every wire again took 13.5 minutes
on twelve threads: 14,255 violations after the first pass, then 1,976,
1,146, 15, 3, 3 and none after the seventh.

The finish stage reads (flow's own report on the extracted wires):

====== ========= ========== ========= =============================
Corner Setup WNS Setup TNS  Hold WNS  Clock arrivals
====== ========= ========== ========= =============================
SS     -50.3     -862.7     +3.8      354.4 to 620.5
TT     +40.8     0          +5.6      287.4 to 470.2
FF     +94.3     0          -6.2      236.7 to 397.0
====== ========= ========== ========= =============================

R14 holds 58,217 cells at 75.8% utilization with 18.3% SLVT; the finish
stage's own rule check (``drt::check_drc``) counts 254 markers (R13f:
276): 148 end-of-line keep-out, 21 end-of-line spacing, 35 corner
spacing, 39 metal spacing and 11 minimum width. Sign-off's routing check,
which passes on R14, does not report them; where they lie was not
examined.

5 Sign-off (S30) and own checks
===============================

``signoff run signoff/gemm_engine.toml -j 11 --record`` on R14 ended in
SIGNOFF OPEN with 27 checks passed; slack and electrical are open on their
item rows. A run of routing and clocks alone (``--only``, before the full
run) found that nothing failed under their R13f rows any more, and those
rows were removed, as was the row for hold at SS once the full run's first
attempt, stopped after its slack check, read hold passing there.

====== ========== ========= ====================================================
Corner Setup      Hold      Worst
====== ========== ========= ====================================================
SS     -49.9      +3.8      output res_tvalid from reset_n_synced (-49.9, two
                            outputs); registers -43.7, act_valid to
                            status_passes[15] through eight OR gates, 85
                            endpoints, 0.83 ns in all
TT     +40.2      +6.4
FF     +92.1      -6.5      hold act_last to u_front.u_pass_ctrl.ready, one
                            endpoint
====== ========== ========= ====================================================

Clocks pass at every corner (clock skew 90.8 ps, port skew 37.8 ps).
Electrical: 51 pins over the 320 ps slew limit at SS (33 at TT, 20 at FF),
all on the vector bus (its registers' D pins and its repeaters), worst
``u_vector_bus.south_data[508]`` at 0.406 ns. IR drop 1.33%, power
280.7 mW. Routing passes: the fix stage's two M3 spacing markers are gone.
DRC passes on 234 of the 1,170 windows, LVS passes, and the mutants check
passes with the two survivors of the verification plan.

Own checks on R14, run with four threads: abutted nets pass (A09, no
unwired signal net, 5,572 wired pairs) and the 16 scan chains shift (K14).
Flat timing fails (F20): the tile views lie up to 114.6, 97.8 and 76.9 ps
from flat timing in setup at SS, TT and FF, worst at
``u_tile_r0c3/wt_data_in[69]``, and up to 84.0 ps in hold; flat timing
itself reads setup -80.5 ps and hold -7.9 ps at SS. The engine clock
(F21) fails insertion at SS, 483.1 to 654.4 ps against 595 ps, and passes
skew at every corner (94.5, 66.0 and 60.6 ps); the tile inside the engine
passes (212.8 ps and 16.4 ps at SS). The floorplan check was not run
again, since the placement is E16's (L02).

Not run: a further sign-off of the engine's views against the layout.
