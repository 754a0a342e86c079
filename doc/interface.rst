.. ---------------------------------------------------------------------------
.. interface.rst : ports, formats, registers and ordering of gemm_engine
.. ---------------------------------------------------------------------------

===========================
annan-gemm engine interface
===========================

1 Design
========

``gemm_engine`` multiplies a stream of INT8 token rows by a stationary INT8
weight matrix and adds a rank-4 low-rank adapter term for each token. A job
holds N tokens (1 to 64) and P passes (P of 1 or more). Each pass carries 16 of
the job's K values for every token. The engine accumulates the passes in INT32,
and after the final pass it streams 32 INT32 outputs for each token.

The engine is built from 16 copies of the tile ``gemm_tile`` with ``COLS`` = 8
base columns each. Everything in this document is seen at the engine's ports.
Figures that depend on ``COLS`` are given for ``COLS`` = 8.

2 Ports
=======

The ports are listed by interface in the following table. Every port except
``apb_*``, ``pclk`` and ``presetn`` belongs to ``clk``.

============== ===== ======= =============================================
Port           Dir   Width   Use
============== ===== ======= =============================================
clk            in    1       core clock, 1.2 GHz
rst_n          in    1       core reset, active low
pclk           in    1       APB clock, 100 MHz, asynchronous to clk
presetn        in    1       APB reset, active low
test_mode      in    1       0 in functional operation
scan_en        in    1       0 in functional operation
scan_in        in    16      scan chain inputs
scan_out       out   16      scan chain outputs
act_valid      in    1       token row 0 valid
act_ready      out   1       pass-level credit
act_data       in    128     pre-skewed activations, byte k is K-row k
act_slot       in    5       adapter slot of the token in row 0
act_last       in    1       last token of a pass
act_final      in    1       token of the job's final pass
wl_tvalid      in    1       weight load valid
wl_tready      out   1       weight load ready
wl_tdata       in    512     weight load beat
wl_tlast       in    1       end of a pass's weight set
wl_tdest       in    2       beat kind
wl_tuser       in    8       row pair, slot or word address
res_tvalid     out   1       result valid
res_tready     in    1       result ready
res_tdata      out   256     eight INT32 outputs
res_tlast      out   1       last beat of a token
vb_in_valid    in    1       vector bus valid, north side
vb_in_data     in    512     vector bus data, north side
vb_out_valid   out   1       vector bus valid, south side
vb_out_data    out   512     vector bus data, south side
apb_psel       in    1       APB select
apb_penable    in    1       APB enable
apb_pwrite     in    1       APB write
apb_paddr      in    12      APB byte address
apb_pwdata     in    32      APB write data
apb_prdata     out   32      APB read data
apb_pready     out   1       APB ready
apb_pslverr    out   1       APB error
============== ===== ======= =============================================

3 Computation
=============

The following symbols are used for one job. All products are of signed INT8
values.

* x[p][t][k] is the activation of token t (0 to N-1), pass p, K-row k (0 to 15).
* W[p][k][o] is the base weight of pass p for K-row k and output o (0 to 31).
* D[p][s][k][r] is the down-projection slice of pass p for slot s (0 to 31),
  K-row k and rank r (0 to 3).
* U[s][o][r] is the up-projection weight of slot s for output o and rank r.
* s[p][t] is ``act_slot`` of token t in pass p, and s[t] is s[0][t], the slot
  of the job's first pass.
* shift[s] is the SHIFT register of slot s (Section 9).

The engine computes, with every sum wrapping modulo 2^32:

.. code-block:: none

   base[t][o]    = sum over p, k of  x[p][t][k] * W[p][k][o]
   adapter[t][r] = sum over p, k of  x[p][t][k] * D[p][s[p][t]][k][r]
   q[t][r]       = saturate_int8( round_half_even( adapter[t][r] / 2^shift[s[t]] ) )
   out[t][o]     = base[t][o] + sum over r of  U[s[t]][o][r] * q[t][r]

The division by 2^shift is exact arithmetic on the signed INT32 value, rounded
to the nearest integer with ties to the even one. A shift of 0 leaves the value
as it is. Saturation clamps to the range -128 to 127. Within one pass the sums
over 16 K-rows fit 24 bits and never wrap.

