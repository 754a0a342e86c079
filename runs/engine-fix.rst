.. ---------------------------------------------------------------------------
.. engine-fix.rst : runs R10e and R11a to R11d, repairs on the routed closing ECO
.. ---------------------------------------------------------------------------

=====================================================================
R10e and R11a to R11d: repairs on the closing ECO's routed wires
=====================================================================

Every run here started from R10a's closing database (``close.odb``,
``runs/engine-repeaters.rst``), except R10e, which started from R09e's
ECO database, each in a build folder of its own with the tile views of
T07, on seven threads. Two runs went side by side at a time. Figures read
from S19 are sign-off's own extraction of R10a2; figures named "in the
stage" are OpenROAD's extraction in the stage's session.

1 What S19's parasitics showed
==============================

S19's SS parasitics of R10a2 were read in sta with the SDC of the
functional mode:

* The bus's slew follows its M7 neighbours more than its length.
  ``north_data[239]``, 139 um on M7 with no bus wire on either next
  track, read 18.0 fF and 91 ps at its repeater; ``north_data[269]``,
  153 um with bus wires on both next tracks the whole way, read 42.2 fF
  and 228 ps. Bus halves of the same length read 84 to 203 ps between
  140 and 150 um. The closing ECO puts five nets in a gcell column of
  seven M7 tracks.
* The feeder SRAMs' write inputs missed setup by up to 103.8 ps while
  their read outputs had 470 to 522 ps to spare; the write and read clock
  pins share one net, whose buffer the clock tree sets 50 ps ahead of the
  registers, and routed it reads 135 ps ahead of the loader's
  ``read_pointer`` register. The worst path also ran through a BUFx3
  driving 49.9 fF, whose load read 0.544 ns of slew (``place15077/A``)
  and took 268 ps.
* The accumulators' read data through the 32-bit adder to their sum
  registers missed by up to 77.2 ps (``g_acc[1]``), while the write of
  ``g_acc[1]``'s sum back into its SRAM had 374.7 ps to spare.

3 The fix stage
===============

