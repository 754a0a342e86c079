# annan-gemm

annan-gemm is a LoRA-fused INT8 weight-stationary systolic matrix engine,
implemented as an ASAP7 hard macro for a 1.2 GHz core clock. Sixteen copies
of one hardened array tile (`gemm_tile`, 4 K-rows by 8 base columns plus one
adapter column) form a 4 x 4 array under the top level `gemm_engine`, which
holds the activation feeder, the weight loader, 27 SRAM macros, the INT32
accumulators, the requantizing drain, the APB configuration port and the
pass-through spine of the vector unit's bus. The engine performs 512 base and
64 adapter multiply-accumulates per cycle.

![Routed engine gemm_engine, run R12d](doc/images/engine_final.png) ![Placed engine gemm_engine, run E11](doc/images/engine_place.png) ![Routed tile gemm_tile, run T05](doc/images/tile_final.png)

**Status: the tile is signed off, the engine is not.** The latest layout,
R13f, was built by make alone from an empty build folder at commit 1f61fec
(`runs/engine-clean-build.rst`): the tile as before (T08, SIGNOFF PASS in
S27), and the engine through every stage to GDS and its hand-off views. At
SS it reads setup -71.8 ps and hold -26.4 ps, at TT +46.6 ps and +9.4 ps,
at FF +97.1 ps and -5.0 ps, with no detailed-route violation in the fix
stage. Its full sign-off S28 (`--record`) ended in SIGNOFF FAIL with 25
checks passed, DRC and LVS among them: routing fails on two M3 spacing
markers at scan enable buffer nets, and slack, clocks (five clock pins at
63.1 ps at TT) and electrical (50 pins at SS, on the vector bus) stay open
on item rows of `signoff/pending`. The own checks on R13f pass abutted nets
and scan shift, and fail flat timing (114.6 ps, F18) and engine insertion
at SS (653.4 ps, F19; skew now passes at every corner). The rest of this
section and the tables below describe the earlier layouts up to R12d,
whose closing ECO and fix stage ran from scripts that were changed after
they ran; R13f replaces them.