The host presents the same slot for a token in every pass of a job. The
down-projection of pass p uses s[p][t] as presented in that pass, while
requantization and up-projection use s[t] from the first pass, which the engine
keeps in its token slot table. The engine does not check that the two agree.

4 Activation interface
======================

4.1 Transfers
-------------

A token is accepted in a cycle in which ``act_valid`` and ``act_ready`` are both
1. ``act_slot``, ``act_last`` and ``act_final`` are sampled with it. Byte k of
``act_data`` (bits 8k+7 to 8k) is K-row k of the token whose row 0 was accepted
k cycles earlier, so the host drives K-row k of a token exactly k cycles after
the token was accepted. The engine takes these skewed bytes whether
``act_ready`` is 1 or 0 in those cycles. Bytes that belong to no accepted token
are ignored. A cycle with ``act_valid`` at 0 is a bubble and may occur anywhere
in a pass.

A pass ends with a token that has ``act_last`` at 1, or with its 64th token,
whichever comes first. The pass is the job's final pass when ``act_final`` is 1
on its first token. ``act_final`` must be equal on all tokens of a pass.

4.2 act_ready
-------------

``act_ready`` is a credit for a whole pass. Passes are numbered n = 0, 1, 2 ...
from the end of the core reset, across jobs, and weight sets likewise (Section
5). The engine raises ``act_ready`` for pass n only when all of the following
hold:

* weight set n has been written completely into the array and the
  down-projection memories,
* if pass n is the first pass of a job, the drain of the previous job has read
  every token,
* if pass n-1 had L = 2 tokens or fewer, the accumulator write of its last
  token has landed.

It lowers ``act_ready`` only in the cycle after the last token of a pass is
accepted, and only if one of the conditions fails for pass n+1. When pass n+1
can start at once, ``act_ready`` stays at 1 across the boundary, so that back-
to-back 64-token passes run at one token per cycle. After the final pass of a
job, ``act_ready`` stays at 0 until the drain has read every token of the job.

4.3 Job length
--------------

The first pass of a job sets its token count N. A later pass with another
number of tokens sets STATUS.LEN_MISMATCH. Its tokens are accumulated at their
own token index, and the drain still delivers tokens 0 to N-1. A token index
that a later pass lacks simply receives no contribution from that pass. A pass
never exceeds 64 tokens, because its 64th token ends it.

L is the number of cycles from the accumulator read of a token address to the
write of the same address. It is 2 in this design.

5 Weight load interface
=======================

5.1 Beat formats
----------------

``wl_*`` is an AXI4-Stream slave. A beat is taken in a cycle with ``wl_tvalid``
and ``wl_tready`` both at 1. ``wl_tdest`` selects the beat kind, as the
following table shows.

======== =================== ========================= ================================
tdest    Beat                wl_tuser                  wl_tdata
======== =================== ========================= ================================
0        base weights        [2:0] row pair s          bits 128c+64h+8j+7 to 128c+64h+8j
                                                       hold W[2s+h][8c+j]
1        down-projection     [4:0] slot                bits 32k+8r+7 to 32k+8r
         slice                                         hold D[s][k][r]
2        up-projection word  [7:3] slot, [2:0] word w  bits 32i+8r+7 to 32i+8r hold
                                                       U[slot][4w+i][r], i and r 0 to 3
3        none                ignored                   ignored
======== =================== ========================= ================================

Unused ``wl_tuser`` bits and the upper 384 bits of an up-projection beat are
ignored. A beat with ``wl_tdest`` = 3 is discarded and sets STATUS.BAD_DEST.

5.2 Weight sets
---------------

Base and slice beats form weight sets. Set n consists of the base and slice
beats after the end of set n-1, up to and including the first such beat with
``wl_tlast`` at 1, and it supplies pass n. The engine holds two banks of base
weights and two of slices, and set n is written into bank n mod 2. A row pair
or slot that set n does not write keeps what an earlier set wrote into the same
bank. A set normally holds all eight row pairs and the slots that its pass
uses.

