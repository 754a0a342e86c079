.. ---------------------------------------------------------------------------
.. index.rst : table of implementation runs
.. ---------------------------------------------------------------------------

=======================================
annan-gemm runs
=======================================

1 Run table
===========

Every run that reached a stage and was read is listed in the following table.
Setup figures are at SS with 5% OCV and 25 ps uncertainty. Placement figures
use estimated parasitics and ideal clocks, and later stages use propagated
clocks. Hold is at FF after the clock tree and at SS with ideal clocks before
it. A dash means that the stage does not give the figure.

====== =========== ============ ========= ============ ======== ======== ====== =================
Run    Level       Stage        WNS (ps)  TNS (ps)     Hold     Overflow DRC    Area
====== =========== ============ ========= ============ ======== ======== ====== =================
T01    gemm_tile   placement    -42.3     -45.9        -38.8    ..       ..     2,766 um2, 63.1%
T02    gemm_tile   placement    -0.9      -0.9         -38.7    ..       ..     2,738 um2, 62.5%
T03    gemm_tile   clock tree   -1.0      -2.1         9.3      ..       ..     3,013 um2, 69.2%
T04    gemm_tile   routing      -8.9      -106.7       7.9      0        0      3,015 um2, 69.3%
T05    gemm_tile   final        -17.7     -17.7        5.5      0        196    3,015 um2, 69.3%
T06    gemm_tile   final        +8.0      0            6.4      0        204    69.5%
E01    gemm_engine global place -4,379    -9,044,126   ..       ..       ..     ..
E02    gemm_engine global place -738.9    -144,875     ..       ..       ..     ..
E03    gemm_engine placement    -83.2     -1,995.5     10.0     ..       ..     297 x 363 um
E04    gemm_engine placement    -83.3     -611.8       10.0     ..       ..     297 x 363 um
E05    gemm_engine placement    -32.3     -604.3       10.0     ..       ..     297 x 363 um
E06    gemm_engine placement    -6.4      -43.6        10.1     ..       ..     297 x 363 um
E07    gemm_engine placement    -6.4      -43.6        10.1     ..       ..     clean checkout af78f0a
C01    gemm_engine clock tree   -128.4    -7,496       ..       ..       ..     E05 placement
C05    gemm_engine clock tree   -927      ..           -120.9   ..       ..     E06 placement
E08    gemm_engine placement    -4.3      -43.6        10.0     ..       ..     297 x 376 um
C08    gemm_engine clock tree   -82.1     -8,322.5     -58.4    ..       ..     E08 placement
R03    gemm_engine routing      -171.5    -44,610      -58.5    ..       40,161 three detailed passes
R03    gemm_engine final        -202.5    -37,100      -42.9    ..       29,864 extracted, 77.3%
E09    gemm_engine placement    -3.6      -24.0        ..       ..       ..     297 x 385 um
C09    gemm_engine clock tree   -86.8     -8,192.2     -39.8    ..       ..     E09 placement
E10    gemm_engine placement    -10.3     -78.6        9.2      ..       ..     297 x 385 um
C10    gemm_engine clock tree   -95.3     -7,996.7     -34.8    ..       ..     E10 placement
R04    gemm_engine routing      -149.8    -46,138      -87.7    1,152    3,444  three detailed passes
R04    gemm_engine final        -293.3    -75,962      -64.2    ..       3,730  extracted, 75.3%
X02    gemm_engine ECO routing  -92.7     -2,842       -78.1    1,857    10,519 ECO on R04, own estimate
R04e   gemm_engine final        -173.1    -24,515      -102.6   ..       10,667 extracted, 75.7%
E11    gemm_engine placement    -9.5      -26.8        9.2      ..       ..     297 x 385 um
C11    gemm_engine clock tree   -75.9     -10,702      2.6      ..       ..     E11 placement
R05    gemm_engine routing      -349.5    -150,168     -192.8   1,161    1,909  three detailed passes, extracted
R05e   gemm_engine final        -342.4    -64,216      -53.1    1,164    1,571  ECO on R05, extracted, 75.6%
C12    gemm_engine clock tree   -86.2     -14,326      5.1      ..       ..     E11, tree by region
C13    gemm_engine clock tree   -86.4     -14,328      5.1      ..       ..     C12 with scan heads
R07    gemm_engine routing      -189.4    -36,564      -77.7    479      1,690  three passes, placement RC
R07e   gemm_engine final        -251.2    -33,975      -57.0    94       1,401  ECO on R07, extracted, 75.6%
E13a   gemm_engine placement    -291.2    -3,408.9     8.3      ..       ..     pass counter to the placer
E13    gemm_engine placement    -9.5      -26.8        9.2      ..       ..     synchronizer links
C14    gemm_engine clock tree   -79.6     -14,094      -0.3     ..       ..     E13, committed tree
C14b   gemm_engine clock tree   -80.4     -10,884      1.6      ..       ..     E13, branches buffered
C14d   gemm_engine clock tree   -68.6     -3,552       8.3      ..       ..     C14b with root buffer
R08    gemm_engine routing      -118.5    -22,448      -68.6    135      1,417  three passes, placement RC
R08e   gemm_engine final        -108.9    -10,238      -53.5    78       10     ECO on R08, extracted, 75.5%
E14    gemm_engine final        -86.7     ..           -71.9    75       7      ECO of c2f8095 on R08, drop guides, 75.5%
E14b   gemm_engine final        -500.3    ..           ..       308      ..     E14 with M3 and M5 in the spine
T07    gemm_tile   final        +8.0      0            6.4      ..       ..     rebuild on a new machine, as T06
E15    gemm_engine placement    -32.9     -50.5        ..       ..       ..     rebuild, 297 x 385 um
C15    gemm_engine clock tree   -102.8    -6,047.8     -5.5     ..       ..     E15 placement
R09    gemm_engine routing      -130.8    -19,616.6    -54.0    ..       1,238  three passes, placement RC
R09e   gemm_engine final        -113.4    -19,637.0    -34.4    ..       44     ECO on R09, extracted, 75.5%
T08    gemm_tile   final        +8.0      0            6.4      ..       ..     make build from 1f61fec, as T07
E16    gemm_engine placement    -6.9      -59.4        8.9      ..       ..     make build from 1f61fec
C16    gemm_engine clock tree   -53.5     -3,002.4     -5.7     ..       ..     E16 placement
R13    gemm_engine routing      -107.6    -25,541.8    -63.6    ..       1,300  C16 tree
R13e   gemm_engine ECO          -68.8     -9,324.8     -12.2    ..       79     own estimate, hold worst of SS, FF
R13c   gemm_engine closing ECO  -108.3    -6,188.5     0.0      ..       0      own estimate, hold worst of SS, FF
R13f   gemm_engine final        -71.8     -2,431.3     -5.0     ..       2      fix stage, hold -26.4 at SS, 75.8%
R14    gemm_engine final        -50.3     -862.7       -6.2     ..       0      mend stage on a rerun of R13f's fix, 75.8%
T09    gemm_tile   final        +8.0      0            6.4      ..       ..     make -k signoff from 2978f0a, as T08
E17    gemm_engine placement    -4.1      -18.8        10.0     ..       ..     make -k signoff from 2978f0a
C17    gemm_engine clock tree   -51.2     -7,004.5     -6.8     ..       ..     E17 placement
R15    gemm_engine final        -72.4     -3,646.9     -12.7    ..       0      make -k signoff, hold -19.8 at SS, 75.8%
T10    gemm_tile   final        +10.4     0            6.1      ..       259    make from 970bd7d, 69.4%
E18    gemm_engine placement    -43.7     -10,912.6    9.4      ..       ..     make from 970bd7d, T10's views
C18    gemm_engine clock tree   -66.9     -41,658.0    ..       ..       ..     E18 placement
R16g   gemm_engine route        -273.8    -110,845.8   -63.0    ..       1,149  C18, hold -19.3 at SS, 75.1%
R16e   gemm_engine ECO          -146.0    -60,108.7    -7.1     ..       74     on R16g, own estimate
R16c   gemm_engine closing ECO  -79.1     -7,033.3     0.0      ..       0      on R16e, own estimate
R16f   gemm_engine fix stage    -90.6     -23,270.6    -2.9     ..       0      on R16c, after its route
R16    gemm_engine final        -87.9     -8,965.8     -2.2     ..       220    make from 26dd866, hold -3.8 at SS, 75.8%
====== =========== ============ ========= ============ ======== ======== ====== =================

