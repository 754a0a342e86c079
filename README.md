# annan-gemm

annan-gemm is a LoRA-fused INT8 weight-stationary systolic matrix engine,
implemented as an ASAP7 hard macro for a 1.2 GHz core clock. Sixteen copies
of one hardened array tile (`gemm_tile`, 4 K-rows by 8 base columns plus one
adapter column) form a 4 x 4 array under the top level `gemm_engine`, which
holds the activation feeder, the weight loader, 27 SRAM macros, the INT32
accumulators, the requantizing drain, the APB configuration port and the
pass-through spine of the vector unit's bus. The engine performs 512 base and
64 adapter multiply-accumulates per cycle.

![Routed engine gemm_engine, run R15](doc/images/engine_final.png) ![Placed engine gemm_engine, run E11](doc/images/engine_place.png) ![Routed tile gemm_tile, run T05](doc/images/tile_final.png)

**Status: the tile is signed off, the engine is not, and the engine's
recorded layout is not the one that the flow now builds.** Each stage is
meant to write the same database whenever it runs from the same inputs:
the stages clear the detailed router's pin access when they load a
database and work it out once, after their last cell change, and no stage
runs `optimize_mirroring` (`runs/repeat.rst`). `make check-repeat` runs a
stage twice and fails unless both databases are the same. On this machine,
at commit 970bd7d, the tile's five layout stages from global placement to
finish (Q06 to Q10) and the engine's global and detailed placement, clock
tree and tree repair stages (Q11 to Q14) each wrote the same database once
more as in a clean build. The engine's later stages have not been run twice, and
no stage was compared across machines.

The tile T10 comes from `make` in a clean clone of 970bd7d with an empty
build folder. Its sign-off S34 (`--record`) reads SIGNOFF PASS with 26
checks passed: setup +10.4 ps at SS, hold +6.1 ps at FF. The same build
placed the engine as E18 (-43.7 ps at SS after placement, where R15's
placement E17 read -4.1 ps), gave it the tree C18 (-66.9 ps, where C17
read -51.2 ps), and its route, ECO and closing ECO stages gave R16g
(-273.8 ps), R16e (-146.0 ps, hold -7.1 ps), R16c (-79.1 ps, hold
0.0 ps, no detailed-route marker) and R16f (-90.6 ps, hold -2.9 ps, no
marker) in the flow's own estimates. The mend and finish stages, the engine's sign-off and the own checks on it
had not run when these figures were written. The engine's figures below,
`runs/signoff.csv`'s engine rows and `signoff/pending` therefore still
describe R15, which `make -k signoff` built at commit 2978f0a with the
flow as it was before the pin access and mirroring changes
(`runs/make-signoff.rst`). A clean build of this commit gives another
engine; until that engine is signed off and recorded, the engine's
sign-off in `make signoff` can be expected to fail its `record` check and
the pending rows that no longer match.

R15 reads setup -71.8 ps at SS (at registers, act_valid to
status_passes[15]; the outputs meet), +73.7 ps at TT and +131.2 ps at
FF, and hold -19.8 ps at SS, +8.2 ps at TT and -12.7 ps at FF. Its full
sign-off S33 (`--record`) ended in SIGNOFF OPEN with 26 checks passed,
routing, DRC, LVS and IR drop among them; slack (279 register endpoints
short of setup at SS, 36 short of hold at SS and 9 at FF), clocks (3
clock pins over the slew limit at TT) and electrical (52 pins over the
slew limit at SS, most on the vector bus) stay open. The project's own
checks on R15: abutted nets (A10) and scan shift (K15) pass; flat timing
against the tile views fails (95.1 ps at SS, F22), the engine clock fails
insertion and skew at SS (669.3 ps against 595 ps and 108.5 ps against
100 ps, F23) and passes both at TT and FF, and the floorplan check fails
two items on the placement E17 (L03). Every miss is a row of
`signoff/pending`, keyed by its check and item where sign-off names one.

