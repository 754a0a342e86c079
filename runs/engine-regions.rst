.. ---------------------------------------------------------------------------
.. engine-regions.rst : runs C12 to R07, register tree by region
.. ---------------------------------------------------------------------------

===========================================================
C12 to R07: register tree by region, lockups and scan heads
===========================================================

All runs here start from the E11 placement, which the committed flow builds,
and were made in a build folder of their own with eight threads.

1 Late branches of R05
======================

R05's worst setup path at SS (-341.1 ps, S08) ended at the pass control's
``drains_owed[0]`` in the west column. Its capture clock came through
``clkbuf_4_11__f_clk_regs``, a branch of the register tree over the tiles,
and a wire buffer whose input saw 229 ps of slew. The tree builder had
built one tree over all registers from the clock pin, so that branch
points of its upper levels lay over the array and their wires crossed the
tiles, where the router could not keep them straight: 16 leaves arrived
about 200 ps after the rest (835 to 858 ps), and R05's global route gave
1,000 of its 1,161 overflows to two such branches (``clknet_4_8`` and
``clknet_4_10``, 224 each) and to the leaf-slew splits below them (56 each).
The next 224 belonged to one scan link, from ``scan_in`` on the east edge to
the first flop of its chain in the west column, which also left 181
detailed-route violations, most of them M6 shorts over the tiles.

2 Register tree by region (C12)
===============================

``flow/engine_clock_tree.tcl`` now gives each region that holds registers
a root buffer at its sinks' centre: the west column (1,308 sinks), the
north band (555) and the south band (1,969), clock gates included. A chain
of BUFx16f buffers at most 60 um apart feeds each root from the clock pin,
along the south edge and up the west column, or up the spine to the north
band. The tree builder is then given the region nets, the clock gates'
output nets and ``pclk`` (``-clk_nets``), so it builds each tree inside its
region.

In a first trial (C12a) the south root, 40 um from the pin, was delayed by
ten buffers to the others' mean arrival at SS. The regions then agreed
within 2 ps at SS, but at FF the south came 22 to 27 ps ahead (register
means 356.6 ps against 378.2 and 383.3 ps), since the chain of buffers
speeds up more at FF than the feeds' stages, and hold at FF fell to
-43.9 ps on input ports whose budgets count from a south register. The
committed stage gives every feed the length of the longest (366.3 um): a
shorter feed first runs out east along the south edge and back. The regions
then needed at most two lift buffers and agreed within 2 ps at SS and 9 ps
at FF (C12).

The leaves behind one clock gate now share the trims that all of them
need, in front of the gate. A leaf-slew group that took in a register
133 um from the rest (145 ps of slew at SS in C12a) is cut where two sinks
in strip order lie more than 20 um apart.

====================== ============ ============ ============
Figure (tree stage)    C11          C12a         C12
====================== ============ ============ ============
Setup WNS at SS        -75.9 ps     -78.4 ps     -86.2 ps
Hold WNS at SS, FF     +10.1, +2.6  -41.5, -43.9 +10.2, +5.1
Clock slew at SS       56.0 ps      145.2 ps     56.0 ps
Clock insertion at SS  359.9-565.7  359.6-597.1  366.1-616.0
Trims at the balance   3,484        2,244        2,309
Clock buffers          4,343        3,016        3,090
====================== ============ ============ ============

The worst setup paths of C12 are the accumulators' read-and-add paths
(``g_acc[15].sum[63]``), as in C11. The insertion rises by about 50 ps,
since the feeds add seven stages ahead of each region's own tree.

3 Scan lockups and heads
========================

The same stage adds a DLLx1 latch, open while the launching clock is low,
where a chain passes between a ``pclk`` register and a ``clk`` register:
seven such links, five from ``pclk`` to ``clk``. On C12a the shift
simulation passes all 16 chains through them (K05), with
``scripts/scan_shift.py`` now tracing through a latch as through a buffer.
The simulation is zero-delay, so it shows the chains' order and not the
latches' timing, which the shift mode's hold check judges. Its new bad case,
``tests/cases/scan_shift_lockup_bad.tcl``, feeds the first lockup latch from
its launching flop's D net; on C13 the check then failed chain 8 ("ends at
net ``_01224_`` after 24 flops") and passed the other 15 (K06). The shift
SDC leaves the functional crossings from ``pclk`` to ``clk`` without a hold
check where they end on a scan flop's D pin, which captures nothing in
shift; on R05e this took the request synchronizer's D path (-495.7 ps) out
and left the scan links on SI pins timed.

Two chains (4 and 5) have their ``scan_in`` pin on the east edge beside the
tiles and their first flop in the west column. Their heads are rebuilt as
chains of BUFx4f buffers at most 60 um apart, along the east channel to the
nearer band, along the band and down the west column (416.1 and 544.0 um).

4 Equivalence (S09)
===================

``equiv`` and ``rtl`` on R05e, run alone (``--only equiv,rtl``), pass every
item once the tiles' column-0 ``scan_in`` pins are held at 0 in functional
mode under ``[[inserted]]``: stitching feeds them from the engine's own scan
flops, while the RTL ties them to the ``scan_in`` port, and a tile reads
them only while its ``scan_en_in`` is 1. No point is left undecided.

