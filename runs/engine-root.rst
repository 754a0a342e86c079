.. ---------------------------------------------------------------------------
.. engine-root.rst : runs X05 to R08e, root buffer and two-corner balance
.. ---------------------------------------------------------------------------

=====================================================================
X05 to R08e: synchronizer links, root buffer and two-corner balance
=====================================================================

The runs here follow R07e (``runs/engine-regions.rst``). Each was made in a
build folder of its own, from the committed scripts of the commit named,
with the tile views of T06.

1 Shift SDC exception (X05)
===========================

Sign-off's exceptions check on R07e (S11) found that the shift SDC's hold
false path from ``pclk`` through every scan flop's D pin to ``clk`` matched
no path in any mode. A trial run of the shift-mode timing without it
(``report_checks -path_delay min -from pclk -to clk``, FF, R07e) showed that
the D pins keep their checks in shift, and that the crossings from ``pclk``
end on 18 of them: the first stages of the request and APB reset
synchronizers in ``u_config.u_regs``, and the ten address, one write and
five data bits of ``access_*`` that load the held request. The SDC now
names those registers' D pins with ``-to``. Sign-off's exceptions check
alone on R07e with that SDC (X05, 1,103 s) passed: 16 exceptions, none
without a reason, none matching no path, 4,169 excepted endpoints.

2 Scan links at synchronizers (E13)
===================================

On R07e the lockup latch ``scan_lockup_6`` hung on the first stage of the
core reset synchronizer in ``u_config.u_bridge``, whose chain changed clock
right after it, so that the first stage fed the latch as well as its second
stage, and crossings failed (S11). The chains were put in order again in
placement (``flow/engine_global_place.tcl``) with each first stage followed
by its own second stage, taken from wherever it stood. On E13 (commit
b39484f, twelve threads) the six first stages were each followed by their
second stage, in chains 3, 9 (three), 10 and 11, and placement read -9.5 ps
at SS and +9.2 ps of hold, as E11.

A first E13 (E13a) also left the pass counter's bits 1 to 15 to the placer,
since only the APB read mux reads them and R07e's worst path
(``status_passes[10]`` to ``u_config.response_data[10]``, -251.2 ps) ran
from the token pins to the south band. Placement then read -291.2 ps at SS
on the counter's own bits (``status_passes[15]``), whose increment needs bit
0 and the enable from the pass control, so the counter stayed where it was,
and the ECO stage now repairs slew on the extracted wires instead
(section 5).

3 Tree stage
============

The committed tree stage stopped with a Tcl error after its branch buffers:
the test that keeps tile and SRAM pins out of the leaf-slew split lacked a
bracket (commit 9963d75 fixes it). C13, and so R07e, had been built by the
stage of commit 75aee7a, which came before that test.

With the split no longer taking the tiles' pins, the tile flops came last
in the balance (634.3 ps at SS in round 0, against 670.2 ps with the splits
in C13), and every register leaf was lifted to them. Three trees were
built on E13:

============================== =========== ========== ========== ==========
Figure (tree and timing stage) C13 (E11)   C14        C14b       C14d
============================== =========== ========== ========== ==========
Latest register, round 0       643.4 ps    643.4 ps   627.2 ps   545.1 ps
Tile flops, round 0            670.2 ps    634.3 ps   634.3 ps   547.8 ps
Balanced register leaves       598.1 to    635.5 to   619.0 to   538.9 to
                               625.4 ps    666.0 ps   652.7 ps   570.5 ps
Leaf buffers (two rounds)      2,309       2,222      2,067      2,051
Setup WNS after repair (SS)    -86.4 ps    -79.6 ps   -80.4 ps   -68.6 ps
Setup TNS after repair (SS)    -14,328 ps  -14,094 ps -10,884 ps -3,552 ps
Hold WNS, SS and FF            +10.2, +5.1 +9.8, -0.3 +9.6, +1.6 +9.9, +8.3
Latest clock pin, SS           616.0 ps    633.2 ps   624.8 ps   561.8 ps
============================== =========== ========== ========== ==========

C14 is the committed stage with the fix. C14b also asks the tree builder
for a buffer every 60 um of its branches (``-distance_between_buffers``)
and for even levels across the clock gates (``-balance_levels``): R07e's
latest leaves, the weight loader's entry registers, hung from stages that
drove 50 to 80 ps of wire at FF, and wire-heavy stages scale less from SS
to FF than the trims that balance them. C14d adds a buffer at the clock
pin. The SDC and sign-off drive the clock port from a BUFx2, and with the
five branches' first buffers and their wires on it (37.2 fF) that driver
took 96.3 ps and gave 232.5 ps of slew at SS (C14b); behind one BUFx16f at
the pin every leaf came about 85 ps earlier.

A probe in a scratch session, outside the repository, read every register
clock pin at SS and at FF (one corner a session, placement parasitics,
regions by place: west of x = 45 um, north of y = 330 um, south of
y = 75 um). In C13, C14 and C14b alike the regions' means lay within 4 ps
of each other at SS and 9 ps at FF, and the 2,527 port registers within
17 ps of the mean at both corners: at the tree stage the estimate shows none of the
FF spread that R07e's extracted wires gave (port registers up to 61.9 ps
after the mean at FF, the loader's entries). The stage keeps C14d's
settings.

4 ECO balance at two corners (X06)
==================================

On R07e the ECO balanced the leaves at SS alone, against the 90th
percentile of the register leaves, and only added trims. It now reads each
leaf at SS (latest arrival) and at FF (earliest arrival), takes a target at
each corner, and gives each early leaf the number of trims that leaves the
larger of its two misses smallest (16.5 ps a trim at SS, 8.5 ps at FF). A
late leaf loses, by the same rule, trims that the tree stage put in front of
its driver, or in front of its clock gate when every leaf behind the gate
is late; the nets of those trims are read at placement's estimate.

X06 ran this ECO on a copy of R07 (three threads) to the end of its
repairs:

============================ =================== ===================
Step (ECO's own estimate)    ECO on R07          X06
============================ =================== ===================
Target, SS / FF              691.8 ps / -        691.8 / 409.3 ps
Trims taken off              -                   22
Trims added                  2,137 on 520 leaves 2,616 on 520 leaves
Balanced setup WNS / TNS     -135.2 / -34,237    -145.7 / -62,778
Balanced hold WNS / TNS      -40.2 / -5,462      -27.2 / -1,720.5
Setup by sizing, WNS / TNS   -91.2 / -2,517      -67.2 / -4,185
Hold after repair, WNS / TNS -45.0 / -9,229      -31.1 / -9,903
Hold buffers (RSZ-0064)      24                  59
============================ =================== ===================

The hold repair stopped with RSZ-0064 in both. X06 was stopped there, ahead
of its route.

5 ECO slew repair and detailed route
====================================

R07e's worst setup path ran from the pass counter through a wire that the
ECO's route left at 1.1 ns of slew at the APB read mux (-251.2 ps), and the
ECO only sized cells. It now runs ``repair_design`` on the extracted wires
ahead of sizing; the vector bus's wires are dont_touch and stay as they
were. In X06 it found 15 slew violations and inserted 12 buffers.

The ECO's detailed route is the last route of the database, and three
passes left 1,401 violations on R07e. It now runs seven passes.
