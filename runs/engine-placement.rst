.. ---------------------------------------------------------------------------
.. engine-placement.rst : runs E01 to E07, engine placements
.. ---------------------------------------------------------------------------

=============================
E01 to E07: engine placements
=============================

1 Runs
======

The engine was synthesized with the tile read through its SS Liberty view
(34,768 cells, 7,658 flip-flops, 32 clock gates, 43 macros) and placed on
the floorplan of ``flow/gemm_engine.floorplan.tcl``. E01 still timed the
reset-bypass path from ``test_mode`` through the reset synchronizer's
multiplexer to ``apb_pready`` in one core period, and that path missed by
about 4.3 ns. The constraints were reworked between E01, E02 and E03, and the
path report of E02 was not kept. In E03, ``scan_en`` and ``test_mode`` are
bounded by the 5 ns shift period in the flow and held by case analysis in
sign-off.

====== ============= ============ ===============================
Run    WNS (ps)      TNS (ps)     Stage
====== ============= ============ ===============================
E01    -4,379        -9,044,126   global placement
E02    -738.9        -144,875     global placement
E03    -83.2         -1,995.5     detailed placement
====== ============= ============ ===============================

2 Remaining paths of E03
========================

The floorplan check passes every item, among them the spine of 8.64 um, the
1,205 nets that cross it and the macro orientations. The remaining misses
come from the RTL:

* ``wl_tready`` (-83 ps) and ``act_ready`` (-81 ps) start at the core reset
  synchronizer, pass its test-mode multiplexer and the reset tree across the
  die, and gate the outputs in the same cycle.
* The accumulator sums (down to -68 ps, 72 endpoints) add the 32-bit SRAM
  read data (240 ps with the 10% derate) in the cycle of the read.
* The drain products (down to -49 ps, 27 endpoints) multiply the
  up-projection RAM's read data in the cycle of the read.

3 Next fix
==========

The output gating is to take a local copy of the synchronized reset beside
the outputs, and the accumulator and drain are to register the SRAM read data
before the adder and the multiplier, as the specification's budget of one
SRAM access or one adder per stage asks. These are RTL changes and were not
made in this run.

4 Runs E04 and E05
==================

E04 placed the engine after the three RTL changes of section 3 (commit
641c5db). The accumulator and drain paths from the SRAMs no longer appeared
among the misses. The worst paths moved to the core reset: the fanout
register reached the tile valid inputs of tile row 0 through a reset gate at
-83.3 ps, since a tile input must arrive about 440 ps after the clock edge,
and the loader's ready through the same gate on ``head_valid`` at -38.6 ps.
The drain's products missed by 40.8 ps from the phase select of the new
word register, and ``wl_tready`` by 39.0 ps from the synchronizer placed in
the south band. The flow also timed ``rst_n`` through the test-mode bypass
into the reset tree in one core period.

E05 (commit after 641c5db) took the valids straight from their registers,
selected the half word before the drain's register, placed the synchronizer
with the pass control beside the token pins and bounded the reset pins by
the shift period in the flow, as the scan enable already was. Its worst
paths are 10 endpoints at -32.3 ps, all from ``scan_en``, whose 8,700 loads
repair_design buffered as a chain of about 130 buffers that reaches the far
flops 4.98 ns after the pin. Sign-off holds ``scan_en`` constant in both
modes, so only the flow's own 5 ns bound sees it. The worst functional path
is -8.3 ps (``drain_done`` to the drain's open count). The top logic holds
40,649 cells, 8,689 flip-flops and 15.8% SLVT.

====== ============= ============ ===============================
Run    WNS (ps)      TNS (ps)     Stage
====== ============= ============ ===============================
E04    -83.3         -611.8       detailed placement
E05    -32.3         -604.3       detailed placement
====== ============= ============ ===============================

5 Runs E06 and E07
==================

E06 placed the engine at commit a7cbe71, whose accumulator adds the read data
in the cycle after the read, with the SRAM clock pins given an ideal
latency of -100 ps in the flow's constraints and the ABC target at 500 ps.
It ended at -6.4 ps WNS and -43.6 ps TNS at SS, within the placement goal of
about -42 ps, with 42,028 cells in the top, 7,826 flip-flops and 18.0% SLVT.

E07 repeated the whole build from a clean checkout of commit af78f0a into an
empty build folder with ``make engine-place`` at 12 threads: the tile from
synthesis through routing, GDS and its three views, then the engine through
detailed placement. The tile placed at -0.9 ps and routed at +7.7 ps in the
flow's own estimate, and the engine placed at -6.4 ps WNS and -43.6 ps TNS
with 42,028 cells, the figures of E06. The picture
``doc/images/engine_place.png`` comes from E07.

====== ============= ============ ===============================
Run    WNS (ps)      TNS (ps)     Stage
====== ============= ============ ===============================
E06    -6.4          -43.6        detailed placement
E07    -6.4          -43.6        detailed placement, clean build
====== ============= ============ ===============================
