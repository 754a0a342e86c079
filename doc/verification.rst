.. ---------------------------------------------------------------------------
.. verification.rst : testbench, reference model and test plan
.. ---------------------------------------------------------------------------

=======================================
annan-gemm verification
=======================================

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

The eleven runs are listed in the following table, with the specification
section or design review finding that each one covers. Together they take
about 3 s of simulation on the RTL.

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
test=vector_bus       A counting pattern through a core reset, an APB reset and      R7, 7
                      both together, every beat exactly three cycles later.
test=registers        Reset values, read and write, unused bits, byte offsets,       9, 10
                      read-only registers, unmapped addresses, BAD_DEST from a
                      tdest 3 beat inside a set, STATUS.JOB and DRAIN, TOKENS,
                      PASSES, and a SHIFT write during a drain held to its end.
test=random +seed=1   Eight random jobs: random lengths (later passes sometimes      3, 4, 5, 6
test=random +seed=2   shorter or longer), random bubbles, gaps and back-pressure,
                      random shifts and slots, partial sets, and a later pass that
                      now and then presents another slot for a token.
test=model_cases      The jobs written by the reference model, compared beat for     3, 6
                      beat with the model and with the scoreboard.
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
                          samples it high, and no handshake completes.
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
Is the 16-cycle hold of set n+2          The first beat may be taken 16 cycles
inclusive?                               after the last token of pass n, or later.
Does "one beat every four cycles" hold   Yes. Consecutive handshakes are at least
across back-pressure and between jobs?   four cycles apart in every case.
Where does an up-projection beat taken   It is not before that token, so it
in the cycle of the final pass's first   applies to the next job.
token belong?
Can several beats share the free         Not tested. One beat at a time is sent in
window?                                  the window, and the job must use either
                                         the old or the new word throughout.
When does a drain start, for SHIFT       It is not visible at the ports. SHIFT is
writes?                                  never written between a job's last token
                                         and its first result beat, and a write
                                         issued during a drain must not complete
                                         before 20 of its 28 beats.
May ``act_ready`` fall for a core reset? Yes, besides the cycle after a pass's
                                         last token.
What does the 65th token become?         The pass ends at 64 tokens, and the 65th
                                         is the first token of the next pass.
                                         ``act_ready`` must fall after the 64th
                                         while the next set is missing.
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

* Scan: ``scan_out`` is not checked, and ``test_mode`` and ``scan_en`` stay at
  0. The scan shift is to be covered by a simulation of its own, which is
  not written yet.
* Wrapping: the INT32 wrap of the sums is in the scoreboard and the model, but
  no test runs enough passes to reach it. PASSES is not run past 2^16.
* Same-cycle events: a STATUS flag set in the cycle of its W1C, and an APB
  read in the cycle in which a status register changes, cannot be placed from
  the ports.
* Timing inside the drain: the exact cycle of the drain start, of its last
  up-projection read and of STATUS.DRAIN is not visible, so those events are
  checked with margins only.
* Contents after a core reset: memories are always loaded again after a
  reset, as the specification requires, so stale contents are never read.
* Assertions inside the design, such as a same-address check in the memory
  models, are not part of this testbench.

8 Mutants
=========

In the mutants run of the engine on commit a7cbe71 with the present
testbench (out folder ``build/signoff-mut``), the testbench caught 26 of 30
mutants over the engine and 20 of 20 in its control logic, the same four
survivors as in the run on the working tree before that commit. In the tile,
whose mutants act in all 16 tile instances, the run on that earlier working
tree (``build/bench_survivors/tile_after``) caught 28 of 30 and 17 of 20.
Both levels meet their bars. The reset value of the result-queue credits no longer
survives, because ``core_reset`` now stalls the sink through a reset and into
the next drain.

None of the survivors in the following table changes a value at the engine's
ports in functional operation. The testbench sees only those ports, so none
of its runs can catch them.

============================================ =============================================
Survivor                                     Why no run fails
============================================ =============================================
clock pin of a conveyor bank clock gate      the bank register takes the same data half a
inverted (``clock_gate.v``, stage B of       cycle early, and no token reads a bank in the
``u_tile_r0c1``, and stage A at tile level)  cycle in which a write to it lands
``valid_a`` of a tile conveyor stuck at 1    stage A writes or passes on its last beat
(``tile_conveyor.v``, ``u_tile_r2c3``)       again in every cycle, with the same data and
                                             bank, so no bank changes
``test_mode`` stuck at 0 in the core reset   the fault acts only while ``test_mode`` is
synchronizer (``reset_sync_ports.v``)        1, and the interface sets it to 0 in
                                             functional operation, as the testbench does
``~reset_n`` stuck at 1 in the APB reset     the fault likewise acts only while
synchronizer (``reset_sync.v``)              ``test_mode`` is 1
``hops_a[2]`` stuck at 1 in ``forward_a``    stage B also loads beats with count 0, but
(``tile_conveyor.v``, tile level)            each value in stage B is used at the edge
                                             after its load, before such a load can
                                             replace it
``hops_a[2] | hops_a[1]`` stuck at 1 in      a beat with count 1 leaves with count 7 and
``wt_valid_out`` (``tile_conveyor.v``, tile  reaches no tile row, and a beat with count 0
level)                                       sends stage B's last beat again to a row that
                                             already holds it
tile ``valid_q`` or ``valid1`` stuck at 1    an idle row reloads held operands and
(``tile_row.v``, tile level)                 recomputes sums that no valid token uses. The
                                             held Booth operands save power inside the
                                             tile and are not visible at the ports
============================================ =============================================