The earlier work: The tile `gemm_tile`
has been taken to GDS and hand-off views, and its full sign-off run S04
ended in SIGNOFF PASS; `make signoff` from a clean clone of commit 2b46b60
rebuilt it and ended in SIGNOFF PASS again (S10), and so did its rebuild on
a new machine from commit 3266b07 (T07, S14), with the figures of S04. The
engine `gemm_engine` is routed, finished and streamed to GDS, and misses
timing sign-off. Its clock tree has one buffer at the clock pin
and one register tree for each region that holds registers (the west
column, the north band and the south band), fed by buffer chains of one
length that run round the tiles, with the tree builder's branches buffered
every 60 um; scan chains change clock through lockup latches, and each
synchronizer's first stage is followed in its chain by its second stage.
The ECO stage after routing balances the clock leaves on the extracted
wires at SS and FF at once, adding trims to early leaves and taking the
tree stage's trims off late ones, repairs slew, setup by sizing and hold by
delay buffers, and routes the design again with seven detailed passes; the
16 tile drops take guides of their own, straight along the band on M6 and
down M7 to each tile's clock bar. The closing ECO (`flow/engine_close.tcl`)
repairs once more on the ECO's extracted wires, gives each of the 517 nets
that cross the tile array (the vector bus and four wire buffers' nets) a
BUFx12f repeater in the spine near the array's middle, reached across the
tile edges on M6, which the tiles leave open between their own M6 shapes
(`flow/tile_route_lef.py`, `flow/bus_guides.tcl`), and routes everything
again. A fix stage (`flow/engine_fix.tcl`) then reads the closing ECO's
wires extracted, repairs slew on every net but the bus (a net whose loads
miss setup with under 400 ps of slew is left to its route), and makes
repairs that it times at once on those wires and keeps only where they
hold (`flow/fix_repairs.tcl`): delay cells that earlier hold repairs left
on paths short of setup take faster masters, the cells of paths still
short of setup take larger or SLVT masters, leaves whose registers miss
setup and launch with time to spare take trims, and register pins short
of hold take delay cells of their own; a change that shortens a path
launched by a tile keeps 70 ps more hold, since the stage lays the
spine's clock trunk straight but times it on the closing ECO's detoured
wires. It then gives slow clock leaves a BUFx16f, a far register clock
pin a buffer of its own and the late leaves of the loader's port
registers one trim less, delays the write clock of each feeder SRAM whose
writes miss setup, guides the clock nets in the spine straight on M5, and
lays every wire again on the kept global route. The finish stage wires
the abutted tile pins. The latest layout, R12d
(`runs/engine-fix-repairs.rst`), is that fix stage on R10a's closing
database (`runs/engine-repeaters.rst`), which was built from R09e's ECO
database on a new machine from the committed scripts
(`runs/engine-rebuild.rst`). Its detailed route ended with no violation;
at SS it reads setup -77.7 ps and hold -23.8 ps, at TT setup +15.6 ps and
hold +9.9 ps, at FF setup +65.3 ps and hold -9.3 ps (R11e: -82.3 ps and
-7.0 ps at SS, +12.0 ps and -7.4 ps at TT, +67.9 ps and -29.0 ps at FF).
Its full sign-off run S25 (`--record`) ended in SIGNOFF OPEN with
26 checks passed, routing, LVS and DRC (234 of the die's 1,170 windows)
among them;
the checks that fail are slack, clocks and electrical, each on a pending
row. Setup and hold pass at TT; setup at SS misses by 77.6 ps over 101
endpoints (R11e: 174), on port paths from `act_valid` and `wl_tdest` to
`job_end`, `status_passes` and the loader's `ready`, which cross the die
from the west inputs; hold misses by 23.8 ps at SS on three accumulator
sums, two of them on leaves that the stage's capture trims delayed, and
by 8.8 ps at FF on 56 of the loader's entries behind `wl_tdata` (R11e:
477 endpoints, 29.2 ps). Clocks: every register clock pin is now under the
60 ps slew limit, and port registers lie up to 45.0 ps from their mean at
FF (70 of 2,527, the loader's `entry0` registers), against 41.7 ps;
R12b, with the same clock repairs, passed every clock item (S24).
Electrical reads 59 pins over the 320 ps slew limit at SS: 56 on the bus,
up to 0.41 ns where its M7 neighbours sit on both sides, and three
placement buffers of the feeder's write data that the slew repair left
to their route. The project's own checks on R12d pass scan shift (16
chains, K12) and abutted nets (A07), and fail flat timing against the tile
views (115.6 ps at SS, F16) and the engine clock's insertion and skew at
SS (686.6 ps and 123.8 ps, F17; skew passes at TT and FF); the floorplan
check fails one item on the placement of R09 (L01).
Open items are listed in `signoff/pending`, and runs are described in
`runs/index.rst`, `runs/engine-rebuild.rst`, `runs/engine-bus.rst`,
`runs/engine-repeaters.rst`, `runs/engine-fix.rst` and
`runs/engine-fix-repairs.rst`. Trials not kept: R10d, two repeaters a bus
wire (branch `r10d`), R11b, an M7 spacing rule that keeps the next track
free beside each bus wire (branch `fix`), whose first detailed pass was
stopped at 60% of the die, and R12a to R12c and R12e, steps towards the
fix stage's timed repairs (branches `fix6` to `fix8` and `fix10`). The
pictures show the routed engine R12d, the placement density of E11 with
the 16 tiles, the spine, the west macro column and the south band of
accumulators, and the routed tile.

The RTL is frozen at commit a7cbe71. A later change to `rtl/` needs a
reason from a sign-off report, a review finding or a failing test.

## Targets and results

The following table compares the specification's targets with the latest
measured figure and the run that gave it. A dash means not yet measured.

| Target | Specification | gemm_tile | gemm_engine |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833.3 ps, setup slack >= 0 | +8.0 ps (S04, S14) | -32.9 ps at placement (E15); -102.8 ps after the clock tree (C15); -116.2 ps extracted after routing (R09); -113.4 ps after the ECO (R09e, S15); -103.8 ps after the closing ECO (R10a, S19); -82.3 ps at SS after the fix stage (R11e, S23); -77.6 ps at SS, +15.6 ps at TT and +65.3 ps at FF with the fix stage's timed repairs (R12d, S25) |
| Hold at FF | slack >= 0 with 8 ps uncertainty | +6.4 ps (S04, S14) | -5.5 ps after the clock tree (C15); -35.1 ps at FF after the ECO (R09e, S15); -33.1 ps at FF after the closing ECO (R10a, S19); -29.2 ps at FF, -7.7 ps at TT and -7.0 ps at SS after the fix stage (R11e, S23); -8.8 ps at FF, +9.9 ps at TT and -23.8 ps at SS with the timed repairs (R12d, S25) |
| Throughput | >= 0.99 token rows per cycle | 1.0 in the engine bench (S04) | 1.0 (engine bench, M03) |
| Clock insertion | <= 350 ps tile, <= 595 ps engine | 187 ps at SS (S02); 212.8 ps at SS inside the engine R12d (F17) | 486.2 to 686.6 ps at SS, up to 522.8 ps at TT and 450.2 ps at FF on R12d (F17); R11e: up to 686.2 ps at SS (F15) |
| Clock skew | <= 80 ps tile, <= 100 ps engine | 17.9 ps (S02); 16.4 ps at SS inside the engine R12d (F17) | 123.8 ps at SS, over the limit, 75.8 ps at TT and 75.0 ps at FF on R12d (F17); R11e: 123.7, 78.9 and 72.0 ps (F15) |
| Static IR drop | 1.0% tile, 2.0% engine | 0.15% (S02) | 1.32% VDD, 1.23% VSS on R12d (S25); 282 mW |
| SLVT share | <= 28% of cells | 12.2% (T05) | 16.3% (R12d) |
| Outline | tile near square at 60%, engine rectangle with channels <= 10 um | 63.9 x 69.1 um, 62.5% placed (T02), 69.3% routed (T05) | 297.2 x 384.8 um, spine 8.64 um (E11, E13), 75.8% (R12d) |
| Tile Liberty against flat timing | within 10 ps at SS, TT, FF | up to 115.6 ps apart on the engine R12d (F16) | up to 115.6 ps (SS), 95.6 ps (TT) and 74.0 ps (FF) apart on R12d (F16), as on R11e (F14) |
| Layers | tile M1-M6, engine M1-M7, M8-M9 power | routing check passes (S04, S14) | routing check passes, no signal wire above M7 (R12d, S25) |
| DRC and LVS | no error beyond a stock block's | 0 and pass (S04, S14) | no detailed-route violation, routing and LVS pass, no deck violation beyond a stock block's in 234 of 1,170 windows (R12d, S25; R11e, S23) |
| Cells | about 27,000 per tile, 18,000 at the top | 17,161 synthesized (T02) | 34,681 synthesized (E06) |

The tile synthesizes to fewer cells than planned at the largest accepted
`COLS` of 8, because the kit's XOR and majority cells are large. Its area of
2,397 um2 lies close to the planned 2,600 to 3,400 um2. The top level is
about twice its planned size, mostly in the 36 accumulator adders and the
drain's multiplexers.

Engine timing rests on the kit's typical-only SRAM Liberty views, derated by
10%, so the engine figures are estimates. The tile's sign-off figures come
from the layout that `make tile-final tile-gds views` built from the
committed scripts in a build folder that was not clean. `make -k signoff`
from a clean clone of commit 2b46b60, on four threads, rebuilt the tile
(placement -0.9 ps, tree -1.0 ps, as T02 and T03), wrote its GDS and views,
and its full sign-off ended in SIGNOFF PASS (S10). Its tile views differ
slightly from those of T06 (area 3,026.3 against 3,026.9 um2), and the
engine placed from them in the same run read -26.4 ps at SS against E11's
-9.5 ps, and -103.9 ps after the tree against C11's -75.9 ps. Its route stage
ended with 1,829 detailed-route violations, and the run was stopped in the
ECO stage to give the machine to R07e.

## Own checks

The `signoff` command is the project's sign-off. The project's own scripts
cover what it does not measure, as the following table shows. Each has a
bad case under `tests/cases/` on which it was seen to fail. Sign-off's
parasitics check counted the 5,572 nets between abutted tile pins, which
had no wire to extract, as unrouted, and a pending row with a reason that
started with `tool:` held the item open. The finish stage now gives each
of them a straight segment between the pin centres, and the check passes
(S15); `scripts/abutted_nets.tcl` now requires every signal net to be wired.

| Check | Script | State |
|---|---|---|
| Four-state reset simulation (Icarus): no control output unknown after reset | `scripts/reset_x.sh` | passes on a7cbe71; fails as it must on `tests/cases/reset_x_bad.patch` |
| Floorplan, pins, twins, channels, macro orientation, layers, scan chains | `scripts/check_floorplan.tcl` | passes on the tile (T02); on the engine's placement from R09 (L01) it fails one item, spine_crossings: 1,206 connections against 4 x 173 tile signals and 513 bus wires, one more, the test_mode port's buffer tree, which placement's repair put in the spine (E03 passed); fails as it must on `tests/cases/check_floorplan_bad.tcl` |
| Scan shift simulation through every chain, lockup latches included | `scripts/scan_shift.sh` | passes on the routed tile (4 chains) and the routed engine R12d (16 chains, K12), as on R11e (K11); fails as it must on `tests/cases/scan_shift_bad.tcl` and on `tests/cases/scan_shift_lockup_bad.tcl` (K06) |
| Every signal net wired, the nets between abutted tile pins included | `scripts/abutted_nets.tcl` | passes on R12d: no unwired signal net, 5,572 wired abutted tile pin pairs (A07); fails as it must on `tests/cases/abutted_nets_bad.tcl` (A04) |
| Flat timing of the assembled array against the tile's Liberty | `scripts/flat_timing.sh` | fails: the views lie up to 115.6 ps from flat timing on the routed engine R12d (F16), as on R11e (F14); fails as it must on `tests/cases/flat_timing_bad.awk` |
| Clock insertion and skew of both levels | `scripts/clock_report.tcl` through `scripts/flat_timing.sh` | tile alone passes (212.8 ps, 16.4 ps at SS); on R12d (F17) the engine fails insertion (686.6 ps over 595 ps) and skew (123.8 ps over 100 ps) at SS and passes skew at TT (75.8 ps) and FF (75.0 ps), as on R11e (F15); fails as it must on `tests/cases/clock_report_bad.awk` |

## Repository

| Folder          | Content                                                        |
|-----------------|----------------------------------------------------------------|
| `rtl/`          | Verilog RTL, one module per file (`tile/`, `top/`, `lib/`)     |
| `tb/`           | engine testbench, four-state reset bench, simulation models    |
| `model/`        | reference model, which also writes test cases                  |
| `constraints/`  | SDC by level and mode                                          |
| `flow/`         | Yosys and OpenROAD scripts, one per stage                      |
| `signoff/`      | sign-off configurations, locked limits and the pending list    |
| `designs/`      | design descriptions read by sign-off                           |
| `doc/`          | specification, interface, integration notes, design review     |
| `runs/`         | run table and records of the runs that decided something       |
| `scripts/`      | the project's own checks                                       |
| `tests/cases/`  | test inputs written by the project                             |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout, Python 3 and the ASAP7 platform files of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), used where they lie.
Sign-off is the installed `signoff` command, configured in `signoff/`.

## Use

`build/` may be a link to a folder outside the checkout. From a clean
checkout:

| Command              | Result                                                        |
|----------------------|---------------------------------------------------------------|
| `make ci`            | the test command: sign-off function checks of both levels, the tile through placement with its checks, early sign-off of both levels, model and reset checks |
| `make tile-place`    | the tile through detailed placement                           |
| `make engine-place`  | the engine through detailed placement                         |
| `make -k signoff`    | every level to GDS, the full sign-off and the own checks      |
| `make views`         | the hand-off views of both levels                             |
| `make engine-close`  | the closing ECO on the engine's ECO database: repairs, bus repeaters, the last route |
| `make engine-fix`    | the fix stage on the closing ECO's database: slew, clock leaf and SRAM write clock repairs, every wire laid again on the kept global route |