Function runs are listed in the following table.

====== ============ ==================================================== ===========================
Run    Check        Result                                               Record
====== ============ ==================================================== ===========================
B01    bench        workload fails, rows per cycle 0.8357                bench-throughput.rst
B02    bench        11 of 11 runs pass, rows per cycle 1.0               bench-throughput.rst
M01    mutants      cannot run, runs fail on the netlist form of the RTL mutants-slot-table.rst
M02    mutants      engine 27 of 30 and 20 of 20, tile passes            mutants-slot-table.rst
S01    gemm_tile    full sign-off on T05, fails slack, electrical, recor d tile-signoff.rst
S02    gemm_tile    full sign-off on T06, every check passes but record  tile-signoff.rst
S03    gemm_tile    full sign-off on T06 with --record at 641c5db, every tile-signoff.rst
                    check passes, record open only on its pending row
S04    gemm_tile    full sign-off on T06 at bf2c17a: SIGNOFF PASS        tile-signoff.rst
M03    mutants      engine 26 of 30 and 20 of 20 on a7cbe71 with the     verification.rst, section 8
                    drain-rate check (build/signoff-mut)
K01    scan_shift   tile T06: 4 chains pass; engine C05: 16 chains pass  engine-clock-tree.rst
F01    flat_timing  development run on the placed engine, no engine      README.md, own checks
                    parasitics: views 23 to 48 ps from flat, fails
