.. ---------------------------------------------------------------------------
.. engine-close.rst : runs E14 to S13, drops, abutted pins and closing ECO
.. ---------------------------------------------------------------------------

=====================================================================
E14 to S13: tile drops, abutted pins and the closing ECO
=====================================================================

The runs here follow R08e (``runs/engine-root.rst``). Each started from the
routed database of R08 or from one of the databases below, in a build folder
of its own, with the tile views of T06. E14 ran the ECO stage of commit
c2f8095, whose second balance round had not been routed before, with the
changes of sections 1 and 2.

1 Tile drops (E14)
==================

On R08e all 14 routing markers, both DRC violations and the LVS short lay
on the drops to the inner tiles (S12). The global router's guides took
those drops down M7 one to seven gcells beside the tile's clock bar and then
sideways on M6 over the tile, where the tile leaves no capacity: 66 of the
ECO's 78 overflows. The detailed router laid the jogs on M8 between the
supply straps. The M7 column over each bar carried no other wire in R08e.

The drops now get guides of their own after the global route
(``straight_drop_guides`` in ``flow/clock_leaves.tcl``): the buffer's gcell
from M1 to M6, M6 along the band to the column over the bar's centre, and
M7 straight down to the bar. The guides live in the database, and the
detailed router reads them there. In E14 the global router still reported
the same overflows on the drops, but the eight inner drops were routed
straight, with no wire on M8, and sign-off's routing check on E14 found no
marker at any drop.

E14 gave the guides to the inner drops only. Its outer drops ran along the
north band on M2 and M4 (``u_tile_r0c0``: 17 um of M2 and 53 um of M4,
against M4 and M6 in R08e), and a probe read up to 103 ps of slew at
``u_tile_r0c0/clk`` at TT. Sign-off's clock slew check counts the register
pins only, and passed the tile pins, but every drop now gets the guides.

2 Abutted tile pins (E14)
=========================

The 5,572 nets between abutted tile pins had no wire, so extraction gave them
no parasitics, and sign-off's parasitics check counted them as unrouted
(the ``tool:`` row of S12). The finish stage now gives each of them one
straight segment on its pins' layer, from the centre of one pin to the
centre of the other (``wire_abutted_pins`` in ``flow/engine_finish.tcl``).
An M4 pin is 0.240 um by 0.024 um, as wide as the wire, so the segment lies
inside the two pin shapes and the layout's shapes are unchanged. A trial
extraction of R08e with the segments gave ``act[11][0]`` 4.76 ohm and
0.02 fF between ``act_out[0]`` and ``act_in[0]``.

On E14 the parasitics check passes at SS, TT and FF (3 of 3 items), and
``scripts/abutted_nets.tcl`` now requires every signal net to be wired: it
passes on E14 (5,572 wired abutted pairs, no unwired net) and fails as it
must on ``tests/cases/abutted_nets_bad.tcl``.

3 Signal wires on M8 (E14)
==========================

Sign-off's routing check counted 10 nets with wires above M7 on E14 (25 on
R08e), among them ``net15108`` and ``adp[0][43]`` in the loader's corner and
the outer drop ``u_tile_r0c3_clock_drop_net``. Their guides lay on M6: the
detailed router took its layers from its own options, not from
``set_routing_layers``. The ECO's detailed route and the route stage's are
now given ``-bottom_routing_layer M2 -top_routing_layer M7``.

4 Spine layers (E14b, reverted)
===============================

E14b also offered M3 and M5 in the spine at a fifth of their capacity in
the ECO's global route, so that the vector bus would take M7 over the tiles
beside the spine. Global routing left 308 overflows (E14: 75). The bus
did not move where it was meant to: ``north_data[400]`` ran 49 um on M2
along the north band, down M7 over column 3, and 58 um on M4 back along the
south band, and sign-off still read 1.42 ns of slew at its second stage.
Other nets that ran the length of the spine took the same detours, and
``tok_slot[0]`` missed setup by 500.3 ps at SS. The adjustment was taken
out. The bus needs guides of its own, as the drops have, with each wire's
M7 column next to its driver.

5 Routing only the changed nets (X08, X09)
==========================================

Two trials on R08e's ECO database tried to repair after the ECO's route
and to route only the nets whose pins changed. X08 ran ``global_route
-start_incremental`` and ``-end_incremental`` around a hold repair (1,148
buffers, hold -53.5 ps to -12.7 ps in its own estimate). X09 ran no global
route and gave each of the 1,119 changed nets a guide box over its pins.
Both detailed routes read about 685,000 violations at a fifth of their first
pass (686,558 and 683,310), against 16,206 for a full route of the ECO, and
both were stopped. A first X09 without a global route also stopped in the
hold repair with an assertion in ``grt::GlobalRouter::removeWireUsage``,
since the parasitics were taken from the global router until
``estimate_parasitics -placement`` was run.

6 Closing ECO (E14c)
====================

The ECO's own estimate does not hold on the wires it leaves, since it lays
every wire anew: on E14 its repairs ended at setup -61.4 ps and hold
-14.7 ps, and the finished database read -86.7 ps and -71.9 ps at FF. The
new stage ``flow/engine_close.tcl`` reads the ECO's routed wires extracted
and makes few changes before it routes again as the ECO does:

* leaf buffers whose registers see more than 65 ps of clock slew at SS take
  a BUFx16f of their own threshold voltage;
* the 2,527 registers on port paths, found by walking the netlist from the
  ports, are grouped by clock leaf, and each leaf that lies more than 25 ps
  from their mean at SS or FF gets a buffer between its driver and its
  loads, or loses the trim nearest its driver;
* hold is repaired, then setup by sizing, then hold again.

E14c ran to its repairs: 2 leaf buffers were swapped for BUFx16f; the
2,527 port registers lay on 166 leaves with a mean of 662.2 ps at SS and
391.9 ps at FF; 93 split buffers went in and 2 trims came off; the repairs
ended at setup -58.6 ps and hold -67.3 ps in the stage's own estimate, with
673 changed cells. The machine was replaced while its detailed route ran,
and no database was left. The stage ran again on the rebuilt engine as
R09c (``runs/engine-rebuild.rst``), with a last step for the hold endpoints
that the repair leaves behind.
