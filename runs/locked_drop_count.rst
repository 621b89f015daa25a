Locked testbench with the 20-bit drop count
===========================================

The lock now holds the testbench's reference model, scoreboard and four-state
checker with the 20-bit drop count of the interface (section Event word). The
project's copies still held 16 bits, so the lock check failed on them, the
four-state probes ``q_drops`` and ``d_drops`` watched only the lower 16 bits of
the write side's ``drops`` register, and the scoreboard stopped each port's
count at 65,535. Commit ff4683f copies the three files unchanged and removes
the row ``xcheck-drops`` from ``signoff/pending``. No RTL, constraint or flow
file changed, so no layout was built and no whole sign-off was run.

Before the copy, on commit 751d23d::

   fail files: 3 of 17 locked files are missing or changed: tb/cnla_model_pkg.sv, tb/cnla_scoreboard_pkg.sv, tb/cnla_xcheck.sv
   LOCK FAIL

After it, on commit ff4683f::

   pass files: 0 of 17 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Lock and bench checks
---------------------

``signoff run signoff/NAME.toml --only lock,bench``, each configuration with
its own ``--out``::

   cnla_port    PASS  lock   3 of 3 items passed
                PASS  bench  16 of 16 items passed, 199 s
   cnla_top     PASS  lock   3 of 3 items passed
                PASS  bench  24 of 24 items passed, 220 s
   cnla_top_ir  PASS  lock   2 of 2 items passed
                PASS  bench  24 of 24 items passed, 260 s

The top's bench items hold all twelve runs of the bench (``workload``,
``throughput``, ``deskew``, ``resets``, ``reset_min``, ``overflow``,
``config``, ``review``, ``cases``, ``scan``, ``service_tag`` and the deskew run
with a service tag), each ending ``BENCH PASS``. The figures stayed as
recorded: two core cycles an event in all three throughput measures (2.0002
with one way) and two counts of deskew.

Four-state run
--------------

``make sim-4state``::

   xcheck: core reset 1 ended at 16.409 ns, 563 probes (6925 bits) watched
   xcheck: core reset 2 ended at 1561.317 ns, 563 probes (6925 bits) watched
   BENCH PASS
   xcheck: 563 probes (6925 bits) watched over 3599 core cycles, 1349083 samples, 0 unknown

============================ ================ ================
Four-state run               16-bit checker   20-bit checker
============================ ================ ================
probes                       563              563
bits watched                 6,861            6,925
samples                      1,349,083        1,349,083
unknown                      0                0
============================ ================ ================

The 64 new bits are the upper four of ``q_drops`` and ``d_drops`` in each of
the eight partitions. The sample count is of probes, not bits, so it did not
change.

Long-stall run
--------------

``make sim-drop-stall`` compiles the locked model and scoreboard beside its
own receiver, so it was run again on ff4683f::

   drop stall: drop total of port 3 is 65635
   drop stall: PASS, 30 checks, port 3 carried and totalled 65635 drops

Landing checks
--------------

``.ci/run`` passed on a clean clone of commit 38315fc, which adds only
documents to ff4683f, with ``make test`` in 484 s. Its run of the top's
mutants and coverage on the copied bench::

   PASS  coverage     3 of 3 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 469 s
   all pass 96.667 % (at least 85), 29 of 30 caught
   control pass 90 % (at least 70), 18 of 20 caught

The survivors are the three of ``drop_count_stall``: 29 (port 5's drop-total
update inverted), 92 and 109. The copy changed only the width of the bench's
counts, and mutant 29 survives it as before. Why the run ``overflow`` passes
with it was not traced. The core bench and the long-stall run catch it
(verification plan, section Coverage and mutants).

Not run
-------

The gate-level runs, the partition's mutants and the whole sign-off of each
configuration were not run on these commits. The layouts and the figures of
the run record ``drop_count_stall`` stand for them.