F02    flat_timing  development run on clock tree C05, no engine wire    engine-clock-tree.rst
                    parasitics: views 26 to 54 ps from flat, engine skew
                    147 ps at SS, fails
P01    gemm_engine  early sign-off on the C05 database (ideal clocks, no index.rst
                    parasitics): lock, placement, exceptions,
                    constrained and sdc pass
G01    gemm_engine  global route alone on C05, five congestion           engine-clock-tree.rst
                    iterations: stopped after 55 minutes, no figure
G02    gemm_engine  global route alone on C05 without the clock nets'    engine-routing.rst
                    rules: 148,403 overflows in 78 s
G03    gemm_engine  global route alone on E08: 76,223 overflows with M7  engine-routing.rst
                    on top, 3,569 with M8 at no capacity
C06    gemm_engine  scripted tile and SRAM branches and leaf balance,    engine-clock-tree.rst
                    development runs on the E07 placement
C07    gemm_engine  tree on E08, 90th-percentile target: registers 569   engine-clock-tree.rst
                    to 638 ps; repairs stopped with EST-0104
R01    gemm_engine  routing on C08, unbounded detailed route: 74,064     engine-routing.rst
                    and 47,943 violations after two passes, stopped
R02    gemm_engine  routing on C08 bounded at four passes: ended         engine-routing.rst
                    without a message in the third, no database
S05    gemm_engine  sign-off on R03 in three parts (logic, layout,       engine-routing.rst
                    timing, project; decks; function): fails routing,
                    parasitics, electrical, slack, clocks, ir, lvs,
                    structure, equiv, rtl; 18 checks pass
K02    scan_shift   engine R03: 16 chains pass                           engine-routing.rst
F03    flat_timing  routed engine R03: views up to 186.5 ps from flat,   engine-routing.rst
                    fails; clock part stopped on an SDC error
F04    flat_timing  clock part on R03 after the SDC fix: engine          engine-corner.rst
                    insertion up to 711.4 ps, skew 118.2 ps at SS, fails
I01    gemm_engine  static IR of eight grids on the E09 floorplan,       engine-corner.rst
                    macro powers of S05: 3.12% to 1.24%
G04    gemm_engine  global route alone on E09: 8,830 overflows with two  engine-corner.rst
                    iterations, 865 with twenty
R04a   gemm_engine  route stage on C09: EST-0104 in the clock balance,   engine-corner.rst
                    global route -1,878 ps, no database
S06    gemm_engine  sign-off on R04 in four parts: ir, structure and     engine-corner.rst
                    16 more pass; routing, lvs, parasitics, slack,
                    clocks, electrical, equiv, rtl open; drc not run
K03    scan_shift   engine R04: 16 chains pass                           engine-corner.rst
F05    flat_timing  routed engine R04: views up to 176.8 ps from flat,   engine-corner.rst
                    insertion up to 753.5 ps, skew 166.5 ps, fails
X01    gemm_engine  ECO on R04 with an incremental global route: 1.99    engine-eco.rst
                    million violations at 70% of the first detailed
                    pass, stopped
D01    gemm_engine  one detailed pass on the unchanged R04: wires kept,  engine-eco.rst
                    3,030 violations
X02a   gemm_engine  ECO on R04 with hold before setup: sizing took hold  engine-eco.rst
                    back to -62.4 ps, stopped at global route