The engine's flow runs these stages, each saving its database under
`build/gemm_engine`: synthesis, floorplan, power grid, global and detailed
placement (the tiles as fixed macros beside the spine, which carries the
vector bus), the clock tree (a buffer at the clock pin, one register tree
for each region that holds registers, fed by buffer chains of one length
round the tiles; scan chains change clock through lockup latches), the
route, an ECO stage that balances the clock leaves on the extracted wires
and repairs slew, setup and hold, the closing ECO (`flow/engine_close.tcl`),
which repairs once more and gives each of the 517 nets that cross the tile
array a repeater in the spine, the fix stage (`flow/engine_fix.tcl`), which
repairs slew, clock leaves and SRAM write clocks and makes setup and hold
repairs that it times at once on the closing ECO's wires, the mend stage
(`flow/engine_mend.tcl`), which repairs hold and clock slew and lets
registers that launch setup misses from behind clock trims take their
clock from higher up the trim chain, timed on the fix stage's own
extracted wires, and the finish stage, which wires the abutted tile pins.
The fix and mend stages give the nets that they change a new global route,
keep the other nets' guides and lay every wire again.

Engine timing rests on the kit's typical-only SRAM Liberty views, derated
by 10%, so the engine figures are estimates. Runs are listed in
`runs/index.rst`, with records beside it. The earlier engine layouts (R03
to R14) are described in their records only; R03 to R12d were built in
steps, partly from scripts that were changed after they ran.

The RTL is frozen at commit a7cbe71, with one later change at commit
1f61fec (STATUS.DRAIN ends once the drain has read every token), made for
the failing test B03. A later change to `rtl/` needs a reason from a
sign-off report, a review finding or a failing test.

## Targets and results

The following table compares the specification's targets with the latest
measured figure and the run that gave it.

| Target | Specification | gemm_tile | gemm_engine |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833.3 ps, setup slack >= 0 | +10.4 ps (T10, S34) | -71.8 ps at SS (at registers; the outputs meet), +73.7 ps at TT, +131.2 ps at FF (R15, S32) |
| Hold | slack >= 0 with 8 ps uncertainty | +6.1 ps at FF (T10, S34) | -12.7 ps at FF, +8.2 ps at TT, -19.8 ps at SS (R15, S32) |
| Throughput | >= 0.99 token rows per cycle | 1.0 in its bench (S34) | 1.0 (engine bench, S32) |
| Clock insertion | <= 350 ps tile, <= 595 ps engine | 178.7 to 196.8 ps at SS (T10); 212.8 ps at SS inside the engine R15 (F23) | 488.0 to 669.3 ps at SS, over the limit; 377.2 to 509.0 ps at TT, 316.2 to 428.3 ps at FF on R15 (F23) |
| Clock skew | <= 80 ps tile, <= 100 ps engine | 18.1 ps at SS (T10); 16.4 ps at SS inside the engine R15 (F23) | 108.5 ps at SS, over the limit; 76.6 ps at TT, 66.7 ps at FF on R15 (F23) |
| Static IR drop | 1.0% tile, 2.0% engine | 0.15% (S34) | 1.33%, 280.2 mW (R15, S32) |
| SLVT share | <= 28% of cells | 12.9% (T10) | 16.6% (R15) |
| Outline | tile near square at 60%, engine rectangle with channels <= 10 um | 63.9 x 69.1 um, 62.5% placed (T02), 69.4% routed (T10) | 297.2 x 384.8 um, spine 8.64 um (E17), 75.8% (R15) |
| Tile Liberty against flat timing | within 10 ps at SS, TT, FF | up to 95.1 ps (SS), 76.1 ps (TT) and 59.2 ps (FF) apart on the engine R15 (F22) | up to 95.1 ps (SS), 76.1 ps (TT) and 59.2 ps (FF) apart on the engine R15 (F22) |
| Layers | tile M1-M6, engine M1-M7, M8-M9 power | routing check passes (S34) | routing check passes (R15, S32) |
| DRC and LVS | no error beyond a stock block's | 0 and pass (S34) | no detailed-route violation; routing and LVS pass, no deck violation beyond a stock block's in 234 of 1,170 windows (R15, S32) |
| Cells | about 27,000 per tile, 18,000 at the top | 17,161 synthesized (T10, as T02) | 34,709 synthesized (E17), 58,949 in the final layout without taps and fill (R15) |

The tile synthesizes to fewer cells than planned at the largest accepted
`COLS` of 8, because the kit's XOR and majority cells are large. Its area of
2,397 um2 lies close to the planned 2,600 to 3,400 um2. The top level is
about twice its planned size, mostly in the 36 accumulator adders and the
drain's multiplexers.

