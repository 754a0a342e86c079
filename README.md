# annan-gemm

annan-gemm is a LoRA-fused INT8 weight-stationary systolic matrix engine,
implemented as an ASAP7 hard macro for a 1.2 GHz core clock. Sixteen copies
of one hardened array tile (`gemm_tile`, 4 K-rows by 8 base columns plus one
adapter column) form a 4 x 4 array under the top level `gemm_engine`, which
holds the activation feeder, the weight loader, 27 SRAM macros, the INT32
accumulators, the requantizing drain, the APB configuration port and the
pass-through spine of the vector unit's bus. The engine performs 512 base and
64 adapter multiply-accumulates per cycle.

![Routed engine gemm_engine, run R07e](doc/images/engine_final.png) ![Placed engine gemm_engine, run E11](doc/images/engine_place.png) ![Routed tile gemm_tile, run T05](doc/images/tile_final.png)

**Status: the tile is signed off, the engine is not.** The tile `gemm_tile`
has been taken to GDS and hand-off views, and its full sign-off run S04
ended in SIGNOFF PASS; `make signoff` from a clean clone of commit 2b46b60
rebuilt it and ended in SIGNOFF PASS again (S10). The engine `gemm_engine`
is routed, finished and streamed to GDS, and misses timing and routing
sign-off. Its clock tree now has one register tree for each region that
holds registers (the west column, the north band and the south band), fed by
buffer chains of one length that run round the tiles, so that no branch
crosses the array; scan chains change clock through lockup latches, and the
two scan heads that crossed the array run round it. The ECO stage after
routing takes tile-pin splits off, balances the clock leaves on the
extracted wires, repairs setup by sizing and hold by delay buffers, and
routes the design again. The latest layout, R07e, was built from the E11
placement by the tree stage of commit 75aee7a (C13) and the ECO of commit
96e4421; the committed tree stage no longer splits tile pins at all, so a
clean build differs from it there. R07, the route of C13, left 479
global-route overflows against R05's 1,161 and 1,690 detailed-route
violations against 1,909; extracted, it reads setup -160.9 ps at SS and hold
-58.0 ps against R05's -349.5 ps and -192.8 ps (`runs/engine-regions.rst`).
The ECO on it (R07e) ends, extracted, at setup -251.2 ps at SS on one
register and -139.0 ps on the next, -36.1 ps at FF, and hold -57.0 ps at FF,
against R05e's -342.4 ps and -53.1 ps, with 1,401 detailed-route violations
against 1,771 and 1,226 rule markers against 1,571. Its hold repair stopped
on the loader's port paths: with the trims balanced at SS, the wire-heavy
west region comes about 100 ps after the south at FF. Sign-off's layout,
logic and timing checks on R07e (S11, a run of 20 checks without drc) pass
lock, size, placement, structure (the lockup latches listed), equiv, rtl,
corners, grid, macros, constrained and sdc, and fail routing (973 rule
markers against 10,204 on R04e), LVS (37 shorts against 137), slack, clocks
(port skew up to 57.2 ps at FF, against 75.9 ps at SS on R04e), electrical
(the vector bus), parasitics (the check's fault with abutted pins), and two
items that the lockups and the shift SDC's new exception brought: crossings,
where a lockup latch hangs on a synchronizer's first stage, and exceptions,
which finds no path for that false path. Shift-mode hold, -515.7 ps on R04e,
is now no worse than functional hold. The last full sign-off run, S07 on the
older layout R04e, also passed design, coverage, bench, gatesim, power, IR
drop and mutants, which S11 did not run, and found 1,498 DRC violations.
Parasitics stays open on a fault of the check itself, retried with signoff
1.6d. Open items are listed in `signoff/pending`, and runs are described in
`runs/index.rst` and `runs/engine-regions.rst`. The pictures show the routed
engine R07e with its clock wires, the placement density of E11 with the 16
tiles, the spine, the west macro column and the south band of accumulators,
and the routed tile.

The RTL is frozen at commit a7cbe71. A later change to `rtl/` needs a
reason from a sign-off report, a review finding or a failing test.

## Targets and results

The following table compares the specification's targets with the latest
measured figure and the run that gave it. A dash means not yet measured.

| Target | Specification | gemm_tile | gemm_engine |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833.3 ps, setup slack >= 0 | +8.0 ps (S04) | -9.5 ps at placement (E11); -86.4 ps after the clock tree (C13); -160.9 ps extracted after routing (R07); -251.2 ps extracted after the ECO (R07e) |
| Hold at FF | slack >= 0 with 8 ps uncertainty | +6.4 ps (S04) | +5.1 ps after the clock tree (C13); -58.0 ps extracted after routing, worst of SS and FF (R07); -57.0 ps extracted after the ECO (R07e) |
| Throughput | >= 0.99 token rows per cycle | 1.0 in the engine bench (S04) | 1.0 (engine bench, M03) |
| Clock insertion | <= 350 ps tile, <= 595 ps engine | 187 ps at SS (S02) | 565.6 to 745.7 ps at SS, up to 585.4 ps at TT and 502.2 ps at FF on R07e (F07) |
| Clock skew | <= 80 ps tile, <= 100 ps engine | 17.9 ps (S02) | 91.2 ps at SS, 82.4 ps at TT, 84.3 ps at FF on R07e (F07) |
| Static IR drop | 1.0% tile, 2.0% engine | 0.15% (S02) | 1.33% VDD, 1.23% VSS on R04e (S07) |
| SLVT share | <= 28% of cells | 12.2% (T05) | 15.5% (R07e) |
| Outline | tile near square at 60%, engine rectangle with channels <= 10 um | 63.9 x 69.1 um, 62.5% placed (T02), 69.3% routed (T05) | 297.2 x 384.8 um, spine 8.64 um (E11), 75.6% (R07e) |
| Tile Liberty against flat timing | within 10 ps at SS, TT, FF | up to 172.4 ps apart on the engine R04e (F06) | - |
| Layers | tile M1-M6, engine M1-M7, M8-M9 power | routing check passes (S04) | - |
| DRC and LVS | no error beyond a stock block's | 0 and pass (S04) | 1,401 detailed-route violations (R07e), 1,771 (R05e), 10,519 (R04e); deck 1,498 violations in 234 of 1,170 windows and 137 shorts in LVS on R04e (S07) |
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
parasitics check counts the 5,572 nets between abutted tile pins, which have
no wire to extract, as unrouted. That item stays open in `signoff/pending`
with a reason that starts with `tool:`, and `scripts/abutted_nets.tcl`
stands in for it.

| Check | Script | State |
|---|---|---|
| Four-state reset simulation (Icarus): no control output unknown after reset | `scripts/reset_x.sh` | passes on a7cbe71; fails as it must on `tests/cases/reset_x_bad.patch` |
| Floorplan, pins, twins, channels, macro orientation, layers, scan chains | `scripts/check_floorplan.tcl` | passes on the tile (T02) and the engine (E03); fails as it must on `tests/cases/check_floorplan_bad.tcl` |
| Scan shift simulation through every chain, lockup latches included | `scripts/scan_shift.sh` | passes on the routed tile (4 chains) and the routed engine R07e with seven lockups (16 chains, K07); fails as it must on `tests/cases/scan_shift_bad.tcl` and on `tests/cases/scan_shift_lockup_bad.tcl` (K06) |
| Every unwired signal net joins abutted tile pins, in place of sign-off's parasitics check on those nets | `scripts/abutted_nets.tcl` | passes on R07e: 5,572 unwired nets, all abutted tile pin pairs; fails as it must on `tests/cases/abutted_nets_bad.tcl` |
| Flat timing of the assembled array against the tile's Liberty | `scripts/flat_timing.sh` | fails: the views lie up to 172.4 ps from flat timing on the routed engine R04e (F06), 176.8 ps on R04 (F05), not run on R07e; fails as it must on `tests/cases/flat_timing_bad.awk` |
| Clock insertion and skew of both levels | `scripts/clock_report.tcl` through `scripts/flat_timing.sh` | tile alone passes (212.8 ps, 16.4 ps at SS); on R07e (F07) the engine's skew passes at every corner (91.2, 82.4 and 84.3 ps, against 171.2 ps at SS on R04e) and its insertion fails at SS (745.7 ps over 595 ps) and passes at TT and FF; fails as it must on `tests/cases/clock_report_bad.awk` |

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