5 Leaf-slew splits on tile pins
===============================

C13's global route (the route stage of R07) left 475 overflows against
R05's 1,161, but 445 of them lay on eight nets ``clock_split_16`` to
``clock_split_23``. The tree stage's leaf-slew split took every clock pin
over 70 ps of slew at SS, the tiles' pins included: a tile pin became a
group of its own, whose buffer, placed at the pin inside the tile, was
legalized into the west column or the spine (``clock_split_16`` at x =
24.4 um for the pin of ``u_tile_r1c0`` at x = 59.7 um). The drop then ran
to that buffer and a second wire crossed the tile sideways to the pin. R05
had eight such nets as well (448 overflows). The tree stage now leaves the
tiles' and SRAMs' pins on their branches.

For databases built before that, the ECO takes such buffers off and puts
each pin back on its drop. The drop's routed wire no longer holds, so the
extracted file is read again without the drop nets, over placement's
estimate of their new wires (``flow/spef_pins.py`` drops them). On R05's
routed database 16 split buffers came off, and the tile pins read
(``r0c0``, ``r1c0``, ``r1c1``, ``r2c0``, ``r2c3``) arrived at 385.2 to
391.6 ps at SS, against 463.0 to 552.9 ps behind the splits.

6 Vector bus (X04)
==================

