.. ---------------------------------------------------------------------------
.. specification.rst : engine design, floorplan, clocking and budgets
.. ---------------------------------------------------------------------------

===============================
annan-gemm engine specification
===============================

1 Design
========

``gemm_engine`` is a weight-stationary INT8 matrix engine with a fused
low-rank adapter path, built as an ASAP7 hard macro for a 1.2 GHz core clock.
Sixteen instances of one hardened tile, ``gemm_tile``, form a 4 x 4 array.
The top level around the array holds the feeder, the token slot table, 27 SRAM
macros, the accumulators, the drain, the APB configuration port and the spine
that carries the vector unit's bus across the engine.

Each tile has 4 K-rows of ``COLS`` base multiply-accumulate columns and one
adapter column. ``COLS`` is 8, and a value from 6 to 8 is accepted after trial
synthesis. It is a localparam in ``rtl/gemm_params.vh``, because a hardened
block is instantiated without parameter overrides. The array therefore has 16
K-rows, 32 output columns with 24-bit partial sums flowing south, and four
adapter columns that give rank 4. With one token row entering in every cycle
of a K pass, the array performs 512 base and 64 adapter multiply-accumulates
per cycle. Throughput scales with ``COLS``.

A job holds up to 64 tokens and any number of K passes of 16 K values each.
The base weights of a pass stay in the array while its tokens stream through,
and every token row carries its own adapter's down-projection weights into the
adapter column. After the final pass the drain requantizes each token's four
adapter sums, runs the up-projection and streams the merged INT32 results.
Ports, beat formats, registers, resets and the outcome of requests that meet
are specified in *annan-gemm engine interface*.

2 Levels, clocks, resets and modes
==================================

The names in the following table are used by the RTL, the constraints and the
sign-off configurations, and they are fixed.

============= ===================== =============================================
Item          Name                  Value
============= ===================== =============================================
Top level     ``gemm_engine``       configuration ``signoff/gemm_engine.toml``
Hardened tile ``gemm_tile``         16 instances ``u_tile_r<R>c<C>`` (R and C
                                    from 0 to 3), configuration
                                    ``signoff/gemm_tile.toml``
Core clock    ``clk``               833.3 ps (1.2 GHz) in mode ``func``
APB clock     ``pclk``              10 ns (100 MHz), asynchronous to ``clk``
Core reset    ``rst_n``             active low, synchronized to ``clk``
APB reset     ``presetn``           active low, synchronized to ``pclk``
Modes         ``func``, ``shift``   ``shift`` runs ``clk`` and ``pclk`` at 5 ns
                                    with ``scan_en`` and ``test_mode`` at 1
============= ===================== =============================================

Every reset acts synchronously behind its two-stage synchronizer, because
ASAP7 scan flops have no asynchronous reset. The core reset reaches the core's
registers from a fanout register one cycle after the synchronizer, whose own
output gates only ``act_ready``, ``wl_tready`` and ``res_tvalid``. The ports
thereby fall in the first cycle of the reset without a path through the reset
tree. The tile has no reset. Its registers hold
data that the top overwrites before use, and its valid bits are flushed
because the top drives every tile valid input low from the second cycle of
the core reset to its end. The tile valids come straight from registers that
the reset clears, with no gate behind the reset tree.
The behaviour of each reset and its minimum length are given in the interface
specification, section Clocks and resets.

With ``test_mode`` at 1, the core reset and the APB reset follow ``rst_n`` and
``presetn`` directly, in the same cycle, without their synchronizers and
without the core's fanout register, so that test patterns control them.
``test_mode`` is 0 in functional operation.

The engine has 16 scan chains. Chains 4r to 4r+3 enter tile row r at tile
column 0 and pass west to east through the four tiles of the row. Scan flops
are swapped in after the floorplan and stitched after placement. In the
engine's own part of each chain, the flops behind one clock gate follow each
other within every 4 um column, which keeps most links inside one branch of
the clock tree and so spares them hold buffers. Where a chain passes between
a ``pclk`` register and a ``clk`` register, a lockup latch (DLLx1), open
while the launching clock is low, sits in front of the receiving flop, so
that the step holds across the two trees' different insertion delays. The
clock tree stage adds these latches. A synchronizer's first stage is
followed in its chain by its own second stage, so that it feeds that flop
alone whatever follows, a lockup latch included.