K04    scan_shift   engine R04e: 16 chains pass                          engine-eco.rst
F06    flat_timing  R04e: views up to 172.4 ps from flat, insertion up   engine-eco.rst
                    to 736.0 ps, skew 171.2 ps, fails
S07    gemm_engine  full sign-off on R04e in one run with --record: 19   engine-eco.rst
                    pass; routing, drc, lvs, slack, clocks, electrical,
                    equiv, rtl, parasitics open; goals and record failed
                    only on their stale pending rows
S08    gemm_engine  slack, clocks and routing on R05e: setup -341.1 ps   engine-eco.rst
                    at SS, hold -53.1 ps at FF, 1,349 rule markers
S09    gemm_engine  equiv and rtl on R05e with the tiles' column-0       engine-regions.rst
                    scan_in pins held at 0 in functional mode: every
                    item passes, nothing undecided
K05    scan_shift   engine tree C12a with seven lockup latches: 16       engine-regions.rst
                    chains pass
K06    scan_shift   lockup bad case on C13: chain 8 fails, as it must    engine-regions.rst
K07    scan_shift   engine R07e with seven lockups: 16 chains pass       engine-regions.rst
A01    abutted_nets engine R07e: 5,572 unwired nets, all abutted pairs     engine-regions.rst
F07    flat_timing  clock part on R07e: skew 91.2, 82.4 and 84.3 ps at    engine-regions.rst
                    SS, TT and FF; insertion 745.7 ps at SS, fails
S11    gemm_engine  20 checks on R07e: 11 pass; routing (973 markers),   engine-regions.rst
                    lvs (37 shorts), slack, clocks, electrical,
                    parasitics, crossings and exceptions fail
S10    gemm_tile    make signoff from a clean clone of 2b46b60: SIGNOFF  engine-regions.rst
                    PASS (26 checks pass)
X03    gemm_engine  ECO hold repair on a copy of R07 with                engine-regions.rst
                    -allow_setup_violations: hold +15.0 ps, setup
                    -263.7 ps
X04    gemm_engine  ECO on R07 with two repeaters on each vector bus     engine-regions.rst
                    wire: 16,988 global-route overflows in the spine,
                    90,145 violations after the first detailed pass,
                    stopped
X05    gemm_engine  exceptions alone on R07e with the shift SDC's false  engine-root.rst
                    path written -to the 18 crossing D pins: passes
X06    gemm_engine  two-corner ECO on a copy of R07, to its repairs:     engine-root.rst
                    setup -67.2 ps, hold -31.1 ps, stopped before route
S12    gemm_engine  full sign-off on R08e with --record: 20 pass;        engine-root.rst
                    routing (14 markers), drc (2 of one rule), lvs (1
                    short), slack, clocks, electrical, parasitics open;
                    crossings and exceptions fail on stale pending rows
K08    scan_shift   engine R08e with seven lockups: 16 chains pass       engine-root.rst
A02    abutted_nets engine R08e: 5,572 unwired nets, all abutted pairs     engine-root.rst
F08    flat_timing  clock part on R08e: insertion 736.5 ps and skew      engine-root.rst
                    163.1 ps at SS, skew 105.2 ps at TT, fails
F09    flat_timing  timing part on R08e: views up to 133.2 ps from flat  engine-root.rst
                    at SS, 112.8 ps at TT, 87.5 ps at FF, fails
X07    gemm_engine  ECO on a copy of R08 with a second balance round     engine-root.rst
                    and the clock wires kept: 116,747 violations after
                    the first detailed pass, DRT-0206, no database
S13    gemm_engine  routing, lvs, parasitics, electrical and clocks on    engine-close.rst
                    E14 (--only): parasitics pass; 8 routing markers,
                    one LVS short, bus slew 1.44 ns, port skew 75.0 ps
                    at FF
A03    abutted_nets engine E14 with wired abutted pins: 5,572 wired       engine-close.rst
                    pairs, no unwired net, passes; bad case fails
X08    gemm_engine  hold repair on R08e's ECO database with an           engine-close.rst
                    incremental global route: 686,558 violations at a
                    fifth of the first detailed pass, stopped
X09    gemm_engine  as X08 with guide boxes in place of the global       engine-close.rst
                    route: 683,310 violations, stopped
E14c   gemm_engine  closing ECO on E14 to its repairs (setup -58.6 ps,    engine-close.rst
                    hold -67.3 ps estimated); stopped in its detailed
                    route when the machine was replaced, no database
