# annan-gemm

annan-gemm is a LoRA-fused INT8 weight-stationary systolic matrix engine,
implemented as an ASAP7 hard macro for a 1.2 GHz core clock. Sixteen copies
of one hardened array tile (`gemm_tile`, 4 K-rows by 8 base columns plus one
adapter column) form a 4 x 4 array under the top level `gemm_engine`, which
holds the activation feeder, the weight loader, 27 SRAM macros, the INT32
accumulators, the requantizing drain, the APB configuration port and the
pass-through spine of the vector unit's bus. The engine performs 512 base and
64 adapter multiply-accumulates per cycle.

![Routed engine gemm_engine, run R14](doc/images/engine_final.png) ![Placed engine gemm_engine, run E11](doc/images/engine_place.png) ![Routed tile gemm_tile, run T05](doc/images/tile_final.png)

**Status: the tile is signed off, the engine is not.** Both levels are built
by make from the committed scripts. The tile (T08) gives SIGNOFF PASS in its
full sign-off S27. The engine's layout R14 was built by make alone: from an
empty build folder at commit 1f61fec through the closing ECO
(`runs/engine-clean-build.rst`), and from the fix stage onward at commit
2ac04f5, which adds the mend stage (`runs/engine-mend.rst`). At SS it reads
setup -49.9 ps (at the res_tvalid output; -43.7 ps at registers) and hold
+3.8 ps, at TT +40.2 ps and +6.4 ps, at FF +92.1 ps and -6.5 ps. Its full
sign-off S30 (`--record`) ended in SIGNOFF OPEN with 27 checks passed,
routing, clocks, DRC, LVS and IR drop among them; slack (85 register
endpoints and two outputs short of setup at SS, one register short of hold
at FF) and electrical (51 vector bus pins over the slew limit at SS) stay
open. The project's own checks on R14: abutted nets (A09) and scan shift
(K14) pass; flat timing against the tile views fails (114.6 ps at SS, F20),
the engine clock fails insertion at SS (654.4 ps against 595 ps, F21) and
passes skew at every corner, and the floorplan check fails two items on the
placement E16 (L02). Every miss is a row of `signoff/pending`, keyed by its
check and item where sign-off names one.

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
`runs/index.rst`, with records beside it; the earlier engine layouts (R03
to R12d) were built in steps, partly from scripts that were changed after
they ran, and are described in their records only.

The RTL is frozen at commit a7cbe71, with one later change at commit
1f61fec (STATUS.DRAIN ends once the drain has read every token), made for
the failing test B03. A later change to `rtl/` needs a reason from a
sign-off report, a review finding or a failing test.

## Targets and results

The following table compares the specification's targets with the latest
measured figure and the run that gave it.

| Target | Specification | gemm_tile | gemm_engine |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833.3 ps, setup slack >= 0 | +8.0 ps (T08, S27) | -49.9 ps at SS (-43.7 ps at registers), +40.2 ps at TT, +92.1 ps at FF (R14, S30) |
| Hold | slack >= 0 with 8 ps uncertainty | +6.4 ps at FF (T08, S27) | -6.5 ps at FF, +6.4 ps at TT, +3.8 ps at SS (R14, S30) |
| Throughput | >= 0.99 token rows per cycle | 1.0 in its bench (S27) | 1.0 (engine bench, S30) |
| Clock insertion | <= 350 ps tile, <= 595 ps engine | 187 ps at SS (S02); 212.8 ps at SS inside the engine R14 (F21) | 483.1 to 654.4 ps at SS, over the limit; 378.8 to 502.9 ps at TT, 316.2 to 423.9 ps at FF on R14 (F21) |
| Clock skew | <= 80 ps tile, <= 100 ps engine | 17.9 ps (S02); 16.4 ps at SS inside the engine R14 (F21) | 94.5 ps at SS, 66.0 ps at TT, 60.6 ps at FF on R14 (F21) |
| Static IR drop | 1.0% tile, 2.0% engine | 0.15% (S02) | 1.33%, 280.7 mW (R14, S30) |
| SLVT share | <= 28% of cells | 12.2% (T05) | 18.3% (R14) |
| Outline | tile near square at 60%, engine rectangle with channels <= 10 um | 63.9 x 69.1 um, 62.5% placed (T02), 69.3% routed (T05) | 297.2 x 384.8 um, spine 8.64 um (E16), 75.8% (R14) |
| Tile Liberty against flat timing | within 10 ps at SS, TT, FF | up to 114.6 ps (SS), 97.8 ps (TT) and 76.9 ps (FF) apart on the engine R14 (F20) | up to 114.6 ps (SS), 97.8 ps (TT) and 76.9 ps (FF) apart on the engine R14 (F20) |
| Layers | tile M1-M6, engine M1-M7, M8-M9 power | routing check passes (S27) | routing check passes (R14, S30) |
| DRC and LVS | no error beyond a stock block's | 0 and pass (S27) | no detailed-route violation; routing and LVS pass, no deck violation beyond a stock block's in 234 of 1,170 windows (R14, S30) |
| Cells | about 27,000 per tile, 18,000 at the top | 17,161 synthesized (T02) | 34,709 synthesized (E16), 58,217 in the final layout without taps and fill (R14) |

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
| Four-state reset simulation (Icarus): no control output unknown after reset | `scripts/reset_x.sh` | passes on 1f61fec; fails as it must on `tests/cases/reset_x_bad.patch` |
| Floorplan, pins, twins, channels, macro orientation, layers, scan chains | `scripts/check_floorplan.tcl` | passes on the tile (T02); on the engine's placement E16 (L02) it fails spine_crossings (1,206 connections against 4 x 173 tile signals and 513 bus wires, the test_mode port's buffer tree in the spine) and scan_chains (chains of 475 to 491 flops against an equal share of 490); fails as it must on `tests/cases/check_floorplan_bad.tcl` |
| Scan shift simulation through every chain, lockup latches included | `scripts/scan_shift.sh` | passes on the routed tile (4 chains) and the routed engine R14 (16 chains, K14); fails as it must on `tests/cases/scan_shift_bad.tcl` and on `tests/cases/scan_shift_lockup_bad.tcl` (K06) |
| Every signal net wired, the nets between abutted tile pins included | `scripts/abutted_nets.tcl` | passes on R14: no unwired signal net, 5,572 wired abutted tile pin pairs (A09); fails as it must on `tests/cases/abutted_nets_bad.tcl` (A04) |
| Flat timing of the assembled array against the tile's Liberty | `scripts/flat_timing.sh` | fails: the views lie up to 114.6 ps from flat timing on the routed engine R14 (F20), where flat timing reads setup -80.5 ps and hold -7.9 ps at SS; fails as it must on `tests/cases/flat_timing_bad.awk` |
| Clock insertion and skew of both levels | `scripts/clock_report.tcl` through `scripts/flat_timing.sh` | the tile inside the engine passes (212.8 ps and 16.4 ps at SS); on R14 (F21) the engine fails insertion at SS (654.4 ps over 595 ps) and passes skew at every corner (94.5, 66.0 and 60.6 ps); fails as it must on `tests/cases/clock_report_bad.awk` |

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
| `make engine-mend`   | the mend stage on the fix stage's database: hold, earlier launch and clock pin repairs timed on its extracted wires, every wire laid again |