3 Data flow and pipeline
========================

3.1 Feeder
----------

Row k of a token reaches the engine pins k cycles after its row 0. The
activation path and the adapter path both take exactly four register stages
from the engine pins to the input registers of tile column 0. On the
activation path these are three feeder registers and the tile's own input
register. On the adapter path they are the slot register, which forms the
address {bank, slot}, the SRAM read, the output register and the tile's input
register.

Down-projection macro m holds K-rows 2m and 2m+1. Its read address comes from
a slot delay line 2m cycles late, and its row 2m+1 half passes one extra
register. The adapter stream therefore leaves the feeder skewed exactly like
the activations. Each tile row receives 128 adapter bits a cycle, four ranks
for each of its four K-rows.

3.2 Array and MAC
-----------------

An activation row is registered once per tile and drives all of the tile's
MACs in that row. Tile column c therefore sees a token c cycles after tile
column 0. The
crossing of the spine between tile columns 1 and 2 is a short wire with no
register. Partial sums move down one K-row per cycle.

A MAC has two stages. Stage 1 forms the 16-bit product from a radix-4 Booth
encoding of the activation, made once per row, and a 4:2 compressor tree over
the partial products, and registers it. Stage 2 adds the sign-extended product
to the partial sum from the row above and registers the 24-bit result. The
encoding and the compressor follow *Design of a 32-bit low-power high-speed
multiplier* (Microprocessors, 2016), section 2.2, Circuit design. The adapter
MAC is the same, except that its weight comes from the adapter stream instead
of a weight bank. Each tile takes the adapter weights in rank position 0 and
passes the stream east rotated by one rank. Tile column c thus computes rank
c.

3.3 Weight conveyor
-------------------

Each base MAC has two weight banks, and weight set n is written into bank
n mod 2. A bank bit travels with every activation row (``act_bank``). The
switch to the next pass's weights then follows the skewed wavefront and costs
no bubble.

Base weights for the next pass travel down each tile column on a registered
conveyor of eight stages, two in each tile and each serving two MAC rows. A beat for row pair s enters tile row 0 with a hop count of
s. The stage whose count is zero writes the beat into the bank that the beat's
bank bit names, and each tile passes the count south reduced by two. Three
bits cover the eight stages, and nothing is broadcast across tiles.

A bank of a row is idle only after the last token of the previous pass has
passed that row, and the feeder holds ``wl_tready`` low until the target bank
is free. The down-projection macros alternate banks in the same way, with
writes to a bank held until its last delayed read has left macro 7. In a
64-token pass this leaves about 49 cycles for 8 base beats and up to 32 slice
beats, so back-to-back passes run at full rate. The load window decides
throughput only. Correctness rests on ``act_ready``, which stays low until the
next pass's set is completely written.

3.4 Accumulators
----------------

Partial sums of tile column c leave the array c cycles after those of tile
column 0. Each base accumulator macro holds two output lanes of one tile
column. Every tile column therefore runs its read-modify-write on its own
schedule without a deskew register. The two adapter-lane macros hold ranks 0
and 1 on the schedule of tile column 1, and ranks 2 and 3 on that of tile
column 3. Each has one 24-bit register that holds the even rank's sum for the
one cycle until its partner arrives.

The first pass of a job writes the sign-extended sum without a read. Later
passes read, add modulo 2^32 in the cycle after the read and write the
registered sum in the next. The read cycle holds the SRAM access and the
adder, and needs the SRAMs clocked about 100 ps ahead of the registers
(section 7.1). L, the number
of cycles from the read of an address to its write, is 2. A pass of L tokens or fewer could
therefore meet its successor's read on one address in one cycle, so the
engine holds ``act_ready`` low after such a pass until its last write has
landed.

