.. ---------------------------------------------------------------------------
.. verification.rst : testbench, reference model and test plan
.. ---------------------------------------------------------------------------

=======================
annan-gemm verification
=======================

1 Testbench
===========

The engine is verified at its ports by one self-checking SystemVerilog
testbench, ``tb/gemm_engine_tb.sv`` (top module ``gemm_engine_tb``). It was
written from the interface specification alone and instantiates the engine
once, as ``dut``. It reads no internal signal, uses no DPI, overrides no
parameter and writes no file.

The testbench drives every input from time 0. The activation host presents
byte k of a token exactly k cycles after the token is accepted, whatever
``act_ready`` does in those cycles, and drives random bytes wherever no
accepted token owns a byte. The weight-load source and the result sink follow
AXI4-Stream, with random data on ``wl_tdata`` while ``wl_tvalid`` is 0. An APB3
master runs on ``pclk``, and a vector-bus source drives ``vb_in`` every cycle.
Inputs change on the falling edge of their clock and outputs are sampled on
the rising edge.

The scoreboard repeats the computation of the specification. It keeps both
weight banks, the slice memories, the up-projection words and the SHIFT
registers as they are loaded at the ports, and it computes every token's
contribution when the token is accepted. At the end of each job it queues the
expected result beats, which every delivered beat is compared against. It also
tracks the pass, set and job state needed for the ordering checks, and it is
reset with the core.

The core clock period comes from ``+period_ns`` (0.8333 ns by default), and
``pclk`` runs at 10 ns with a 3.718 ns offset, so that the two clocks drift
against each other. Every run begins with ``rst_n`` and ``presetn`` low at the
minimum length, with all valids low, so that it also serves a gate-level
simulation from a random start state. No output is judged before the first
core reset has acted.

The plusargs are listed in the following table.

============ ============== ===================================================
Plusarg      Default        Use
============ ============== ===================================================
+test=NAME   workload       run to execute (Section 4)
+seed=N      1              seed of the stimulus generator
+period_ns=P 0.8333         clk period in ns
============ ============== ===================================================

A run ends with ``BENCH PASS`` as its last line when every check passed.
Otherwise it prints each failure as an ``ERROR`` line with the cycle, the
expected and the seen values, and ends with ``BENCH FAIL``. It stops after 40
errors, on a wait that times out, and at a watchdog of 120,000 clk cycles. A
summary line gives the number of checks of each kind.

2 Reference model
=================

``model/gemm_model.py`` is an executable model of the engine in Python, with
the standard library only. It models the weight sets and their two banks
(a row pair or slot that a set leaves out keeps the older content of that
bank), the per-pass slots, INT32 wrapping, requantization with round half to
even and INT8 saturation, the up-projection and the order of result beats. It
writes set n into its bank when pass n starts, which is what the engine's hold
of set n+2 guarantees at the ports.

The model writes the test cases of the ``model_cases`` run. Its ``--write``
option produces four files in ``tests/cases/``, each marked on its first line
as generated. They hold the SHIFT values, the weight-load beats with their
gaps, the tokens with their bubbles, and the expected result beats. The cases
cover three jobs: five tokens in two passes, 64 tokens in one pass ended by
the token count, and 17 tokens in three passes whose last set writes only part
of its bank and whose last pass has 12 tokens. The testbench compares each
delivered beat with the model's beat and with its own scoreboard, so that the
model also checks the scoreboard.

The ``--selftest`` option checks the requantization against the hand-worked
values in ``tests/cases/requant_cases.txt`` and checks the unpacking of a base
beat.

3 Running
=========

The testbench is built with Verilator from the project root, as in the
following commands. The last command runs one entry, and every entry of
Section 4 is run the same way.