S14    gemm_tile    full sign-off on T07 (rebuild on a new machine):     engine-rebuild.rst
                    SIGNOFF PASS, 27 checks pass, figures of S04
S15    gemm_engine  full sign-off on R09e with --record: SIGNOFF OPEN,   engine-rebuild.rst
                    23 pass; routing (48 M6 markers, 18 V6 shorts), drc
                    (4 of M6.AUX.3), lvs (1 short), slack, clocks (pin
                    slew 75.2 ps at TT), electrical open; parasitics and
                    port skew pass
K09    scan_shift   engine R09e with seven lockups: 16 chains pass       engine-rebuild.rst
A04    abutted_nets engine R09e: no unwired net, 5,572 wired pairs,      engine-rebuild.rst
                    passes; bad case fails
F10    flat_timing  timing part on R09e: views up to 135.9 ps from flat  engine-rebuild.rst
                    at SS, 108.1 ps at TT, 82.7 ps at FF, fails
F11    flat_timing  clock part on R09e: insertion 677.7 ps at SS, fails; engine-rebuild.rst
                    skew 94.8, 60.0 and 73.6 ps pass
R09c   gemm_engine  closing ECO on a copy of R09e's ECO database, to     engine-rebuild.rst
                    its repairs: setup -74.0 ps, hold -1.9 ps estimated
                    after 631 delay cells; route not read
HX     gemm_engine  hold buffers on failing setup paths taken out of     engine-bus.rst
                    R09e's ECO database, timing only: setup -98.3 ps,
                    hold -26.4 ps after 927 delay cells; not kept
R09d   gemm_engine  closing ECO with HX's step: setup -73.6 ps, hold     engine-bus.rst
                    -17.9 ps estimated; stopped in its global route
R09c   gemm_engine  closing ECO routed again in full: 32 detailed-route  engine-bus.rst
                    violations, final -86.9 ps SS, +58.0 ps TT, hold
                    -27.7 ps FF
S16    gemm_engine  routing, lvs, slack, clocks, electrical and          engine-bus.rst
                    parasitics on R09c (--only): 38 M6 markers, one LVS
                    short, bus slew 1.44 ns, port skew 46.9 ps at FF
R09f   gemm_engine  closing ECO with guides for the 517 crossing nets    engine-bus.rst
                    and two leaf splits: 9 detailed-route violations,
                    final -127.3 ps SS, -40.1 ps TT, hold -30.8 ps SS
S17    gemm_engine  routing, lvs, slack, clocks and electrical on R09f   engine-bus.rst
                    (--only): 9 markers, none on the bus, one LVS short,
                    bus slew 0.749 ns, clock-pin slew 67.5 ps at TT
R09g   gemm_engine  R09f with V6 blockages at the tile edges: the same   engine-bus.rst
                    route and figures, 11 violations; blockages removed
R09h   gemm_engine  R09f with guides for the bus alone: 6 violations,    engine-bus.rst
                    final -124.3 ps SS, -43.3 ps TT; not kept
R10a   gemm_engine  closing ECO with one BUFx12f a bus wire in the       engine-repeaters.rst
                    spine, reached on the tiles' M6 in detail: 0
                    detailed-route violations, final -103.8 ps SS, -13.9
                    ps TT, hold -32.3 ps FF
S18    gemm_engine  routing, lvs, slack, clocks, electrical and macros   engine-repeaters.rst
                    on R10a (--only): routing and lvs pass, macros fail
                    on the unused master, bus slew 0.41 ns
R10b   gemm_engine  R10a with setup repair by buffers and cloning: -81.6 engine-repeaters.rst
                    ps in its repairs; stopped
R10c   gemm_engine  R10a with three quarters of each M6 row: stopped in  engine-repeaters.rst
                    its second detailed pass
R10a2  gemm_engine  R10a's finish stage again, unused tile library       engine-repeaters.rst
                    removed: the committed layout
S19    gemm_engine  full sign-off of R10a2: FAIL on three emptied        engine-repeaters.rst
                    pending rows (routing, drc, lvs) and the record;
                    23 checks pass; slack, clocks, electrical open
S20    gemm_engine  placement, routing, slack, power, exceptions,        engine-repeaters.rst
                    constrained, size and bench on R10a2 with --record
R10d   gemm_engine  two repeaters a wire, trunk guides, slew repair: 38  engine-repeaters.rst
                    detailed-route violations, final -504.8 ps SS; not
                    kept