3.5 Drain
---------

The drain starts once the final pass's last write has landed in tile column 3.
For each token it first reads the two adapter-lane words and requantizes the
four adapter sums to INT8 with the shift of the token's slot, rounding half to
even and saturating. The slot comes from the token slot table, 64 entries of
5 bits in flops, which the first pass of the job fills. The 8-MAC
up-projection then produces two outputs per cycle, each the accumulator lane
plus the sum over the four ranks of the slot's up-projection weight times the
requantized value. A token takes 16 cycles and four 256-bit beats of eight
INT32 outputs. The up-projection runs in four stages after the launch of each
cycle: m1 registers the half of the macro's word that the cycle uses, m2 forms
the eight products, m3 sums them over the ranks, and m4 adds the accumulator
lane and loads the beat. A beat takes a credit of the two-entry result queue
when its last cycle launches, four cycles before it is pushed, so that two
credits keep one beat every four cycles. The drain stalls while ``res_tready`` is low, and it owns the
single port of the up-projection macro for the whole of a job's final pass and
drain.

3.6 Vector bus
--------------

The vector bus passes through three flip-flop stages, one in the north band
and two in the south band, and leaves exactly three cycles after it enters.
The stages load every cycle, never stall and have no reset. An engine reset
therefore loses none of the vector unit's beats.

3.7 Latency
-----------

The following table gives the cycle in which a token accepted in cycle T
reaches each point, for K-row k (0 to 15) and tile column c (0 to 3). A value
reaches a register's output in the cycle after the register captures it.

=================================================== ====================
Point                                               Cycle
=================================================== ====================
Row k at the engine pins (``act_data`` byte k)      T+k
Read address at down-projection macro m             T+1+2m
Row k at the input pins of tile column 0            T+3+k
Row k at the input pins of tile column c            T+3+k+c
Stage-1 product of K-row k in tile column c         T+5+k+c
Stage-2 partial sum of K-row k in tile column c     T+6+k+c
Partial sums out of tile column c (tile row 3)      T+21+c
Accumulator read of tile column c                   T+21+c
Accumulator write of tile column c                  T+23+c
Adapter-lane writes, ranks 0 and 1                  T+24
Adapter-lane writes, ranks 2 and 3                  T+26
First drain read after the final pass's last token  T+27 or later
=================================================== ====================

4 Tile
======

The tile's pins come in twins on the same track, so that tiles abut. The
following table lists them for ``COLS`` = 8. West and east pins are on M4,
north and south pins on M5, and the clock pin ``clk`` is a short M6 bar near
the tile's centre.

==================== ===================== ===== ==========================================
Input                Output                Width Use
==================== ===================== ===== ==========================================
``act_in``           ``act_out``           32    activations of four K-rows, skewed
``act_valid_in``     ``act_valid_out``     4     valid of each row
``act_bank_in``      ``act_bank_out``      4     weight bank of each row
``adp_in``           ``adp_out``           128   adapter weights, 4 rows by 4 ranks,
                                                 rotated one rank on output
``scan_en_in``       ``scan_en_out``       1     buffered feedthrough
``scan_in``          ``scan_out``          4     scan chains, west to east
``psum_in``          ``psum_out``          192   base partial sums, 24 bits a column
``apsum_in``         ``apsum_out``         24    adapter partial sum
``wt_data_in``       ``wt_data_out``       128   conveyor beat, two MAC rows
``wt_valid_in``      ``wt_valid_out``      1     conveyor valid
``wt_bank_in``       ``wt_bank_out``       1     conveyor bank
``wt_hops_in``       ``wt_hops_out``       3     conveyor hop count
==================== ===================== ===== ==========================================

The first six pairs enter on the west edge and leave on the east edge, 173
pins on each. The rest enter on the north edge and leave on the south edge,
349 pins on each. West pins are grouped in one band per K-row from the north
edge down. North and south pins of MAC column j lie above and below column j,
with the conveyor control in the middle and the adapter column at the east
end. MAC rows run west to east in data order, with the row registers and
Booth encoders at the west edge.