## Own checks

The `signoff` command is the project's sign-off. The project's own scripts
cover what it does not measure, as the following table shows. Each has a
bad case under `tests/cases/` on which it was seen to fail.

| Check | Script | State |
|---|---|---|
| Four-state reset simulation (Icarus): no control output unknown after reset | `scripts/reset_x.sh` | passes on 2978f0a (in `make -k signoff`, `runs/make-signoff.rst`); fails as it must on `tests/cases/reset_x_bad.patch` |
| Floorplan, pins, twins, channels, macro orientation, layers, scan chains | `scripts/check_floorplan.tcl` | passes on the tile (T02, and T09); on the engine's placement E17 (L03) it fails spine_crossings (1,206 connections against 4 x 173 tile signals and 513 bus wires, the test_mode port's buffer tree in the spine) and scan_chains (chains of 475 to 491 flops against an equal share of 490); fails as it must on `tests/cases/check_floorplan_bad.tcl` |
| Scan shift simulation through every chain, lockup latches included | `scripts/scan_shift.sh` | passes on the routed tile (4 chains) and the routed engine R15 (16 chains, K15); fails as it must on `tests/cases/scan_shift_bad.tcl` and on `tests/cases/scan_shift_lockup_bad.tcl` (K06) |
| Every signal net wired, the nets between abutted tile pins included | `scripts/abutted_nets.tcl` | passes on R15: no unwired signal net, 5,572 wired abutted tile pin pairs (A10); fails as it must on `tests/cases/abutted_nets_bad.tcl` (A04) |
| Flat timing of the assembled array against the tile's Liberty | `scripts/flat_timing.sh` | fails: the views lie up to 95.1 ps from flat timing on the routed engine R15 (F22), where flat timing reads setup -85.8 ps and hold -19.8 ps at SS; fails as it must on `tests/cases/flat_timing_bad.awk` |
| A stage run twice from the same inputs writes the same database | `scripts/repeat_stage.sh` (`make check-repeat`) | passes on the tile's global placement, detailed placement, tree, route and finish stages and the engine's global placement, detailed placement, clock tree and tree repair stages at 970bd7d, each run once more and compared with the clean build's database (Q06 to Q14); failed on the tile's route stage before commit 537dbda (Q01) and on its tree stage before 970bd7d (Q04); the engine's later stages not yet run; fails as it must on `tests/cases/repeat_bad.tcl` (Q03) |
| Clock insertion and skew of both levels | `scripts/clock_report.tcl` through `scripts/flat_timing.sh` | the tile inside the engine passes (212.8 ps and 16.4 ps at SS); on R15 (F23) the engine fails insertion and skew at SS (669.3 ps over 595 ps, 108.5 ps over 100 ps) and passes both at TT and FF (skew 76.6 and 66.7 ps); fails as it must on `tests/cases/clock_report_bad.awk` |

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
| `make check-repeat`  | the tile's route stage twice from its clock tree database, side by side; fails unless both write the same database (another stage by `REPEAT_LEVEL`, `REPEAT_SCRIPT`, `REPEAT_OUTPUT` and `REPEAT_INPUTS`; with `REPEAT_RUNS=1`, once, against the build's own database) |
| `make engine-close`  | the closing ECO on the engine's ECO database: repairs, bus repeaters, the last route |
| `make engine-fix`    | the fix stage on the closing ECO's database: slew, clock leaf and SRAM write clock repairs, every wire laid again on the kept global route |
| `make engine-mend`   | the mend stage on the fix stage's database: hold, earlier launch and clock pin repairs timed on its extracted wires, every wire laid again |

Each level's OpenROAD stages and views run on a fixed number of threads,
set in the Makefile (8 for the tile, 12 for the engine), whatever
`NUM_THREADS` says; `NUM_THREADS` sets the threads of the own checks and
`SIGNOFF_JOBS` (6 by default) the cores of each sign-off run. Sign-off
writes its reports under `build/signoff/LEVEL`. `make -k signoff` exits
with status 2 while an own check fails: today flat timing, the engine
clock and the engine floorplan check (see Own checks).