Set n+2 may be loaded only once pass n no longer reads its bank, so the engine
holds ``wl_tready`` at 0 before the first beat of set n+2 until 16 cycles after
the last token of pass n was accepted. The first beat of set n+2 is taken at
the earliest 16 cycles after the cycle in which pass n's last token was
accepted. In a stream of 64-token passes that each
load 8 base beats and 32 slices, this leaves enough cycles for the next set
while the current pass runs.

5.3 Up-projection words
-----------------------

Up-projection beats are not part of any set, and ``wl_tlast`` on them is
ignored. The drain owns the single port of the up-projection memory. An
up-projection beat is therefore held, with ``wl_tready`` at 0 for it and for
the beats behind it, from the cycle after the first token of a job's final
pass until the drain has read its last word. The outcome of an up-projection beat is given in
Section 10.

The engine may hold ``wl_tready`` at 0 in any cycle. Beats are processed in
the order they are taken.

6 Results interface
===================

``res_*`` is an AXI4-Stream master. After the final pass of a job the drain
delivers tokens 0 to N-1 in order, four beats each. Beat b (0 to 3) of token t
carries out[t][8b+i] in ``res_tdata`` bits 32i+31 to 32i, for i from 0 to 7,
and ``res_tlast`` is 1 on beat 3. The drain delivers at most one beat every four
cycles and stalls while ``res_tready`` is 0. ``res_tdata`` and ``res_tlast``
stay stable while ``res_tvalid`` is 1 and ``res_tready`` is 0.

7 Vector bus
============

The vector bus crosses the engine through three flip-flop stages. ``vb_out_valid``
and ``vb_out_data`` in cycle c+3 equal ``vb_in_valid`` and ``vb_in_data`` in
cycle c, with no exception. The stages have no reset and never stall. Data is
meaningful only with its valid. A core reset does not disturb the bus, and
``vb_out_valid`` is defined three cycles after ``vb_in_valid`` is.

8 Clocks and resets
===================

8.1 Clocks
----------

``clk`` runs at 833.3 ps and ``pclk`` at 10 ns, with no phase relation. In the
shift mode both run at 5 ns with ``scan_en`` and ``test_mode`` at 1. ``pclk``
may stop between APB accesses while neither reset is asserted.

8.2 Core reset
--------------

``rst_n`` is sampled by a two-stage synchronizer on ``clk``. The core is in reset
from the second rising edge of ``clk`` at which ``rst_n`` is sampled low until
the second rising edge at which it is sampled high. The core's registers take
their reset values one cycle later, from a fanout register, and leave reset
one cycle later. While the core is in reset:

* ``act_ready``, ``wl_tready`` and ``res_tvalid`` are 0, from the first cycle of
  the reset, and stay 0 in the first cycle after it,
* the pass, set and job state, the token slot table and every register in
  Section 9 return to their reset values,
* a pass, weight set or result packet that the reset cuts is lost, and the next
  set after the reset is set 0 and the next pass is pass 0,
* the APB side answers every access with ``apb_pslverr`` at 1 (Section 8.4).

The contents of the weight banks, the slice and up-projection memories and the
accumulators are undefined after a core reset, and must be loaded again. The
stream partners of ``act_*``, ``wl_*`` and ``res_*`` share ``rst_n`` and hold
their valids at 0 while it is low.

8.3 APB reset
-------------

``presetn`` is sampled by a two-stage synchronizer on ``pclk``. It resets the
APB side and both halves of the handshake that carries accesses to the core.
It does not change any register in Section 9. An access that ``presetn`` cuts
is either applied whole or not at all, and no other write is ever applied.
An access may start in any ``pclk`` cycle after ``presetn`` rises, and it
completes once the APB side has left reset.

8.4 Resets together and apart
-----------------------------

Each domain's reset state reaches the other domain through a two-stage
synchronizer, and either reset holds both halves of the crossing handshake in
reset. While the core is in reset, as seen on the APB side, every access
completes with ``apb_pslverr`` at 1 and ``apb_prdata`` at 0, and changes nothing.

Each reset must stay low for at least 64 cycles of ``clk`` and at least 4 cycles
of ``pclk``, whichever is longer (53.3 ns at the functional clocks). This covers
the two synchronizer stages in each domain, the flush of the array's valid and
conveyor bits (at most 8 conveyor stages and 24 cycles through the array),
the three bus stages and a handshake in flight in the other domain. The resets
may overlap in any way. During a core reset the engine drives every tile's
valid inputs to 0.