Placement keeps the vector bus's 513 wires unbuffered, driven by an INVx4
beside each first-stage flop, planned on M7 over the tile edges. On R05e
the router laid one of them, ``north_data[372]``, 293.6 um on M3 in the
spine out of 321.0 um, and sign-off read 1.45 ns of slew at its second
stage (S07). A trial ECO on R07 (X04) gave each net whose pins lie within
60 um of the spine's centre line and which spans more than 200 um two
BUFx4f repeaters in the spine, at its thirds, after the repairs: 515 nets,
the bus's 513 and two more. The 1,030 repeaters legalized with at most
11.1 um of movement (on R05's database), but the ECO's global route then
left 16,988 overflows, most of them in the spine between y = 100 and
300 um, and its first detailed pass 90,145 violations, against 1,164 and
18,100 in the ECO on R05 without them. X04 was stopped there, and the ECO
stage leaves the bus unrepeated. The bus needs a floorplan answer: a wider
spine, or a layer that the router keeps for it.

7 Clean checkout (S10)
======================

``make signoff`` from a clean clone of commit 2b46b60, with four threads,
rebuilt the tile to GDS and its views and ran its full sign-off: SIGNOFF
PASS (26 checks pass; lock and seven others not applicable). Its tile views
differ slightly from those of T06, which was built in a folder that was not
clean (area 3,026.3 against 3,026.9 um2 in the SS view). The engine's
stages followed in the same run: its placement read -26.4 ps at SS against
E11's -9.5 ps, and its tree -103.9 ps against C11's -75.9 ps. Its route stage
ended with 1,829 detailed-route violations, and the run was stopped in the
ECO stage to give the machine to R07e.

8 Routing of C13 (R07)
======================

The route stage on C13, with the committed route script, eight threads:

================================== ===================== =====================
Figure                             R05                   R07
================================== ===================== =====================
Global-route overflows             1,161                 479
Overflows on tile-pin splits       448                   445
Detailed-route violations by pass  18,256, 2,843, 1,909  16,208, 2,608, 1,690
Register arrivals at global route  637.9 ps mean         635.7 ps mean, 609.4
                                                         to 695.3 ps
================================== ===================== =====================

The stage's report, with placement parasitics after the detailed route,
gives setup -189.4 ps at SS and hold -77.7 ps at FF. Of the 1,690
violations, 485 are shorts and spacing against the supply nets, about 160
lie on the eight tile-pin splits and about 300 on the scan enable tree's
leaf nets in the south band, which holds most of the rest (y below 75 um).
The rows over the middle of the array, where R05's register tree crossed
the tiles, now hold few.

9 ECO on R07
============

The ECO stage of commit f184f27 on R07 (X04, ten threads), to the end of
its repairs:

========================== =========== ============ =========== ============
Step (ECO's own estimate)  Setup WNS   Setup TNS    Hold WNS    Hold TNS
========================== =========== ============ =========== ============
R07 extracted              -160.9      -44,940      -58.0       -20,852
16 tile-pin splits off     -161.0      -38,109      -58.0       -18,844
2,137 trims on 520 leaves  -135.2      -34,237      -40.2       -5,462
setup by sizing            -91.2       -2,517       -79.3       -14,499
hold, 15 ps margin         -91.2       -12,148      -45.0       -9,229
========================== =========== ============ =========== ============

Against R05 (setup -349.5 ps, hold -192.8 ps extracted), the regions took
188.6 ps off the worst setup path and 134.8 ps off the worst hold. The
register leaves lay from 588.5 to 707.8 ps at SS, and the 90th-percentile
target was 691.8 ps, so the trims (2,137 against 874 on R05) lift most
leaves by up to 100 ps. The tile pins' splits came off as section 5
describes, and the spine repeaters went onto 515 nets, the vector bus's
513 and two more that met the same test.

The hold repair inserted only 24 buffers and stopped with RSZ-0064. Its
worst endpoints are the loader's entry registers, fed from the ``wl_tdata``
ports. A trial on a copy of R07 (X03) repaired hold there with
``-allow_setup_violations``: 910 buffers took hold to +15.0 ps, but setup
fell to -263.7 ps (TNS -130.3 ns), so those paths are short and long at
once. The cause lies in the clock, at FF: the port budgets count from a
south register, whose leaf is reached through eight trims at 9 ps each at
FF, while the loader's entry registers hang from the west region's tree,
whose root buffer drives a wire of 81.4 ps at FF and whose first feed stage
takes 70.9 ps. Balanced with trims at SS, the wire-heavy west region comes
about 100 ps after the south at FF (480.5 against 375.4 ps on the worst
path). Wire-dominated stages scale less from SS to FF than the trims'
cells, so a balance at one corner leaves skew at the other. The next step
is a tree whose stages carry short wires in every region (a wire limit on
the feeds and the regions' upper levels, about 60 um), so that all
branches scale alike, and a balance that reads both corners.

10 Final database of the ECO on R07 (R07e)
==========================================

With the spine repeaters taken out again (commit 96e4421), the ECO ran on
R07 to the end with eleven threads; its steps up to the hold repair gave
the figures of section 9 again. Its global route left 94 overflows
(R05e's ECO: 1,164), and its detailed route 16,733, 2,424 and 1,401
violations over its three passes (R05e: 18,100, 2,621 and 1,771). The
finish stage then gave, extracted:

====== =========== =========== ========== =========== ============
Corner Setup WNS   Setup TNS   Hold WNS   Hold TNS    Clock slew
====== =========== =========== ========== =========== ============
SS     -251.2 ps   -34.0 ns    -19.5 ps   -0.2 ns     92.4 ps
TT     -120.7 ps   -0.1 ns     -30.2 ps   -0.2 ns     86.4 ps
FF     -36.1 ps    0           -57.0 ps   -3.3 ns     83.9 ps
====== =========== =========== ========== =========== ============

against R05e's -342.4 ps and -64.2 ns of setup at SS and -53.1 ps of hold
at FF, with 1,226 rule markers against 1,571, 15.5% SLVT and 75.6%
utilization. The worst setup endpoint at SS is a single one,
``u_config.response_data[10]`` (-251.2 ps); the next are the accumulators'
sums (``g_acc[9].sum[63]``, -139.0 ps) and the loader's entries
(-134.4 ps). The worst hold endpoints at FF are the loader's entries, as
section 9 foresaw. Of the 1,401 routing violations, 389 lie against the
supply nets, and most of the rest in the south band (y below 75 um) and
the loader's corner; the rows over the array are nearly clean.

11 Sign-off on R07e (S11)
=========================

One run of 20 checks on R07e (``--only``, eight jobs, 22 minutes, from a
copy of the configuration that names R07e's database and GDS, so the
pending list did not apply and open items show as failures). It passes
lock, size, placement, structure (the lockup latches under ``[[allow]]``),
equiv, rtl, corners, grid, macros, constrained and sdc. It fails:

* routing: 973 rule markers (R04e in S07: 10,204), most of them cut and
  metal spacing in the south band and against the supply nets;
* lvs: 37 shorts (R04e: 137), VDD to VSS among them;
* slack: setup -251.2 ps at SS on one path, ``status_passes[10]`` to
  ``u_config.response_data[10]``, 1,109 endpoints at SS; hold -54.2 ps at
  FF from the ``wl_tdata`` ports to the loader's entries (228 endpoints).
  Shift mode is no worse than functional mode: the lockups took the
  -515.7 ps of R04e's scan links away;
* clocks: port registers up to 57.2 ps from the mean at FF against a limit
  of 41.7 ps (56 of 2,527; R04e: 75.9 ps, 118), and clock slew 86.4 ps at TT
  at 11 pins (limit 60 ps);
* electrical: 468 pins over the slew limit, the vector bus at up to 1.43 ns;
* parasitics: the 5,572 abutted tile pin nets, which ``scripts/abutted_nets.tcl``
  accounts for on R07e (A01);
* crossings: ``scan_lockup_6`` hangs on the core reset synchronizer's first
  stage, whose chain changes clock right after it, so the first stage feeds
  two loads. A change that moves the first stage behind a flop of its own
  clock found none ahead of it in that chain and was not kept;
* exceptions: the check finds no path for the shift SDC's hold false path
  from ``pclk`` through the scan flops' D pins to ``clk``, while the shift
  mode's slack shows those D paths excluded. The exception is to name the
  crossing D pins instead.

The own checks on R07e: scan shift passes all 16 chains through the seven
lockups (K07); every unwired net is an abutted tile pin pair (A01); the
engine's clock skew is 91.2, 82.4 and 84.3 ps at SS, TT and FF, within the
100 ps limit, and its insertion 745.7 ps at SS, over the 595 ps limit, and
within it at TT and FF (F07). Flat timing against the tile's views was not
run on R07e.