The boundary follows these rules:

* Every output except ``scan_en_out`` is driven by a flip-flop through buffers
  only.
* Every input except ``psum_in``, ``apsum_in`` and ``scan_en_in`` reaches a
  flip-flop through at most one gate. The partial-sum inputs feed the first
  row's stage-2 adders.
* ``scan_en_in`` reaches ``scan_en_out``, the scan flops and the clock gates
  through buffers only.

The slot is not a tile pin, because the feeder has already turned it into the
adapter stream and the slot table keeps it for the drain. Clock gates, which
are ICG cells behind the ``clock_gate`` wrapper, follow each row's valid and
each bank's write enable, and an idle row holds its input register so that
the Booth encoder's outputs stay still. This is the clock gating and operand
isolation of section 2.1, Low-power design, of the multiplier document cited
above.

5 Memories
==========

The engine has 27 macros. The 64x64 register file is ``fakeregfile_64x64``
(8.36 x 28 um, two clocks, pins on one side on M4). The 256x128 RAM is
``fakeram_256x128`` (16.72 x 84 um, one port). The following table gives their
roles and word layouts.

====================== ================== ===== ================================== ====================
Role                   Macro              Count Word                               Address
====================== ================== ===== ================================== ====================
Down-projection slices fakeregfile_64x64  8     K-rows 2m and 2m+1, 4 ranks, INT8  {pass bank, slot}
Accumulators           fakeregfile_64x64  18    two INT32 lanes                    token
Up-projection          fakeram_256x128    1     4 outputs by 4 ranks, INT8         {slot, word 0 to 7}
====================== ================== ===== ================================== ====================

Sixteen accumulator macros hold the 32 base lanes, macro 4c+q holding lanes
2q and 2q+1 of tile column c. The other two hold the four adapter sums, so
the read-modify-write covers 36 lanes.

Each macro sits behind a wrapper (``regfile_64x64`` or ``ram_256x128``). Both
clocks of each register file are tied to ``clk``. The kit's simulation models
do not match these pins, so the project keeps its own in ``tb/models``, in
which a read and a write of one address in one cycle return X. The kit's
Liberty views are typical only. Sign-off derates them by 10%, and every figure
that rests on them is an estimate.

6 Floorplan
===========

6.1 Outline
-----------

The tile is near square at its target utilization. The cell area of its
estimated cells and scan flops, divided by that utilization, gives the tile's
area, and its square root gives the side.
Sixteen tiles with the spine, the west macro column and the north and south
bands then give the engine's outline. The first synthesis sets both outlines,
and the following table carries the figures until then. The tile's outline is
kept on a common grid of rows, sites and routing tracks so that abutted tiles
line up.

=============================== ========================== ====================
Quantity                        Value                      Status
=============================== ========================== ====================
Cells per tile                  about 27,000               planned
Scan flops per tile             about 2,400 to 3,000       planned
Cell area per tile              about 2,600 to 3,400 um2   planned
Tile utilization                60%                        target
Tile side                       about 66 to 75 um          planned
Engine outline                  about 320 by 350 um        planned
Measured at first synthesis     see runs/
=============================== ========================== ====================

6.2 Placement
-------------

The engine is laid out along its data flow, as sketched below (not to scale).

.. code-block:: none

                  north edge, vb_in at the spine
    +-------+--------------------------------------------------+
    |       | north band, weight conveyor entry, bus stage 1   |
    |  DP   |  r0c0   r0c1   |S|   r0c2   r0c3                  |
    |  DP   |  r1c0   r1c1   |P|   r1c2   r1c3                  |
    |  DP   |  r2c0   r2c1   |I|   r2c2   r2c3                  |
    |  DP   |  r3c0   r3c1   |N|   r3c2   r3c3                  |
    |  UP   | south band, drain, 9 + 9 accumulators,           |
    |       | bus stages 2 and 3, APB at the east end          |
    +-------+--------------------------------------------------+
             south edge, res_* and clk near the spine, vb_out at the spine