8.5 Resets with test_mode at 1
------------------------------

Sections 8.2 to 8.4 describe functional operation, in which ``test_mode`` is 0.
With ``test_mode`` at 1, each reset follows its pin in the same cycle, without
its synchronizer. The core is in reset at every rising edge of ``clk`` at which
``rst_n`` is sampled low, so ``act_ready``, ``wl_tready`` and ``res_tvalid``
are 0 from the cycle in which ``rst_n`` falls. The APB side is in reset at
every rising edge of ``pclk`` at which ``presetn`` is sampled low, and leaves
it at the first edge that samples ``presetn`` high.

9 Registers
===========

The registers lie in the core domain and are reached over APB. Addresses are
byte addresses, and ``apb_paddr`` bits 1 and 0 are ignored. The following table
lists them.

======== ============ ====== ========== =====================================
Address  Name         Access Reset      Content
======== ============ ====== ========== =====================================
0x000    ID           RO     0x47454D4D engine identifier
0x004    STATUS       W1C/RO 0          bit 0 LEN_MISMATCH, bit 1 BAD_DEST
                                        (write 1 to clear), bit 8 JOB, bit 9
                                        DRAIN (read only)
0x008    TOKENS       RO     0          bits 6:0, N of the latest job whose
                                        first pass has ended
0x00C    PASSES       RO     0          bits 15:0, passes ended since the core
                                        reset, modulo 2^16
0x100    SHIFT[s]     RW     0          bits 4:0, right shift of slot s, at
+4s                                     0x100 + 4s for s from 0 to 31
======== ============ ====== ========== =====================================

STATUS.JOB is 1 from the first accepted token of a job until its drain has
delivered the last beat. STATUS.DRAIN is 1 from two cycles after the last
token of a job's final pass is accepted until the drain has read every token
of the job, which is before the next job's first token can be accepted. Unused bits
read 0. A write to a read-only register or bit is ignored. An access to any
other address completes with ``apb_pslverr`` at 1 and changes nothing. Every
access has at least one wait state, because it crosses to ``clk``.

A write to a SHIFT register that reaches the core while STATUS.DRAIN is 1 is
held, with ``apb_pready`` at 0, until DRAIN falls. Every token of a drain
therefore uses the shift values in force when DRAIN rose.

10 Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

============================== ===============================================
Requests                       Outcome
============================== ===============================================
set n+2 and pass n on one      The first beat of set n+2 is taken at the
weight or slice bank           earliest 16 cycles after the cycle in which
                               pass n's last token was accepted. Pass n uses
                               set n throughout.
pass n and its own set         ``act_ready`` stays 0 for pass n until set n is
                               written. No token of pass n sees an older set.
accumulator read and write of  Never in one cycle. After a pass of L tokens or
one token address              fewer, the next pass waits for the last write.
drain and the next job's       The next job's first pass waits until the drain
first pass                     has read every token.
up-projection beat and drain   Held from the cycle after the first token of a
                               final pass until the drain's last read. A beat
                               taken before the wl_tlast beat of the final
                               pass's set applies to that job. A beat taken
                               after that wl_tlast beat and before the final
                               pass's first token may apply to that job or to
                               the next (the order is free). A beat taken in
                               the cycle of the final pass's first token or
                               later applies to the next job.
up-projection beats to one     Applied in the order taken. The later beat
word                           wins.
SHIFT write and drain          A write that reaches the core while
                               STATUS.DRAIN is 1 is held until DRAIN falls.
STATUS flag set and W1C in one The flag stays set.
cycle
APB read and a changing        The value in the cycle that the core serves the
status register                read is returned. The order is free.
============================== ===============================================

11 Throughput figure
====================

The testbench's sustained workload prints ``FIGURE rows_per_cycle``. It is the
number of tokens accepted divided by the number of cycles from the cycle in
which a job's first token is accepted to the cycle in which the last token of
its final pass is accepted, both included. The workload runs back-to-back
64-token passes that each load 8 base beats and 32 slices. The drain is outside
the window. The specification requires at least 0.99.