F12    flat_timing  timing part on R10a: views up to 135.7 ps from flat  engine-repeaters.rst
                    at SS, 96.8 ps at TT, 73.8 ps at FF, fails
S21    gemm_engine  electrical on R10d (--only): 35 pins over, the bus   engine-repeaters.rst
                    at 0.333 ns, a hold buffer's net at 1.22 ns
F13    flat_timing  clock part on R10a: insertion 688.9 ps at SS and     engine-repeaters.rst
                    skew 140.8, 123.4 and 127.3 ps, fail
A05    abutted_nets engine R10a: no unwired net, 5,572 wired pairs,      engine-repeaters.rst
                    passes
K10    scan_shift   engine R10a: 16 chains pass                          engine-repeaters.rst
L01    floorplan    engine placement of R09: spine_crossings fails,      engine-repeaters.rst
                    1,206 connections, the test_mode tree in the spine
R10e   gemm_engine  closing ECO with an M7 spacing rule on the bus:      engine-fix.rst
                    GRT-0229 in the global route; stopped
R11a   gemm_engine  fix stage on R10a keeping untouched wires: 1,967,850 engine-fix.rst
                    violations at 80% of the first detailed pass;
                    stopped
R11b   gemm_engine  fix stage with port balance, setup and hold repair   engine-fix.rst
                    and the bus spacing rule: stopped in its first
                    detailed pass
R11c   gemm_engine  fix stage with port balance, setup and hold repair:  engine-fix.rst
                    final -120.1 ps SS, hold -28.6 ps SS, -9.6 ps FF;
                    not kept
R11d   gemm_engine  fix stage with the repairs alone: final -129.8 ps SS engine-fix.rst
                    at tok_slot[1], TNS -3,965.7 ps, 0 violations
S22    gemm_engine  routing, lvs, slack, clocks, electrical and macros   engine-fix.rst
                    on R11d (--only): 61 slew pins (60 bus), port skew
                    at SS passes
R11e   gemm_engine  R11d with nets short of setup left out of the slew   engine-fix.rst
                    repair: final -82.3 ps SS, +12.0 ps TT, +67.9 ps FF,
                    hold -29.0 ps FF; the committed layout
S23    gemm_engine  full sign-off of R11e with --record: SIGNOFF OPEN,   engine-fix.rst
                    26 checks pass (drc, lvs, routing among them);
                    slack, clocks, electrical open
F14    flat_timing  timing part on R11e: views up to 115.6 ps from flat  engine-fix.rst
                    at SS, 95.6 ps at TT, 74.0 ps at FF, fails
F15    flat_timing  clock part on R11e: insertion 686.2 ps and skew      engine-fix.rst
                    123.7 ps at SS fail; skew 78.9 ps TT, 72.0 ps FF
A06    abutted_nets engine R11e: no unwired net, 5,572 wired pairs,      engine-fix.rst
                    passes
K11    scan_shift   engine R11e: 16 chains pass                          engine-fix.rst
R12a   gemm_engine  fix stage with delay cell swaps and the stock sizing engine-fix-repairs.rst
                    repair: GRT-0703 after its first move, -181.8 ps in
                    the stage; stopped
R12b   gemm_engine  swaps, delay cells at register pins, a far clock     engine-fix-repairs.rst
                    pin's buffer, late port leaves: final -85.4 ps SS,
                    hold -34.5 ps SS
S24    gemm_engine  clocks on R12b (--only): every item passes, port     engine-fix-repairs.rst
                    skew 41.3 ps at FF
R12c   gemm_engine  R12b with the stage's own sizing: final -79.2 ps SS, engine-fix-repairs.rst
                    TNS -1,238.1 ps, hold -34.1 ps SS
R12d   gemm_engine  R12c with tile margin, register-only delay cells,    engine-fix-repairs.rst
                    capture trims: final -77.7 ps SS, TT passes, hold
                    -23.8 ps SS, -9.3 ps FF; the committed layout
R12e   gemm_engine  R12d without the late port leaves: final -78.6 ps    engine-fix-repairs.rst
                    SS, hold -25.1 ps SS, -4.3 ps FF
S25    gemm_engine  full sign-off of R12d with --record: SIGNOFF OPEN,   engine-fix-repairs.rst
                    26 checks pass; slack, clocks (port skew 45.0 ps at
                    FF), electrical open
