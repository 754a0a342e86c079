.. ---------------------------------------------------------------------------
.. integration.rst : notes for placing the engine on the die
.. ---------------------------------------------------------------------------

============================
annan-gemm integration notes
============================

1 Design
========

``gemm_engine`` is delivered as an ASAP7 hard macro with one core clock
(``clk``, 1.2 GHz) and one APB clock (``pclk``, 100 MHz). It contains 16
instances of the hardened tile ``gemm_tile`` and 27 SRAM macros, and its
outline is 297.216 by 384.750 um. Signals route up to M7 inside the
engine, and M8 and M9 carry only power. The die places the engine in rows.
Its function and ports are specified in *annan-gemm engine interface*, and
its floorplan, clocking and budgets in *annan-gemm engine specification*.

2 Hand-off views
================

``make views`` builds the views in the following table under
``build/gemm_engine/views`` and ``build/gemm_tile/views``.

============ ================================ =================================
View         Engine                           Tile
============ ================================ =================================
LEF          abstract with pins and blockages abstract with pins and blockages
Liberty      SS, TT and FF                    SS, TT and FF
GDS          full layout                      full layout
Netlist      engine level, tiles as instances tile level
SPEF         engine level                     tile level
SDC          modes ``func`` and ``shift``     modes ``func`` and ``shift``
============ ================================ =================================

The engine is assembled and signed off from the tile's abstract, so both
layouts are needed for the final GDS. The tile's Liberty models are held to
within 10 ps of flat timing of the assembled array.

3 Pins
======

Activations, weight load and the core reset ``rst_n`` enter on the west edge,
and APB, ``pclk``, ``presetn`` and the test ports are on the east edge. Results leave on the south
edge. The ``clk`` pin sits on the south edge at the foot of the spine between
tile columns 1 and 2. The vector bus enters on the north edge at the spine and
leaves on the south edge on the same tracks. The full table is in the
specification, section Pins and layers, and the LEF gives the exact
positions.

``test_mode`` and ``scan_en`` are held at 0 in functional use. The 16 scan
chains run from ``scan_in`` to ``scan_out``.

4 Clocks
========

The die balances its clock tree against the figures in the following table,
which the routed engine R16 gives (F25). At SS the insertion exceeds the
engine's limit of 595 ps (``signoff/pending``).

======== ===================== ========== ========================================
Clock    Pin                   Period     Insertion from the pin
======== ===================== ========== ========================================
clk      south edge, at spine  833.3 ps   496.1 to 682.7 ps to the registers at
                                          SS, 393.1 to 522.6 ps at TT, 334.3 to
                                          438.7 ps at FF
pclk     east edge             10 ns      no balancing needed (APB budgets of half
                                          the period)
======== ===================== ========== ========================================

The engine's port registers are balanced to its tile flops, and its port
budgets count from the mean clock arrival at those registers. ``pclk`` is
asynchronous to ``clk``, and the engine synchronizes every crossing. In the
``shift`` mode both clocks run at 5 ns.

5 Power
=======

The engine's supply pins are its M9 straps, 1.6 um wide every 5.4 um, with M8
straps of the same pitch below them and M7 straps over the tiles and SRAMs.
The die's grid must land on the M9 straps of every engine. Static IR drop inside the engine is held to 3% per rail measured from
its supply pins, 1.0% in the tile and 2.0% in the engine's own grid, so the
die's drop up to those pins comes on top of it.

6 Vector bus crossing
=====================

The vector unit's 512-bit bus and its valid (513 wires) cross the engine from
north to south in the spine. They pass three flip-flop stages, one in the north
band and two in the south band, so every beat leaves exactly three cycles
after it enters. The stages never stall and have no reset, so an engine reset
neither drops a beat nor changes the latency. The input and output budgets are
300 ps each, counted like the other ports.

7 Resets
========

``rst_n`` and ``presetn`` are active low and may be asserted and released
asynchronously, since each passes a two-stage synchronizer inside the engine.
Each reset must stay low for at least 64 cycles of ``clk`` and 4 cycles of
``pclk``, whichever is longer (53.3 ns at the functional clocks), as the
interface specification gives in section Resets together and apart. The two
resets may overlap in any way. The stream partners on ``act_*``, ``wl_*`` and
``res_*`` must be reset with ``rst_n`` and hold their valids at 0 while it is
low.

8 Arraying engines
==================

Every edge of the engine carries pins, so engines in a row do not abut. They
are placed with the same orientation (R0) on the die's row and track grid,
with a routing channel on each engine's west, east and south edges. Mirroring
is not allowed, because the west macro column puts the spine off centre and
the bus tracks of a mirrored engine would not line up. The spines of engines
in successive rows lie on one vertical line, so that ``vb_out`` of one engine
faces ``vb_in`` of the engine below on the same tracks. The die's wiring
between the two must fit the bus budgets of Section 6.

9 Estimates
===========

The kit's SRAM Liberty views are typical only, and sign-off derates them by
10% for the slow and fast corners. Every timing and power figure that rests on
them is therefore an estimate. This covers the timing of every path through an
SRAM and the static IR drop, which assumes 1.5 mW for each 64x64 macro and
3 mW for the 256x128 macro. The outline and clock figures above are
planned until the first synthesis and layout, whose measured figures are kept
in ``runs/``.