Tiles abut in rows and columns except across the spine between tile columns 1
and 2. The spine is a plain channel of at most 10 um, like every channel
between tiles, and holds only the bus repeaters and the buffers of the clock
trunk. The 513 bus wires run on M5 in the channel and on M7 over it and the
adjoining tile edges, with ``vb_in`` and ``vb_out`` on matching tracks. The
4 x 173 = 692 activation, adapter and scan signals that jump the spine are
short wires.

The west column holds the eight down-projection macros, two beside each tile
row. They are mirrored so that their pins face the feeder channel between them
and tile column 0. The up-projection macro sits at the column's south end,
beside the drain. The south band holds the accumulator macros below their tile
columns, nine for each half, with pins facing common read-modify-write
channels. If the nine macros of a half do not fit one row under two tile
columns, they go in two rows. Weight load enters at the north-west corner and
fans out along the north band and the west column.

The north band is 30.24 um tall. Its west end holds the weight loader's 1,046
entry registers and their hold buffers as well as the conveyor entry. The
4.32 um channel between the west edge and the west column's macros has no
rows, so that the west pins' wires can pass the macros, which block M1 to M4.
Global placement keeps the logic west of x = 45 um and north of y = 325 um at
35% density, so that the port buffers and hold buffers added later find room
beside the weight load pins.

6.3 Pins and layers
-------------------

The engine's pins sit on the edges given in the following table.

========= ===================================================================
Edge      Ports
========= ===================================================================
West      ``act_*``, ``wl_*``, ``rst_n``
East      ``apb_*``, ``pclk``, ``presetn``, ``test_mode``, ``scan_en``,
          ``scan_in``, ``scan_out``
North     ``vb_in_valid``, ``vb_in_data`` at the spine
South     ``res_*``, ``clk`` at the spine, ``vb_out_valid``, ``vb_out_data``
          at the spine on the tracks of ``vb_in``
========= ===================================================================

West and east pins are on M4, north and south pins on M5. The weight load
pins beside the top down-projection macro are on M6, which crosses the
macro, and those above it alternate between M4 and M6. ``rst_n`` sits beside
the token control at the top of tile row 0, next to the core reset
synchronizer.

Tile signals route on M1 to M6. The engine routes signals up to M7, over the
tiles too, and uses M8 and M9 only for power. Over a tile the engine keeps
off M1 to M5, and uses M6 only between the tile's own M6 shapes (its supply
straps and its few M6 wires), which a second abstract of the tile,
``gemm_tile_route.lef``, states shape by shape; the vector bus reaches its
repeaters in the spine that way across the tile edges beside it.

7 Clock and power
=================

7.1 Clock
---------

The clock root is the ``clk`` pin at the south end of the spine, and one
buffer beside the pin drives the rest of the tree, since the port's
specified driver is a BUFx2. Three branches leave that buffer: the register
tree, the tile branch and the SRAM branch.
The register tree has one root buffer for each of the three regions that
hold registers: the west column, the north band and the south band. A chain
of buffers at most 60 um apart feeds each root from the clock pin, along
the south band and up the west column, or up the spine to the north band,
and the tree builder builds each region's tree within the region, with a
buffer at least every 60 um of its branches, so that no branch crosses the
tiles and no stage drives a long wire. The roots of the earlier regions are delayed
to the latest region's mean arrival before the leaves are balanced.
The tile branch runs up the spine to its midpoint and from there an equal
length north and south to a hub in each band. Each hub feeds a buffer for
each half of its band, and each of those feeds one drop buffer per tile.
The engine reaches each tile's clock bar by an M7 drop from the nearer band,
so tile rows 0 and 1 are fed from the north and rows 2 and 3 from the south.
The drop buffers are placed by script with matched lengths: those for the
rows beside the bands sit one tile height along the band from the bar.
Each drop is routed along its band on M6 and straight down M7 to the bar,
by guides that the flow writes for it after the global route, since no
horizontal layer is free over a tile.