``flow/engine_fix.tcl`` reads the closing database, extracts it (as the
ECO stages do), starts the global router from the saved guides
(``global_route -start_incremental``, 16 s on R10a's database), repairs,
legalizes the new and resized cells with every other cell locked, routes
the changed nets globally (``-end_incremental``), gives the eight clock
nets that run straight up the spine straight M5 guides, and routes in
detail. Its repairs, in order:

* ``repair_design`` with 10% slew and capacitance margins; the bus nets
  are ``dont_touch``;
* clock leaf buffers whose register pins read over 65 ps of slew at SS
  take a BUFx16f;
* SRAM write clocks: an SRAM whose write inputs miss setup takes BUFx4f
  trims (16.5 ps at SS, 8.5 ps at FF each) ahead of a copy of its clock
  buffer that drives its ``wclk`` alone, as many as close the miss with
  5 ps over, no more than leave 10 ps of hold at FF on each write input
  with under 100 ps of setup; the read clock keeps its buffer. A
  single-clock SRAM takes the trims ahead of its own buffer, no more than
  leave its outputs 30 ps of setup.

4 Wires kept (R11a, stopped)
============================

R11a kept every wire that the repairs did not touch and removed only the
wires of nets whose pins or cells changed. The first detailed pass read
681,621 violations at 20% of the die and 1,967,850 at 80%, as on R08e's
X08 and X09, and the run was stopped. Its second start was lost when its
script was edited while it ran. From R11b on, every wire is removed and
laid again on the kept guides, so that the nets keep their global route.

5 Bus spacing in the fix stage (R11b, stopped)
==============================================

R11b (branch ``fix``) added to the repairs a balance of the port
registers' leaves (as in the closing ECO, ``balance_port_leaves``),
the closing ECO's setup and hold repairs, and the bus spacing rule of
R10e with new M7 columns, three to a gcell column on the repeater's side
of the spine, within 45.1 um of each net's pins' mean x. Its first
detailed pass had reached 60% with 28,323 violations after 47 minutes,
against about 11,000 at 30% without the rule (R11c), and it was stopped
to free its cores for R11d. The rule is not kept; whether it takes the
bus under 320 ps was not measured.

6 Repairs with setup, hold and port balance (R11c, not kept)
============================================================

R11c (branch ``fix3``) is R11b without the bus spacing rule. In the stage,
``repair_design`` fixed 41 slew violations with 46 buffers, 17 trims went
to the write clocks of six SRAMs (the feeder's lanes 3 to 7 and the
drain's ``u_up``), the port balance added 48 split buffers and took 24
trims off (hold at FF in the stage -32.3 to -29.5 ps), and the hold and
setup repairs (400 cells more) and 497 delay cells took it to -0.6 ps,
with setup in the stage at -104.1 ps throughout. Every wire was laid
again: the seven detailed passes left 14,745, 2,143, 1,269, 40, 6, 6 and
0 violations, in about 30 minutes. The finish stage stopped after its timing line, on a delay cell
(``hold24143``) that a repair had left with no signal net; its final
database and parasitics were read in sta instead:

====== ========= =========
Corner Setup WNS Hold WNS
====== ========= =========
SS     -120.1    -28.6
TT     -51.7     -2.2
FF     -3.7      -9.6
====== ========= =========

Every pin over the slew limit at SS was on the bus, as on R10a: the
repairs cleared ``col_wt_hops``, the placement buffers, ``tok_slot[1]``
and the tile clock's south hub. But setup at SS fell at ``tok_slot[1]``
(-120.1 ps, its clock 97 ps before the port budgets' reference register)
and at the loader's entries behind ``wl_tdata`` (-108.0 ps at
``entry1[420]``): the port balance left those entries 74 ps before the
reference at SS and 88 ps after it at FF, since their west-column leaves
slow down at FF less than the trunk does, and the hold repair put an
HB4xp67 on the input that took 168 ps at SS. Hold at SS fell to -28.6 ps
at ``g_acc[5].sum[0]``, behind a tile's ``psum_out``. The port balance
and the setup and hold repairs are therefore not run in the fix stage,
and cells left without a signal net are removed before legalizing.

7 The repairs alone (R11d)
==========================

R11d (branch ``fix4``) ran the fix stage with the repairs of section 3
only: 46 buffers from ``repair_design`` on 39 nets, one clock leaf buffer
swapped for a BUFx16f, and 17 trims on the write clocks of the feeder's
lanes 3 to 7 (two to four each, each lane on a write clock buffer of its
own) and the drain's ``u_up`` (one, ahead of its own buffer). 72 cells
were new, resized or moved, and 123 nets took new guides; the eight spine
clock nets took straight M5 guides. The seven detailed passes left
14,641, 2,002, 1,298, 19, 5, 5 and 0 violations in about 45 minutes. The
finish stage reads:

====== ========= ========= ========= ========= ========= =========
Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Clock min Clock max
====== ========= ========= ========= ========= ========= =========
SS     -129.8    -3,965.7  -7.1      -33.5     359.0     640.4
TT     -64.3     -64.3     -12.7     -95.4     284.6     494.6
FF     -16.9     -16.9     -34.4     -6,448.6  233.5     423.4
====== ========= ========= ========= ========= ========= =========

with 75.8% utilization and 16.2% SLVT. S22 ran ``signoff run ... --only
routing,lvs,slack,clocks,electrical,macros -j 7`` on it, with the
configuration's paths pointed at the run's folder:

* routing, lvs and macros pass;
* electrical: 61 pins over the slew limit at SS (R10a, S19: 75), 60 of
  them on the bus (0.41 ns at worst, as on R10a) and ``tok_slot[1]``
  (0.351 ns); ``col_wt_hops``, the placement buffers, the feeder's write
  data and the tile clock's south hub are under the limit;
* slack: setup -130.3 ps at SS at ``tok_slot[1]``, 178 endpoints missing
  by 3.98 ns in all (R10a: -103.8 ps, 307, 7.20 ns), -65.0 ps at TT and
  -17.5 ps at FF, each at ``tok_slot[1]`` alone; hold -7.1 ps at SS,
  -13.1 ps at TT and -34.9 ps at FF (614 endpoints, the loader's entries
  from ``wl_tdata``), as on R10a;
* clocks: port skew at SS passes (41.3 ps against 41.7 ps; R10a 48.0 ps);
  45.2 ps at TT (79 registers) and 47.5 ps at FF (295) fail; one register
  clock pin at 89.8 ps of slew at TT, ``out_beat[257]`` again.

The feeder's write side no longer limits setup: the next endpoints after
``tok_slot[1]`` are the accumulators' sums (-79.9 ps at ``g_acc[1]``).
``tok_slot[1]``'s input, which runs from the north band down the west
column to the south band, read 0.342 ns of slew on R10a; the repair put a
BUFx16f (RVT) on it on placement's estimate, and routed, that buffer added
61.5 ps to the port path and left 348 ps of slew at the register, whose
clock arrives 94 ps before the port budgets' reference register.

8 Nets short of setup left to their route (R11e, the committed layout)
======================================================================

R11e (branch ``fix5``, on eight threads) is R11d with one change: before
``repair_design``, each net with a load that reads over 288 ps of slew
at SS (the limit less the repair's 10% margin) and under 400 ps, and
that misses setup, is held ``dont_touch`` through the repair. Eleven nets
were held: ``tok_slot[1]``'s input (342.0 ps, -67.3 ps), eight placement
buffers' nets of the feeder's write data (297.5 to 367.7 ps, -0.3 to
-64.2 ps), ``net15843`` and ``tile_clock_middle_net``, which the repair
leaves alone as a clock net anyway. The write data net behind
``place15077`` (544 ps) was repaired. ``repair_design`` then fixed 32
slew violations with 36 buffers on 30 nets (setup in the stage -103.8 to
-82.9 ps), one clock leaf took a BUFx16f, and 20 trims went to the write
clocks of the feeder's lanes 3 to 7 (two to five each) and the drain's
``u_up`` (two). 65 cells were new, resized or moved and 107 nets took
new guides. The seven detailed passes left 14,465, 1,927, 1,181, 23, 6,
6 and 0 violations. The finish stage reads:

====== ========= ========= ========= ========= ========= =========
Corner Setup WNS Setup TNS Hold WNS  Hold TNS  Clock min Clock max
====== ========= ========= ========= ========= ========= =========
SS     -82.3     -3,887.0  -7.0      -34.9     359.0     640.7
TT     +12.0     0         -7.4      -24.5     285.0     490.5
FF     +67.9     0         -29.0     -4,051.3  233.9     418.8
====== ========= ========= ========= ========= ========= =========

with 224 finish markers, 75.8% utilization and 16.2% SLVT (R10a: SS
-103.8 ps, TT -13.9 ps, FF +25.1 ps; hold -32.3 ps at FF). Setup at SS is
now limited by the accumulators' read data through the adder to their
sums (``g_acc[1]``, -82.3 ps),
``job_end`` (-81.0 ps) and the loader's entries; the feeder's write side
and ``tok_slot[1]`` are off the list. Its folder was copied into
``build/gemm_engine`` with new stamps (the closing ECO's database is
R10a's; its script has since had its shared repairs moved to
``flow/close_repairs.tcl`` and was not run again), so that ``make
engine-gds`` finds every stage current.

9 Sign-off of R11e (S23) and the project's own checks
=====================================================

S23 ran ``signoff run signoff/gemm_engine.toml -j 10 --record`` on the
committed files in ``build/gemm_engine``, every check:

* slack: setup -82.3 ps at SS (``g_acc[1]``'s read data through the
  adder to its sums; 174 endpoints, 3.93 ns in all), and setup passes at
  TT and FF; hold -7.0 ps at SS (12 endpoints, an accumulator SRAM's read
  data), -7.7 ps at TT (7) and -29.2 ps at FF (477, the loader's entries
  behind ``wl_tdata``);
* electrical: 59 pins over the slew limit at SS, 33 at TT and 25 at FF:
  55 bus pins at SS (0.41 ns at worst) and the inputs of four placement
  buffers on the feeder's write data (up to 0.346 ns), which the stage
  left to their route;
* clocks: port skew passes at SS and TT and reads 43.3 ps at FF (90 of
  2,527 port registers, against 41.7 ps); ``out_beat[257]``'s clock pin
  reads 92.3 ps of slew at TT, against 60 ps;
* routing, lvs, macros, parasitics, power (282 mW), ir (1.33% VDD, 1.23%
  VSS), drc (234 of the die's 1,170 windows) and the function checks
  pass: SIGNOFF OPEN with 26 checks passed, and the recorded figures in
  ``runs/signoff.csv`` renewed (cell area 7,972.9 um2, setup -82.3 ps,
  hold -29.2 ps, power 282.4 mW, wire length 899,226 um).

``make check-abutted-nets`` (A06) and ``make check-scan-shift-engine``
(K11, 16 chains) pass. ``make check-engine-clock`` (F15) fails at SS:
insertion 485.9 to 686.2 ps against 595 ps, skew 123.7 ps against 100 ps
(a tile's flops to ``g_acc[5]``'s sums); skew passes at TT (78.9 ps) and
FF (72.0 ps), where R10a read 123.4 and 127.3 ps (F13). ``make
check-flat-timing`` (F14) fails: the tile views lie up to 115.6 ps (SS),
95.6 ps (TT) and 74.0 ps (FF) from flat timing in setup, at
``u_tile_r0c3``'s ``wt_data_in`` pins, and up to 75.2 ps in hold.

10 What the figures show
========================

On routed wires, repairs that move data or clock paths by estimate cost
more than they gain: the closing ECO's setup and hold repair and a new
port balance, run again in the fix stage, lost 16 ps at SS and 21 ps of
hold at SS (R11c), and a slew buffer placed on placement's estimate lost
62 ps on ``tok_slot[1]`` (R11d). What held once routed: slew repair on
nets with setup to spare, and trims on the write clocks of the feeder
SRAMs, whose read side had 470 ps to spare; setup at SS moved from the
feeder's write side (-103.8 ps) to the accumulators' read and add
(-82.3 ps), and TT and FF setup pass. The bus's slew is set by its M7
neighbours; with the spacing rule that keeps the next track free (R11b)
the first detailed pass had covered 60% of the die after 47 minutes,
while R11c's seven passes took about 30. Its next trial belongs in the
closing ECO, set after the global route (R10e set it before, and the
global router stopped). The accumulators' failing paths run from an
SRAM's read data through the 32-bit adder to the sum registers, and
their SRAMs already lead the registers by 200 ps by design. Hold at FF
is the loader's entries behind the ``wl_tdata`` ports, whose
west-column leaves come late at FF; a delay on those inputs costs about
twice its FF delay at SS, where the same entries have under 80 ps of
setup to spare.