F16    flat_timing  timing part on R12d: views up to 115.6 ps from flat  engine-fix-repairs.rst
                    at SS, 95.6 ps at TT, 74.0 ps at FF, fails
F17    flat_timing  clock part on R12d: insertion 686.6 ps and skew      engine-fix-repairs.rst
                    123.8 ps at SS fail; skew 75.8 ps TT, 75.0 ps FF
A07    abutted_nets engine R12d: no unwired net, 5,572 wired pairs,      engine-fix-repairs.rst
                    passes
K12    scan_shift   engine R12d: 16 chains pass                          engine-fix-repairs.rst
B03    bench        registers on 90e0378 fails: a SHIFT write held over  engine-clean-build.rst
                    a drain completes 115 cycles after the next job's
                    token
B04    bench        1f61fec: design, bench (12 runs), coverage and       engine-clean-build.rst
                    mutants pass
S27    gemm_tile    full sign-off of T08: SIGNOFF PASS, 27 checks        engine-clean-build.rst
S28    gemm_engine  full sign-off of R13f with --record: SIGNOFF FAIL,   engine-clean-build.rst
                    25 checks pass; routing fails on two M3 spacing
                    markers; slack, clocks, electrical open
A08    abutted_nets engine R13f: no unwired net, 5,572 wired pairs,      engine-clean-build.rst
                    passes
K13    scan_shift   engine R13f: 16 chains pass                          engine-clean-build.rst
F18    flat_timing  timing part on R13f: views up to 114.6 ps from flat  engine-clean-build.rst
                    at SS, 97.8 ps at TT, 76.9 ps at FF, fails
F19    flat_timing  clock part on R13f: insertion 653.4 ps at SS fails;  engine-clean-build.rst
                    skew 92.6, 63.3 and 58.9 ps at SS, TT, FF
L02    floorplan    engine E16: fails spine_crossings (1,206) and        engine-clean-build.rst
                    scan_chains (475 to 491 flops)
S29    gemm_engine  full sign-off of R13f with item rows: SIGNOFF OPEN,  engine-mend.rst
                    25 checks pass; routing, slack, clocks, electrical
                    open
R14a   gemm_engine  mend stage on R13f's fix database: setup -44.7 ps,   engine-mend.rst
                    hold -5.9 ps before routing; detailed route keeping
                    the other wires stopped (checkConnectivity break)
S30    gemm_engine  full sign-off of R14 with --record: SIGNOFF OPEN,    engine-mend.rst
                    27 checks pass; slack and electrical open
A09    abutted_nets engine R14: no unwired net, 5,572 wired pairs,       engine-mend.rst
                    passes
K14    scan_shift   engine R14: 16 chains pass                           engine-mend.rst
F20    flat_timing  timing part on R14: views up to 114.6 ps from flat   engine-mend.rst
                    at SS, 97.8 ps at TT, 76.9 ps at FF, fails
F21    flat_timing  clock part on R14: insertion 654.4 ps at SS fails;   engine-mend.rst
                    skew 94.5, 66.0 and 60.6 ps at SS, TT, FF
S31    gemm_tile    full sign-off of T09 in make -k signoff: SIGNOFF     make-signoff.rst
                    PASS, 26 checks (lock not applicable outside the
                    working checkout)
S32    gemm_engine  full sign-off of R15 in make -k signoff: SIGNOFF     make-signoff.rst
                    FAIL, 25 checks pass; hold at SS and clock slew at
                    TT without a pending row, the output setup row over
                    nothing, setup off its record
S33    gemm_engine  full sign-off of R15 with --record and R15's pending make-signoff.rst
                    rows: SIGNOFF OPEN, 26 checks pass; slack, clocks,
                    electrical open
A10    abutted_nets engine R15: no unwired net, 5,572 wired pairs,       make-signoff.rst
                    passes
K15    scan_shift   tile 4 chains and engine R15 16 chains pass          make-signoff.rst
F22    flat_timing  timing part on R15: views up to 95.1 ps from flat at make-signoff.rst
                    SS, 76.1 ps at TT, 59.2 ps at FF, fails
F23    flat_timing  clock part on R15: insertion 669.3 ps and skew 108.5 make-signoff.rst
                    ps at SS fail; TT and FF pass
L03    floorplan    engine E17: fails spine_crossings (1,206) and        make-signoff.rst
                    scan_chains (475 to 491 flops)