The tile's internal insertion is planned at 250 ps at SS and the engine's tree
to the tile clock pins at 300 ps. The tile flops thus sit about 550 ps from
the root. The top's own registers, above all those that talk to tiles, are
balanced to the tile flops and not to the tile clock pins, taking the tile's
insertion from its timing view (176 ps at SS).

The SRAM clock pins are sinks of the SRAM branch, never of the tile branch.
The tied ``rclk`` and ``wclk`` of each register file form one 50 fF sink
with a buffer of its own. Each buffer is delayed so that its SRAM leads the
registers' arrival. An accumulator's SRAM leads by 200 ps, since its read
is followed by a 32-bit add that takes about 650 ps at SS as mapped. The
other SRAMs feed registers straight from the read and lead by 50 ps, which
covers most of the 55 ps of hold at their inputs. The writes were
planned with several hundred picoseconds to spare, but on the routed
engine the feeder SRAMs' write data, behind the fan-out of the loader's
read pointer, missed setup by up to 103.8 ps (R10a), while their reads
had over 470 ps to spare; the fix stage below delays their write clocks.
The macro's clock pin accepts at most 227 ps of slew.

The tree stage balances these leaves on the placement's estimate of the
clock wires, and routing moves them apart again. An ECO stage on the routed
database therefore reads the extracted wires at SS and at FF, takes the
90th percentile of the register leaves' mean arrivals at each corner as its
target there, and gives every leaf (a register leaf, the tile flops at
their pin plus the tile's own insertion, each SRAM its lead ahead) the
number of buffers in front of its driver that leaves the larger of its two
corners' misses smallest. A late leaf loses trims that the tree stage put in
front of its driver, or of its clock gate when every leaf behind the gate
is late, by the same rule. Once its trims are legalized, a leaf that they
made late loses some of them again. The same stage then repairs slew with buffers,
setup by sizing and hold by delay buffers, and routes the design again.
A closing stage then reads those new wires extracted. It moves each clock
leaf of the registers on port paths that lies more than 25 ps from their
mean at SS or FF by one buffer stage at a time, gives a BUFx16f to leaf
buffers whose registers see more than 65 ps of clock slew at SS, repairs
hold and setup once more, puts delay cells in front of the register pins
that the hold repair leaves short where their setup slack has room, gives
each wire that crosses the array a repeater in the spine (section 6), and
routes the design again. A fix stage then reads the closing stage's wires
extracted and repairs slew and capacitance on every net but the bus,
leaving to its route a net whose loads miss setup and read under 400 ps
of slew. Each change that follows is timed at once on those wires, at SS
and FF, and kept only where it holds: delay cells that earlier hold
repairs left on paths short of setup take the fastest master that keeps
their hold checks 5 ps; the cells of the paths still short of setup take
larger or SLVT masters where the drivers of their inputs and their hold
checks allow; leaves whose registers still miss setup, clock no port
register and launch with time to spare take trims; and each register pin
still short of hold (or within 10 ps of it) gets a delay cell in front of
it, sized to the setup it has left. A change that shortens a path
launched by a tile keeps 70 ps more hold, since the stage times the
spine's clock trunk on the closing stage's detoured wires while it lays
it straight, and the tiles' clocks then come about 67 ps earlier at SS.
The stage then gives a BUFx16f to leaf buffers over 65 ps, a buffer of
its own to a register clock pin far from its leaf, and one trim less to
the leaves of port registers that come late at FF; delays the write
clock of each SRAM whose write inputs miss setup by trims ahead of a
copy of its clock buffer that drives the write clock pin alone, as far
as the hold of its write inputs allows, while the read clock keeps its
buffer; gives the clock nets that run straight up the spine straight
guides on M5; and lays every wire again on the kept global route. A mend
stage then reads the fix stage's wires extracted, whose timing at SS and
FF equals sign-off's, and times each change there at once: register pins
short of hold get delay cells as in the fix stage; a register that
launches a path short of setup from behind a leaf with trims ahead of it,
on no port path, takes a buffer beside it fed from the net ahead of as
many trims as close its miss, where its launched paths keep 10 ps of hold
and its inputs 10 ps of setup; and register clock pins over 60 ps of slew
at SS move to a nearer leaf or take a buffer of their own. It gives the
changed nets and those of the fix stage's detailed-route markers a new
global route and lays every wire again. The
tiles' and SRAMs' clock pins hang straight from their branch buffers: the tree
stage's leaf-slew splits leave them out, since a split buffer for a tile
pin can only stand beside the tile.

A branch whose delay lies mostly in its wires speeds up less from SS to FF
than a chain of buffers, so branches balanced at SS with trims can part at
FF; on R07 the west region came about 100 ps after the south at FF. Short
wires in every stage of the tree, and a balance that reads both corners,
keep the branches alike at both.

7.2 Power
---------

The tile's grid is M1 and M2 rails with M5 and M6 straps, and its supply pins
are the M6 straps. The engine adds M7 straps every 10.656 um over the tiles
and bands, and M8 and M9 straps every 5.4 um above them. Each SRAM has M5
straps every 2.7 um and M7 straps every 4.18 um of its own, since the SRAMs
draw about three quarters of the engine's power. Decap and fill complete
every row.
Static IR drop is analysed with 1.5 mW for each 64x64 macro and 3 mW for the
256x128 macro. The drops of the tile and the engine add, so the limit per rail
is divided between the two levels as Section 8 gives.

8 Budgets
=========

The following table collects the budgets that the floorplan and the
constraints are built to. Timing targets hold at SS, 0.63 V and 100 C with 5%
OCV, and sign-off checks setup and hold at the slow and fast corners.

====================== ==========================================================
Budget                 Value
====================== ==========================================================
Clock insertion        at most 350 ps inside the tile and 595 ps from the
                       engine's ``clk`` pin
Clock skew             at most 80 ps inside the tile and 100 ps across the
                       engine, with 20 ps planned between neighbouring tile
                       clock pins
Clock uncertainty      25 ps for setup and 8 ps for hold
Tile port timing       tile Liberty at SS, TT and FF within 10 ps of flat
                       timing of the assembled array
Static IR drop         1.0% in the tile and 2.0% in the engine, 3% per rail
                       in all
Cells                  about 18,000 at the top, with the hold padding at the
                       2,166 SRAM inputs, and about 450,000 placed in all
                       with the tiles of Section 6.1
Vt mix                 SLVT at most 28% of the cells at each level, LVT
                       unrestricted
====================== ==========================================================

The specification's limits set a cell ceiling of twice the planned count at
each level (54,000 for the tile and 36,000 for the top). Stage-1 and stage-2
MAC paths are each estimated at about 500 ps at SS in LVT. The tile therefore
closes on its boundary and clock paths rather than on its arithmetic.

8.1 Engine ports
----------------

The specification's limits give each engine interface the input and output
budget in the following table. Every input is driven by a
``BUFx2_ASAP7_75t_L``, and every output drives 5 fF. Budgets count from the
mean clock arrival at the port registers. Port registers balanced late to the
tile flops thereby keep their whole budget.

============================ ============================= ========================
Interface                    Ports                         Budget in and out
============================ ============================= ========================
Activations                  ``act_*``                     375 ps
Weight load                  ``wl_*``                      415 ps
Results                      ``res_*``                     335 ps
Vector bus                   ``vb_*``                      300 ps
APB                          ``apb_*``                     5 ns, half of ``pclk``
Clocks, resets and test      all others                    driver and load only
============================ ============================= ========================

8.2 Tile ports
--------------

The tile's own budgets are given in the following table. A minimum input delay
below zero is a hold allowance, the time by which the neighbour's clock may
arrive before the tile's own.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Max input
     - Max output
     - Hold allowance
   * - North inputs (``psum_in``, ``apsum_in``, ``wt_*_in``)
     - 150 ps
     -
     - 50 ps
   * - West inputs (``act_*_in``, ``adp_in``, ``scan_in``)
     - 150 ps
     -
     - 20 ps
   * - Every output
     -
     - 150 ps
     - 0 ps
   * - ``scan_en_in`` to ``scan_en_out``
     - 150 ps feedthrough
     -
     - none (static in functional use)

A path between two tiles leaves a flip-flop through buffers and enters one
through at most one gate, except at the partial-sum inputs. Each side's share
is then well under 150 ps, and flat timing of the assembled array checks the
real sum.

The hold allowances follow from the clock tree. Neighbouring tile clock pins
are planned to within 20 ps. Tiles of one row hang from the same band and
their branches part only at the drops, so a west input needs no more than
those 20 ps. Tile rows 1 and 2 are fed from opposite bands, and their branches
meet only at the root. With 5% OCV on each of these two branches of about
300 ps, they can differ by a further 30 ps at SS, so a north input needs
50 ps. Because every tile is the same block, all north inputs carry 50 ps at
every corner, and the tile pads those paths inside. Without the padding the
margin on the conveyor path at FF would be only 6 to 14 ps.

9 Verification and sign-off
===========================

The interface specification and a cycle-accurate reference model
(``model/gemm_model.py``) come before the RTL. One self-checking engine
testbench (``tb/gemm_engine_tb.sv``), written from the specification
independently of the RTL, tests the engine and every tile copy against the
model. Its runs are selected with ``+test=NAME`` and are listed in the
following table.

================ =============================================================
Run              What it checks
================ =============================================================
workload         back-to-back 64-token passes that each load 8 base beats and
                 32 slices, printing ``FIGURE rows_per_cycle`` and giving the
                 activity for power
short_passes     short three-pass jobs with 32 slots and late weight streams,
                 checking that no pass reads a bank or slice before its set
                 is written
pass_lengths     passes of 1, 2, L, L+1, 64 and 65 tokens, a later pass longer
                 than the first and 1-token final passes, with the macro
                 models' same-address check on
core_reset       ``rst_n`` alone at its minimum length in every cycle of a
                 weight set, a pass and a drain, and the first job after it
apb_reset        ``presetn`` and ``rst_n`` at their minimum lengths in each
                 cycle of a write's clock crossing
upproj_drain     up-projection beats to a slot in use at each cycle of a final
                 pass and its drain, and one slot loaded twice
vector_bus       a counting pattern on the bus through engine resets, each
                 beat exactly three cycles later
registers        the register map, access rules and ``apb_pslverr``
random           random jobs, bubbles and result stalls
model_cases      the cases that the reference model writes to ``tests/cases``
test_mode        ``rst_n`` and ``presetn`` with ``test_mode`` at 1, each taking
                 effect without its synchronizer's delay
================ =============================================================

Sign-off runs the installed ``signoff`` command with
``signoff/gemm_tile.toml`` and ``signoff/gemm_engine.toml``, which include the
specification's limits. The engine is built and signed off from the tile's
abstract and its three Liberty models. The project's own scripts cover the
targets that the command does not measure:

* a scan shift simulation through every chain (``scripts/scan_shift.sh``),
* a four-state reset simulation (Icarus, ``tb/reset_x_tb.v``) in which no
  control output is unknown after reset,
* flat timing of the assembled array across the hierarchy, against the tile
  models (``scripts/flat_timing.sh``),
* clock insertion and skew at every level
  (``scripts/clock_report.tcl``, run by ``scripts/flat_timing.sh``),
* utilization, pin sides, macro orientation, channel widths and the spine
  crossing (``scripts/check_floorplan.tcl``),
* the Vt mix of each level, in each stage's report.

9.1 RTL freeze
--------------

The RTL is frozen at commit a7cbe71. A later change to ``rtl/`` needs a
reason from a sign-off report, a review finding or a failing test, and names
it in its commit message.

Every size figure in this specification is planned until the first synthesis
and placement, and the measured figures are kept in ``runs/``. The faults
found in the design and the runs that cover them are listed in *annan-gemm
design review*.