.. code-block:: none

   verilator --binary --timing -j 14 -Wno-fatal -Irtl -Irtl/tile -Irtl/top -Irtl/lib \
       --top-module gemm_engine_tb -Mdir build/bench -o sim \
       tb/gemm_engine_tb.sv rtl/*.v rtl/*/*.v tb/models/*.v
   build/bench/sim +test=workload +period_ns=0.8333

It also compiles with ``iverilog -g2012`` and the same files, but Icarus runs
it several hundred times slower (about a minute for ``model_cases``). The model is run as ``python3 model/gemm_model.py
--selftest`` and ``python3 model/gemm_model.py --write tests/cases/``. The case
files are committed with the model and are written again only when the model
changes.

4 Test plan
===========

The twelve runs are listed in the following table, with the specification
section or design review finding that each one covers. Plain numbers are
sections of *annan-gemm engine interface*, and numbers marked S are sections
of *annan-gemm engine specification*. Together they take about 3 s of
simulation on the RTL.

===================== ============================================================== ==============
Run                   Checks                                                         Covers
===================== ============================================================== ==============
test=workload         Three jobs of four back-to-back 64-token passes, each pass      3, 5.2, 6, 11
                      loading 8 base beats and 32 slices, SHIFT set over APB,
                      every result beat checked. Prints ``FIGURE rows_per_cycle``
                      and fails below 0.99.
test=short_passes     Three-pass jobs of 16 and 32 tokens with all 32 slots at       R1, 4.2, 5.2
                      full host rate, then a 64-token job and a three-pass job
                      whose weight stream starts 30 cycles after the tokens.
test=pass_lengths     Passes of 1, 2, L, L+1 and 64 tokens, one-token final          R8, 4.2, 4.3
                      passes, 65 tokens offered without ``act_last`` while the
                      next set is late, a later pass longer and one shorter than
                      the first, LEN_MISMATCH and its clear, TOKENS and PASSES.
test=core_reset       ``rst_n`` alone at minimum length, cut in each of 32 cycles    R2, 8.2, 8.4
                      of up-projection beats, two weight sets and a pass, and in
                      each of 20 cycles around a token's four-beat drain. An APB
                      access inside each reset must end with ``apb_pslverr``, the
                      valids rise in the first cycle after the reset, and the
                      first job after it is checked against the scoreboard.
test=apb_reset        ``rst_n`` alone at minimum length in each clk cycle of an      R6, 8.3, 8.4
                      APB write's crossing, ``presetn`` alone in each pclk cycle
                      of it at drifting phases, then both resets overlapping at
                      random. The register holds its old or its new value,
                      neighbours never change, no reset replays the last write,
                      and an access in the first cycle after each reset
                      completes.
test=upproj           An up-projection beat to the slot in use offered in every      R5, 5.3, 10
                      second cycle of a final pass and its drain, the same word
                      loaded twice, a beat between the sets of a job, and a beat
                      in the free window between the final set and the final pass.
test=vector_bus       A counting pattern through a core reset, an APB reset and      R7, 7, S3.2,
                      both together, every beat exactly three cycles later. In the   S3.3, S4
                      same run a standalone tile, which the bench drives alone,
                      takes skewed token rows and conveyor beats of every hop
                      count. A beat of count 2 or more leaves it two cycles later
                      with its data and bank and its count less 2, and no other
                      beat leaves. Each row's valid, activation, bank and rotated
                      adapter weights leave one cycle later, and an idle row
                      keeps its activation.
test=registers        Reset values, read and write, unused bits, byte offsets,       9, 10
                      read-only registers, unmapped addresses, BAD_DEST from a
                      tdest 3 beat inside a set, STATUS.JOB and DRAIN, TOKENS,
                      PASSES, a SHIFT write during a drain held until DRAIN
                      falls, and one held over a drain while the next job's
                      pass ends before the last beat is taken, which must
                      complete within 4 pclk cycles of the next job's token.
test=random +seed=1   Eight random jobs: random lengths (later passes sometimes      3, 4, 5, 6
test=random +seed=2   shorter or longer), random bubbles, gaps and back-pressure,
                      random shifts and slots, partial sets, and a later pass that
                      now and then presents another slot for a token.
test=model_cases      The jobs written by the reference model, compared beat for     3, 6
                      beat with the model and with the scoreboard.
test=test_mode        With ``test_mode`` at 1 and ``scan_en`` at 0, ``act_ready``,   8.5, S2
                      ``wl_tready`` and ``res_tvalid`` are 0 in the cycle in which
                      ``rst_n`` falls after a weight set has raised ``act_ready``.
                      An ID read set up in the cycle in which ``presetn`` rises
                      waits two pclk cycles less than the same read with
                      ``test_mode`` at 0. Register accesses and a job after the core
                      reset complete as in functional operation.
===================== ============================================================== ==============

5 Checks in every run
=====================

Besides the checks of each test, the monitors in the following table run in
every cycle of every run.

========================= =====================================================
Check                     Condition
========================= =====================================================
Result data               Each delivered beat equals the scoreboard's beat,
                          ``res_tlast`` included.
Result stream             No ``res_tvalid`` without an expected beat, data and
                          ``res_tlast`` stable under back-pressure, no
                          withdrawn ``res_tvalid``, handshakes at least four
                          cycles apart.
Core reset                ``act_ready``, ``wl_tready`` and ``res_tvalid`` are 0
                          from the cycle after the second rising edge that
                          samples ``rst_n`` low until the second edge that
                          samples it high, and no handshake completes. With
                          ``test_mode`` at 1 the same holds at every rising
                          edge that samples ``rst_n`` low.
Pass credit               ``act_ready`` is 1 only after the pass's weight set
                          was taken. It falls only in the cycle after the last
                          token of a pass, and stays 0 for 16 cycles after a
                          pass of 2 tokens or fewer and after a final pass.
Set n+2                   The first beat of set n+2 is taken at least 16 cycles
                          after the last token of pass n.
Up-projection hold        No up-projection beat is taken after the first token
                          of a final pass until 16 cycles after its last token.
Vector bus                ``vb_out_valid`` and ``vb_out_data`` equal
                          ``vb_in_valid`` and ``vb_in_data`` of three cycles
                          before, from the fourth clock edge on.
APB                       Every access has a wait state, and ``apb_pslverr``
                          matches the address map outside resets.
========================= =====================================================

6 Readings of the specification
===============================

Where the specification leaves a detail open, the testbench takes the reading
given in the following table.

======================================== =========================================
Question                                 Reading taken
======================================== =========================================
When may ``act_ready`` rise after a      Not in the 16 cycles after the last
short pass or a final pass?              token, since the last K-row arrives 15
                                         cycles after acceptance and the write or
                                         the drain follows it.
Does "one beat every four cycles" hold   Yes. Consecutive handshakes are at least
across back-pressure and between jobs?   four cycles apart in every case.
Can several beats share the free         Not tested. One beat at a time is sent in
window?                                  the window, and the job must use either
                                         the old or the new word throughout.
May ``act_ready`` fall for a core reset? Yes, besides the cycle after a pass's
                                         last token.
Does a tdest 3 beat with ``wl_tlast``    No. Only base and slice beats form or end
end a set?                               a set. ``wl_tlast`` on up-projection beats
                                         is random and ignored.
Which APB outcome is allowed right       After ``presetn``, a normal completion.
after a reset?                           After ``rst_n``, either an error with
                                         ``apb_prdata`` at 0 or a normal
                                         completion.
Which value may a write cut by           The reset value 0. The new value only if
``rst_n`` leave?                         the write completed without an error
                                         after ``rst_n`` fell.
How long is the minimum reset?           64 clk cycles or 40 ns, whichever is
                                         longer, and for ``presetn`` the same time
                                         rounded up to whole pclk cycles (6).
Is the vector bus data checked without   Yes, since the bus passes it with no
its valid?                               exception.
======================================== =========================================

7 Not covered
=============

The testbench does not cover the following, and each needs another check.

* Scan: ``scan_out`` is not checked, and ``scan_en`` stays at 0.
  ``test_mode`` is 1 only in ``test=test_mode``, which checks the resets. The
  scan shift is covered by ``scripts/scan_shift.sh``, a zero-delay
  simulation of each level's final netlist through every chain, lockup
  latches included. It checks the chains' order and length, not their
  timing, which sign-off's shift mode checks.
* Wrapping: the INT32 wrap of the sums is in the scoreboard and the model, but
  no test runs enough passes to reach it. PASSES is not run past 2^16.
* Same-cycle events: a STATUS flag set in the cycle of its W1C, and an APB
  read in the cycle in which a status register changes, cannot be placed from
  the ports.
* Timing inside the drain: the exact cycle of the drain start, of its last
  up-projection read and of STATUS.DRAIN is not visible, so those events are
  checked with margins only. No SHIFT write completes between a job's last
  token and its first result beat, since the cycle in which a write reaches
  the core is not visible at the ports.
* Contents after a core reset: memories are always loaded again after a
  reset, as the specification requires, so stale contents are never read.
* Assertions inside the design, such as a same-address check in the memory
  models, are not part of this testbench.

8 Mutants
=========

The mutants check of each level was run with the present testbench on the
frozen RTL. In the engine the testbench catches 28 of 30 mutants over all
modules and 20 of 20 in control logic. In the tile, whose mutants act in all
16 tile instances of the engine and in the standalone tile of
``test=vector_bus``, it catches 28 of 30 and 19 of 20. Both levels meet their
bars. The reset value of the result-queue credits no longer survives in the
engine, because ``core_reset`` stalls the sink through a reset and into the
next drain.

The runs in the following table catch four mutants that survived an earlier
testbench. The engine's ports show neither tile mutant. A beat of count 1
leaves with count 7 and reaches no tile row, a beat of count 0 sends a beat
again to a row that already holds it, and a row valid stuck at 1 only makes
idle rows reload held operands and recompute sums that no token uses. The
standalone tile shows both. The two synchronizer mutants act only while
``test_mode`` is 1, and only ``test=test_mode`` drives it to 1.

============================================ =============== =============================================
Mutant                                       Run             Check that fails
============================================ =============== =============================================
``hops_a[2] | hops_a[1]`` stuck at 1 in      test=vector_bus a beat of count 0 or 1 leaves the tile on
``wt_valid_out`` (``tile_conveyor.v``)                       ``wt_valid_out`` two cycles later
``valid_q`` stuck at 1 in row 3              test=vector_bus ``act_valid_out[3]`` is 1 in the cycle after
(``tile_row.v``)                                             an idle cycle of row 3
``test_mode`` stuck at 0 as the condition    test=test_mode  ``act_ready`` and ``wl_tready`` are still 1
of ``port_reset`` in the core reset                          in the cycle in which ``rst_n`` falls
synchronizer (``reset_sync_ports.v``)
``~reset_n`` stuck at 1 in the APB reset     test=test_mode  no APB access completes while ``test_mode``
synchronizer (``reset_sync.v``)                              is 1, so the first one runs into the APB
                                                             timeout
============================================ =============== =============================================

The survivors in the following table change no value that the specification
defines, at any port and in any use that it allows, so no test written from
the specification can catch them. The engine's draw places tile mutants in
one tile of the engine, which only the engine's ports show, and leaves the
standalone tile as written.

============================================ ====== =============================================
Survivor                                     Level  Why no test catches it
============================================ ====== =============================================
clock pin of a conveyor bank clock gate      engine The bank register takes the same beat half a
inverted (``clock_gate.v``, bank 1 of stage  tile   cycle early. Only a token that reads the bank
B in ``u_tile_r0c1`` in the engine, bank 0          in the cycle of the write could show it. A
of stage A in the tile)                             bank is written only while no token reads it
                                                    (S3.3, interface sections 5.2 and 10), and
                                                    the specification gives no outcome for such
                                                    a read.
``valid_a`` stuck at 1 in ``u_tile_r2c3``    engine Stage A writes or passes on its last beat
(``tile_conveyor.v``)                               again in every cycle. That beat is the latest
                                                    for its row pair and bank, so no bank
                                                    changes.
``hops_a[2]`` stuck at 1 in ``forward_a``    tile   Stage B also loads beats of count 0. This
(``tile_conveyor.v``)                               changes ``wt_data_out``, ``wt_bank_out`` and
                                                    ``wt_hops_out`` only while ``wt_valid_out``
                                                    is 0, where the specification leaves them
                                                    open. Each beat in stage B is still written
                                                    at the edge after its load.
``valid1`` stuck at 1 in row 0               tile   Row 0 adds again in idle cycles. Row 1 reads
(``tile_row.v``)                                    row 0's sum only in the cycle after row 0
                                                    took the same token, which the skew of the
                                                    rows ensures, so ``psum_out`` and
                                                    ``apsum_out`` never show the extra sums.
============================================ ====== =============================================
