# annan-gemm

annan-gemm is a LoRA-fused INT8 weight-stationary systolic matrix engine,
implemented as an ASAP7 hard macro for a 1.2 GHz core clock. Sixteen copies
of one hardened array tile (`gemm_tile`, 4 K-rows by 8 base columns plus one
adapter column) form a 4 x 4 array under the top level `gemm_engine`, which
holds the activation feeder, the weight loader, 27 SRAM macros, the INT32
accumulators, the requantizing drain, the APB configuration port and the
pass-through spine of the vector unit's bus. The engine performs 512 base and
64 adapter multiply-accumulates per cycle.

![Routed engine gemm_engine, run R03](doc/images/engine_final.png) ![Placed engine gemm_engine, run E08](doc/images/engine_place.png) ![Routed tile gemm_tile, run T05](doc/images/tile_final.png)

**Status: the tile is signed off, the engine is not.** The tile `gemm_tile`
has been taken to GDS and hand-off views, and its full sign-off run S04
ended in SIGNOFF PASS. The engine `gemm_engine` has been placed again on a
taller north band with unbuffered bus wires (E08, -4.3 ps at SS), given a
scripted clock tree whose register leaves lie within 23 ps (C08: setup
-82.1 ps at SS, hold -58.4 ps at FF, 49 ps of clock slew), and routed with
a detailed route bounded at three passes, which leaves 40,161 rule
violations (R03, `runs/engine-routing.rst`). Sign-off on that layout (S05)
passes placement, macros, grid, antenna, power, corners, crossings, the
constraint checks and the function checks, and fails routing, parasitics,
electrical, slack, clocks, IR drop, LVS, structure, equivalence and RTL
matching. The pictures show the routed engine and its placement density,
with the 16 tiles, the spine, the west macro column and the south band of
accumulators, and the routed tile. Open items are listed in
`signoff/pending`, and runs are described in `runs/index.rst`.

The RTL is frozen at commit a7cbe71. A later change to `rtl/` needs a
reason from a sign-off report, a review finding or a failing test.

## Targets and results

The following table compares the specification's targets with the latest
measured figure and the run that gave it. A dash means not yet measured.

| Target | Specification | gemm_tile | gemm_engine |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833.3 ps, setup slack >= 0 | +8.0 ps (S04) | -4.3 ps at placement (E08); -82.1 ps after the clock tree (C08); -202.5 ps extracted after routing (R03) |
| Hold at FF | slack >= 0 with 8 ps uncertainty | +6.4 ps (S04) | -58.4 ps after the clock tree (C08); -42.9 ps extracted after routing (R03) |
| Throughput | >= 0.99 token rows per cycle | 1.0 in the engine bench (S04) | 1.0 (engine bench, M03) |
| Clock insertion | <= 350 ps tile, <= 595 ps engine | 187 ps at SS (S02) | 612 to 619 ps at SS at global route, tile flops and registers (R02) |
| Clock skew | <= 80 ps tile, <= 100 ps engine | 17.9 ps (S02) | register leaves within 23 ps at SS with placement parasitics (C08) |
| Static IR drop | 1.0% tile, 2.0% engine | 0.15% (S02) | 3.07% VDD, 3.31% VSS (S05) |
| SLVT share | <= 28% of cells | 12.2% (T05) | 15.9% after the clock tree (C08) |
| Outline | tile near square at 60%, engine rectangle with channels <= 10 um | 63.9 x 69.1 um, 62.5% placed (T02), 69.3% routed (T05) | 297.2 x 376.1 um, spine 8.64 um (E08) |
| Tile Liberty against flat timing | within 10 ps at SS, TT, FF | up to 186.5 ps apart on the routed engine R03 (F03) | - |
| Layers | tile M1-M6, engine M1-M7, M8-M9 power | routing check passes (S04) | - |
| DRC and LVS | no error beyond a stock block's | 0 and pass (S04) | 40,161 routing violations (R03), 107 shorts in LVS (S05) |
| Cells | about 27,000 per tile, 18,000 at the top | 17,161 synthesized (T02) | 34,681 synthesized (E06) |

The tile synthesizes to fewer cells than planned at the largest accepted
`COLS` of 8, because the kit's XOR and majority cells are large. Its area of
2,397 um2 lies close to the planned 2,600 to 3,400 um2. The top level is
about twice its planned size, mostly in the 36 accumulator adders and the
drain's multiplexers.

Engine timing rests on the kit's typical-only SRAM Liberty views, derated by
10%, so the engine figures are estimates. The tile's sign-off figures come
from the layout that `make tile-final tile-gds views` built from the
committed scripts in a build folder that was not clean. The clean build E07
reproduced the tile's placement (-0.9 ps), routed it at +7.7 ps in the
flow's own estimate and wrote its GDS and views, and placed the engine with
the figures of E06. Sign-off was not repeated on that build.

## Own checks

The `signoff` command is the project's sign-off. The project's own scripts
cover what it does not measure, as the following table shows. Each has a
bad case under `tests/cases/` on which it was seen to fail.

| Check | Script | State |
|---|---|---|
| Four-state reset simulation (Icarus): no control output unknown after reset | `scripts/reset_x.sh` | passes on a7cbe71; fails as it must on `tests/cases/reset_x_bad.patch` |
| Floorplan, pins, twins, channels, macro orientation, layers, scan chains | `scripts/check_floorplan.tcl` | passes on the tile (T02) and the engine (E03); fails as it must on `tests/cases/check_floorplan_bad.tcl` |
| Scan shift simulation through every chain | `scripts/scan_shift.sh` | passes on the routed tile (4 chains) and the routed engine R03 (16 chains, K02); fails as it must on `tests/cases/scan_shift_bad.tcl` |
| Flat timing of the assembled array against the tile's Liberty | `scripts/flat_timing.sh` | fails: the views lie up to 186.5 ps from flat timing on the routed engine R03 (F03), and 23 to 54 ps on earlier databases without engine wires (F01, F02); fails as it must on `tests/cases/flat_timing_bad.awk` |
| Clock insertion and skew of both levels | `scripts/clock_report.tcl` through `scripts/flat_timing.sh` | tile alone passes (213 ps, 16 ps at SS); on the routed engine R03 the script stopped with an SDC error when it read the tile's SDC after the engine's (F03), so it fails; fails as it must on `tests/cases/clock_report_bad.awk` |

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