N01    gemm_tile    route stage twice from one cts.odb at d024554: the   repeat.rst
                    databases part in the repairs, 58 instances by pin
                    access pattern index
N02    gemm_tile    pin_access again on N01's two databases: still       repeat.rst
                    differ; twice on one database: the same
N03    gemm_tile    N01 with the repairs on one thread: differ           repeat.rst
N04    gemm_tile    N01 with incremental global route and legalization   repeat.rst
                    on one thread: differ
N05    gemm_tile    N01 without address randomization: differ            repeat.rst
N06    gemm_tile    N01 on one thread from pin access on: differ         repeat.rst
N07    gemm_tile    N01's databases cleared of pin access, pin access    repeat.rst
                    and detailed route: the same DEF
N08    gemm_tile    route stage with pin access after the repairs: the   repeat.rst
                    same databases up to the detailed route
Q01    check_repeat tile route stage at d024554: fails (wires differ)    repeat.rst
Q02    check_repeat tile route stage at 537dbda: passes                  repeat.rst
Q03    check_repeat bad case tests/cases/repeat_bad.tcl: fails as it     repeat.rst
                    must
Q04    check_repeat tile tree stage at 537dbda: fails, three cells       repeat.rst
                    mirrored differently
Q05    check_repeat Q04 without optimize_mirroring: passes               repeat.rst
T10    gemm_tile    make in a clean clone of 970bd7d: place +0.1 ps,     repeat.rst
                    tree -1.6 ps, route +6.0 ps, final +10.4 ps, hold
                    +6.1 ps FF
Q06    check_repeat tile global placement at 970bd7d against the build:  repeat.rst
                    passes
Q07    check_repeat tile detailed placement at 970bd7d: passes           repeat.rst
Q08    check_repeat tile tree stage at 970bd7d: passes                   repeat.rst
Q09    check_repeat tile route stage at 970bd7d: passes                  repeat.rst
Q10    check_repeat tile finish stage at 970bd7d: passes                 repeat.rst
S34    gemm_tile    full sign-off of T10 with --record: SIGNOFF PASS, 26 repeat.rst
                    checks
E18    gemm_engine  placement from T10's views at 970bd7d: -43.7 ps, TNS repeat.rst
                    -10,912.6 ps, 56,245 cells
Q11    check_repeat engine global placement at 970bd7d against the       repeat.rst
                    build: passes
N09    gemm_engine  E18's detailed placement with optimize_mirroring:    repeat.rst
                    -37.9 ps, TNS -4,373.9 ps
Q12    check_repeat engine detailed placement at 970bd7d against the     repeat.rst
                    build: passes
Q13    check_repeat engine clock tree stage at 970bd7d against the       repeat.rst
                    build: passes
C18    gemm_engine  tree stages on E18: -66.9 ps, TNS -41,658.0 ps,      repeat.rst
                    64,344 cells
Q14    check_repeat engine tree repair stage at 970bd7d                  repeat.rst
                    against the build: passes
S35    gemm_tile    full sign-off of T10 rebuilt at 26dd866: SIGNOFF     repeat.rst
                    PASS, 27 checks, record 19 of 19
S36    gemm_engine  full sign-off of R16 with --record and R15's pending repeat.rst
                    rows: SIGNOFF FAIL, 26 checks pass; clocks fail on
                    R15's slew row over nothing; slack, electrical open
A11    abutted_nets engine R16: no unwired net, 5,572 wired pairs,       repeat.rst
                    passes
K16    scan_shift   tile 4 chains and engine R16 16 chains pass          repeat.rst
F24    flat_timing  timing part on R16: views up to 120.4 ps from flat   repeat.rst
                    at SS, 100.2 ps at TT, 77.2 ps at FF, fails
F25    flat_timing  clock part on R16: insertion 682.7 ps and skew 108.0 repeat.rst
                    ps at SS fail; TT and FF pass
L04    floorplan    engine E18: fails spine_crossings (1,206) and        repeat.rst
                    scan_chains (475 to 491 flops)
Q15    check_repeat tile route stage twice at 26dd866: passes            repeat.rst
S37    gemm_engine  full sign-off of R16 with R16's pending rows:        repeat.rst
                    SIGNOFF OPEN, 28 checks pass; slack, electrical open
Q16    check_repeat engine finish stage at 26dd866 against the build:    repeat.rst
                    passes
Q17    check_repeat engine mend stage at 26dd866 against the build:      repeat.rst
                    passes
====== ============ ==================================================== ===========================
