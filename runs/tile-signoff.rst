.. ---------------------------------------------------------------------------
.. tile-signoff.rst : runs S01 to S04, full sign-off of the tile
.. ---------------------------------------------------------------------------

=====================================
S01: first full sign-off of gemm_tile
=====================================

1 Run
=====

``signoff run signoff/gemm_tile.toml`` ran every check on the routed and
filled tile of run T05 (``build/gemm_tile/final.odb`` and ``final.gds``). The
engine bench served as the tile's bench, through all 16 tile copies. The
verdict was SIGNOFF FAIL with three failing checks. Every other check passed,
among them gatesim from four starts on both netlists, equivalence, the
crossings, DRC with 0 markers beyond the stock rules, LVS, the grid and IR
drop.

2 Failures
==========

The failing items, as the command printed them, are the following.

.. code-block:: none

   setup/func/SS  -0.01766 ns (at least 0),
                  g_row[2].u_row.g_mac[0].u_multiplier.g_level1[4].u_compressor.in3$_DFF_P_/QN
                  to g_row[2].u_row.g_mac[8].product_q[14]$_DFF_P_/D; 1 of 7209 endpoints miss
   slew/func/SS   48 pins over; worst g_row[0].u_row.g_mac[3].product_q[1]$_DFF_P_/SE
                  0.3756 ns (at most 0.32)
   record         runs/signoff.csv has no row for gemm_tile

The setup miss is a stage-1 product path whose launching register feeds the
Booth selection of all nine MACs of its row. The slew misses are scan-enable
pins at the ends of long buffer chains, which meet the limit at TT and FF.
The record needs a passing run with ``--record``.

3 Figures
=========

The main figures of S01 are given in the following table.

=================== ==========
Figure              Value
=================== ==========
setup slack, SS     -17.7 ps
hold slack, FF      +5.5 ps
clock latency, SS   187 ps
clock skew          18.4 ps
clock slew, TT      25.4 ps
IR drop             0.15%
power (workload)    2.27 mW
placed cells        21,185
utilization         69.3%
=================== ==========

4 Fix and S02
=============

After global route the timing repair now runs with a 30% slew margin and a
15 ps setup margin, cells are legalized without padding after the clock tree,
and ``scan_en_in`` takes its input delay from the clock edge, so that the
tree's latency no longer comes out of the 150 ps feed-through budget. The
rebuilt tile (T06, ``make tile-final tile-gds views``) went through a second
full run, S02, in which every check passed but ``record``. The 204 markers of
the flow's own whole-tile rule check after fill lie on its tile edges, and
the sign-off routing check finds none.

=================== ========== ==========
Figure              S01        S02
=================== ========== ==========
setup slack, SS     -17.7 ps   +8.0 ps
hold slack, FF      +5.5 ps    +6.4 ps
SE slew over limit  48 pins    0
clock latency, SS   187 ps     187 ps
clock skew          18.4 ps    17.9 ps
IR drop             0.15%      0.15%
=================== ========== ==========

S02 is not yet signed off, because ``runs/signoff.csv`` has no tile row.

5 Record, S03
=============

S03 ran every check on the same layout with ``--record``, from a checkout of
commit 641c5db, whose engine RTL the tile's bench also reads. All 26 checks
that apply passed with the figures of S02, and ``record`` failed only
because the pending row for it was still listed. The 17 figures it wrote are
committed in ``runs/signoff.csv``, and the pending row is gone.

6 SIGNOFF PASS, S04
===================

S04 ran every check again on the same layout from the working tree at commit
bf2c17a, whose RTL is the frozen RTL of commit a7cbe71. All 27 checks that
apply passed, ``record`` among them with its 19 items, and the run ended in
SIGNOFF PASS for ``gemm_tile``. The figures are those of S02: setup slack
+8.0 ps at SS, hold slack +6.4 ps at FF, 17,161 synthesized cells and
2.28 mW. Its report in ``build/signoff/gemm_tile`` is the one that the
engine's run reads for the tile.
