# annan-gemm

annan-gemm is a LoRA-fused INT8 weight-stationary systolic matrix engine,
implemented as an ASAP7 hard macro for a 1.2 GHz core clock. Sixteen copies
of one hardened array tile (`gemm_tile`, 4 K-rows by 8 base columns plus one
adapter column) form a 4 x 4 array under the top level `gemm_engine`, which
holds the activation feeder, the weight loader, 27 SRAM macros, the INT32
accumulators, the requantizing drain, the APB configuration port and the
pass-through spine of the vector unit's bus. The engine performs 512 base and
64 adapter multiply-accumulates per cycle.

![Routed engine gemm_engine, run R16](doc/images/engine_final.png) ![Placed engine gemm_engine, run E11](doc/images/engine_place.png) ![Routed tile gemm_tile, run T05](doc/images/tile_final.png)

**Status: the tile is signed off; the engine is not, and its sign-off
stays open on the misses below.** Both levels come from `make` in a clean
clone of commit 26dd866 (the flow of 970bd7d) with an empty build folder
(`runs/repeat.rst`, section 6). Each stage is meant to write the same
database whenever it runs from the same inputs: the stages clear the
detailed router's pin access when they load a database and work it out
once, after their last cell change, and no stage runs
`optimize_mirroring`. `make check-repeat` runs a stage twice and fails
unless both databases are the same. It passes on the tile's five layout
stages from global placement to finish (Q06 to Q10, Q15) and on the
engine's global and detailed placement, clock tree, tree repair, mend and
finish stages (Q11 to Q14, Q16, Q17). The engine's route, ECO, closing ECO
and fix stages have not been run twice. Two clean builds, on two machines of
15 cores and 48 GiB, gave the same figures for every stage up to the
engine's fix stage; only the second went further.

The tile T10 signs off (S35, as S34: SIGNOFF PASS with 27 checks passed,
setup +10.4 ps at SS, hold +6.1 ps at FF). The engine R16 reads setup
-87.9 ps at SS (at registers, from the tile array's partial sums into the
accumulators; the outputs meet), +69.7 ps at TT and +132.3 ps at FF, and
hold -3.8 ps at SS, +7.4 ps at TT and -2.2 ps at FF. Its sign-off S36
(`--record`) wrote the engine's rows of `runs/signoff.csv`; S37, with
R16's pending rows, read SIGNOFF OPEN with 28 checks passed and record
19 of 19. Routing, DRC, LVS, IR drop and
the clock checks pass; slack (463 register endpoints short of setup at SS,
2 short of hold at SS and 4 at FF) and electrical (53 pins over the slew
limit at SS, on the vector bus) stay open. The project's own checks on
R16: four-state reset, abutted nets (A11) and scan shift (K16) pass; flat
timing against the tile views fails (120.4 ps apart at SS, F24); the
engine clock fails insertion and skew at SS (682.7 ps against 595 ps and
108.0 ps against 100 ps, F25) and passes both at TT and FF; the floorplan
check fails two items on the placement E18 (L04). Every miss is a row of
`signoff/pending`, keyed by its check and item where sign-off names one.

