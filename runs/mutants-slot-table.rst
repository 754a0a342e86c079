.. ---------------------------------------------------------------------------
.. mutants-slot-table.rst : runs M01 and M02, mutant check
.. ---------------------------------------------------------------------------

=========================
M01 and M02: mutant check
=========================

1 Symptom
=========

``signoff run --only mutants`` (M01) stopped before drawing a mutant,
because with no mutant on every run but ``vector_bus`` failed on the RTL as
Yosys reads it. The first error was in ``workload`` at cycle 2760, job 0,
token 1, with ``ffffaca8...`` seen and ``ffffcfb8...`` expected. Token 0 of
every job was right.

2 Diagnosis
===========

Only ``gemm_slot_table`` taken in its Yosys form reproduced the failure. Its
write ``slots[5*write_index +: 5] <= write_slot`` came out of Yosys as a
part-select at a negative offset, which Verilator simulated wrongly, so every
token but the first read a wrong slot in the drain.

3 Fix and result
================

Each slot-table entry now decodes its own index. The function is unchanged,
and the RTL bench passed before and after.

======== ================================ ================================
Run      gemm_engine                      gemm_tile
======== ================================ ================================
M01      cannot run                       not run
M02      27 of 30 (90%), 20 of 20 (100%)  passes
======== ================================ ================================

The survivors of M02 are listed in the verification plan. They get better
tests, and the design is not changed to remove them.
