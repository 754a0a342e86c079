.. ---------------------------------------------------------------------------
.. bench-throughput.rst : runs B01 and B02, sustained workload
.. ---------------------------------------------------------------------------

======================================
B01 and B02: sustained workload figure
======================================

1 Symptom
=========

The first sign-off bench check of ``gemm_engine`` (B01, ``signoff run
--only lock,design,bench``) failed the workload run:

.. code-block:: none

   workload: 768 tokens in 919 cycles
   FIGURE rows_per_cycle 0.8357
   ERROR cycle 6555 (5467287): rows_per_cycle 0.8357 is below 0.99

2 Diagnosis
===========

A debug build of the same bench printed ``act_valid``, ``act_ready`` and the
weight-load handshake in every cycle. The three jobs of four 64-token passes
were accepted in cycles 2451 to 2706, 3763 to 4018 and 5075 to 5330, that is
256 tokens in 256 cycles each, with ``act_ready`` held at 1 across every pass
boundary. The design therefore ran at one token row per cycle, and the
figure was wrong. The bench opened its measurement window before the first
token was accepted, which added the load time of the first weight set to
each job.

``wl_tready`` was seen to alternate during a job's final pass. That is the
loader taking one beat every second cycle while up-projection beats are held,
and it falls outside the measurement window.

3 Fix and result
================

The bench now counts from the cycle in which a job's first token is accepted,
as the interface specification defines the figure (section Throughput
figure).

======== ================= ==============
Run      rows_per_cycle    Bench runs
======== ================= ==============
B01      0.8357            0 of 1 pass
B02      1.0               11 of 11 pass
======== ================= ==============