R16 is worse than the engine R15 that it replaces (commit 2978f0a,
`runs/make-signoff.rst`) in setup at SS (-87.9 ps against -71.8 ps), in
flat timing (120.4 ps apart against 95.1 ps), in engine insertion at SS
(682.7 ps against 669.3 ps) and in slew (53 pins over the limit against
52). It is better in hold (-3.8 ps against -19.8 ps at SS, -2.2 ps against
-12.7 ps at FF), in clock pin slew at TT (within the limit, where R15 had
3 pins at up to 74.6 ps) and in skew at SS (108.0 ps against 108.5 ps).
Setup already reads worse after placement (E18 -43.7 ps against E17
-4.1 ps); leaving out `optimize_mirroring` accounts for 5.8 ps of that
(N09), and the rest has not been traced.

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
to R15) are described in their records only; R03 to R12d were built in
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
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833.3 ps, setup slack >= 0 | +10.4 ps (T10, S35) | -87.9 ps at SS (at registers; the outputs meet), +69.7 ps at TT, +132.3 ps at FF (R16, S36) |
| Hold | slack >= 0 with 8 ps uncertainty | +6.1 ps at FF (T10, S35) | -2.2 ps at FF, +7.4 ps at TT, -3.8 ps at SS (R16, S36) |
| Throughput | >= 0.99 token rows per cycle | 1.0 in its bench (S35) | 1.0 (engine bench, S36) |
| Clock insertion | <= 350 ps tile, <= 595 ps engine | 178.7 to 196.8 ps at SS (T10); 161.7 to 212.8 ps at SS inside the engine R16 (F25) | 496.1 to 682.7 ps at SS, over the limit; 393.1 to 522.6 ps at TT, 334.3 to 438.7 ps at FF on R16 (F25) |
| Clock skew | <= 80 ps tile, <= 100 ps engine | 18.1 ps at SS (T10); 17.0 ps at SS inside the engine R16 (F25) | 108.0 ps at SS, over the limit; 71.8 ps at TT, 56.1 ps at FF on R16 (F25) |
| Static IR drop | 1.0% tile, 2.0% engine | 0.15% (S35) | 1.33%, 280.4 mW (R16, S36) |
| SLVT share | <= 28% of cells | 12.9% (T10) | 16.6% (R16) |
| Outline | tile near square at 60%, engine rectangle with channels <= 10 um | 63.9 x 69.1 um, 62.5% placed (T02), 69.4% routed (T10) | 297.2 x 384.8 um, spine 8.64 um (E17, E18), 75.8% (R16) |
| Tile Liberty against flat timing | within 10 ps at SS, TT, FF | up to 120.4 ps (SS), 100.2 ps (TT) and 77.2 ps (FF) apart on the engine R16 (F24) | up to 120.4 ps (SS), 100.2 ps (TT) and 77.2 ps (FF) apart on the engine R16 (F24) |
| Layers | tile M1-M6, engine M1-M7, M8-M9 power | routing check passes (S35) | routing check passes (R16, S36) |
| DRC and LVS | no error beyond a stock block's | 0 and pass (S35) | no detailed-route violation after the mend stage; routing and LVS pass, no deck violation beyond a stock block's in 234 of 1,170 windows (R16, S36) |
| Cells | about 27,000 per tile, 18,000 at the top | 17,161 synthesized (T10, as T02) | 34,709 synthesized (E18), 58,511 in the final layout without taps and fill (R16) |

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
| Four-state reset simulation (Icarus): no control output unknown after reset | `scripts/reset_x.sh` | passes at 26dd866 (in the clean build of R16, `runs/repeat.rst`); fails as it must on `tests/cases/reset_x_bad.patch` |
| Floorplan, pins, twins, channels, macro orientation, layers, scan chains | `scripts/check_floorplan.tcl` | passes on the tile (T02, T09 and T10); on the engine's placement E18 (L04) it fails spine_crossings (1,206 connections against 4 x 173 tile signals and 513 bus wires; on an earlier placement, L01, the test_mode port's buffer tree lay in the spine, and the cause was not examined on E18) and scan_chains (chains of 475 to 491 flops against an equal share of 490; cause not examined); fails as it must on `tests/cases/check_floorplan_bad.tcl` |
| Scan shift simulation through every chain, lockup latches included | `scripts/scan_shift.sh` | passes on the routed tile (4 chains) and the routed engine R16 (16 chains, K16); fails as it must on `tests/cases/scan_shift_bad.tcl` and on `tests/cases/scan_shift_lockup_bad.tcl` (K06) |
| Every signal net wired, the nets between abutted tile pins included | `scripts/abutted_nets.tcl` | passes on R16: no unwired signal net, 5,572 wired abutted tile pin pairs (A11); fails as it must on `tests/cases/abutted_nets_bad.tcl` (A04) |
| Flat timing of the assembled array against the tile's Liberty | `scripts/flat_timing.sh` | fails: the views lie up to 120.4 ps from flat timing on the routed engine R16 (F24), where flat timing reads setup -103.9 ps and hold -3.8 ps at SS; fails as it must on `tests/cases/flat_timing_bad.awk` |
| A stage run twice from the same inputs writes the same database | `scripts/repeat_stage.sh` (`make check-repeat`) | passes on the tile's global placement, detailed placement, tree, route and finish stages and the engine's global placement, detailed placement, clock tree, tree repair, mend and finish stages, each run once more and compared with a clean build's database (Q06 to Q14 at 970bd7d, Q16 and Q17 at 26dd866), and on the tile's route stage run twice in the clean build of R16 (Q15); failed on the tile's route stage before commit 537dbda (Q01) and on its tree stage before 970bd7d (Q04); the engine's route, ECO, closing ECO and fix stages not run twice; fails as it must on `tests/cases/repeat_bad.tcl` (Q03) |
| Clock insertion and skew of both levels | `scripts/clock_report.tcl` through `scripts/flat_timing.sh` | the tile inside the engine passes (212.8 ps and 17.0 ps at SS); on R16 (F25) the engine fails insertion and skew at SS (682.7 ps over 595 ps, 108.0 ps over 100 ps) and passes both at TT and FF (skew 71.8 and 56.1 ps); fails as it must on `tests/cases/clock_report_bad.awk` |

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
