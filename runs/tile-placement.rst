.. ---------------------------------------------------------------------------
.. tile-placement.rst : runs T01 and T02, first tile placements
.. ---------------------------------------------------------------------------

==================================
T01 and T02: first tile placements
==================================

1 Symptom
=========

The first placement of ``gemm_tile`` at 833.3 ps (T01) gave a setup WNS of
-42.3 ps at SS, at the edge of the 5% allowed at placement. An earlier trial
that let synthesis map to RVT cells as well had missed by 76 ps on the path
from ``psum_in`` into the stage-2 sum registers.

2 Diagnosis
===========

The path report of T01 was overwritten by later runs and was not read. The
trial before it showed the cause: with RVT cells allowed, ABC mapped the MAC's
adders with slow cells at its loose delay target. Synthesis of the tile gave
17,161 cells with 2,391 flip-flops, below the planned 27,000 cells, because
the kit's XOR and majority cells are large. Its area (2,397 um2) lies close to
the planned 2,600 to 3,400 um2.

3 Fix and result
================

Synthesis now maps the tile to LVT and SLVT cells only, with a 600 ps delay
target for ABC (``flow/gemm_tile.cfg.tcl``). The SLVT share stays far below
the 28% limit.

======== ========= ========= ============ ========== ===========
Run      WNS (ps)  TNS (ps)  Utilization  SLVT       Cells
======== ========= ========= ============ ========== ===========
T01      -42.3     -45.9     63.1%        12.1%      18,884
T02      -0.9      -0.9      62.5%        12.2%      18,848
======== ========= ========= ============ ========== ===========

The remaining worst path of T02 runs from a stage-1 register with 24 loads
through 13 levels of XOR and OA logic into ``product_q``. Hold was not
repaired at placement and is fixed after the clock tree.
