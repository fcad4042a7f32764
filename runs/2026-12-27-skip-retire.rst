Retire of a descriptor whose last PRB is skipped
================================================

A descriptor leaves the queue after its last PRB, whether that PRB was
issued or skipped, and its retire pulse lowers the count of its set. A
header for a loaded set is held while that count is not zero. The scheduler
has three cases of this retire that the bench did not reach or did not
check at the ports:

* The last PRB is skipped with no PRB of the descriptor computing. The retire
  takes the head's set in the next cycle. No run rewrote a set after such a
  retire, so a retire that named the wrong set (the set of the previous
  retire, set 0 after a core reset) passed every run.
* The last PRB is skipped while the PRB before it is still computing. The
  retire then waits for the last weight read of that PRB. No run reached
  this case.
* The skip is held for one cycle when its retire would fall in the cycle of
  the previous descriptor's retire. No run reached this case either.

The RTL is unchanged. The skip run (``test=skip``) gained three steps:

* 2469aff: set 0 is loaded beside set 3 and no descriptor names it. Once the
  two descriptors that leave through skipped last PRBs are gone, sets 3 and
  0 are rewritten, ``SET_CONFLICT_COUNT`` must not move, and one PRB on each
  rewritten set is checked against the new weights.
* c00a0f9, ``skip_while_issued``: PRB 51 of a two-PRB descriptor is skipped
  before PRB 50 sends its first beat (both read from the ports). Set 3 is
  rewritten during PRB 50, which must keep its old weights. The queue must
  then be empty, and a second rewrite of set 3 must leave
  ``SET_CONFLICT_COUNT`` unchanged.
* c00a0f9, ``skip_at_round_end``: 13 pairs of one-PRB descriptors, where
  group 7 starts u + 2 from 6 cycles before to 6 cycles after one PRB time
  from the beat that completed u. The queue must be empty after each pair,
  and sets 0 and 3 are rewritten at the end.

Faults
------

Each fault is a one-line change in a scratch copy of the RTL, outside the
repository, run with ``signoff run signoff/gordes_ulc.toml --only
design,bench``. The first two copies passed all 16 bench items with the
bench of 34fc6c1, and the other three with the bench of 2469aff.

.. list-table::
   :header-rows: 1

   * - Fault in the scheduler
     - Bench of c00a0f9, first message of ``test=skip``
   * - ``retire_set <= head_set`` removed
     - sets 3 and 0 rewritten after the skipped descriptors left: descriptor
       stream still busy after 1000 cycles, then ``SET_CONFLICT_COUNT``
       reads 3ed, expected 0
   * - ``retire_set`` takes the pending set on the skip path too
     - the same messages
   * - Retire pulse without ``~skip_issuing`` (retired at the skip and again
       after the last weight read)
     - PRB 50 layer 0 subcarrier 2: expected I -28745 Q 10099, seen I -8660
       Q 3083 (set 3)
   * - Pending retire set only by an issued last PRB (never retired)
     - descriptor stream still busy after 1400 cycles, then ``STATUS`` queue
       level 1
   * - ``retire_coming`` tied to 0
     - PRB 13 skipped 320 cycles after PRB 12 completed: ``STATUS`` queue
       level 1, expected an empty queue

Each copy fails only ``test=skip`` (15 of 16). The last three failed at the
same place with seeds 1 to 6 as well. A scratch copy of the RTL that prints both
retire cases showed each reached once in the skip run at five, six and seven
lanes and seeds 1 to 12, the held skip at an offset of exactly one PRB time
(320, 256 and 224 cycles).

On the RTL itself the bench passes 16 of 16 (26 s). Six and seven lanes
fail only the listed ``sample_order`` runs (256.08 and 224.99 cycles a PRB).
``--only coverage,mutants`` gives 99.7% of lines and 98.9% of branches, and
29 of 30 and 20 of 20 mutants caught, the survivor still bit 31 of the event
counters. A CI rehearsal (``.ci/run`` on a clean clone of c00a0f9, empty
``HOME``, 3 threads beside run 44's detailed route) passed in 19 min 31 s.

Limits of the new checks
------------------------

* The one-cycle hold of a skip has no effect at the ports. The bench proves
  that each start of u + 2 came at its planned offset, and the print in the
  scratch RTL shows that the window of 13 offsets holds the one cycle that
  reaches the hold. A change of the internal latency by more than six cycles
  would move it out of the window without a failure.
* The interface document does not say in which cycle a descriptor whose last
  PRB was skipped stops counting while the PRB before it still computes, so
  the rewrite during PRB 50 is checked through the weights that PRB 50 uses,
  not through ``SET_CONFLICT_COUNT``.
* Sign-off runs the skip run with seed 5 only. The other seeds and lane
  counts above were run by hand.

Runs 44 and 45
--------------

Run 44 is ``make signoff`` of 34fc6c1 (12 threads by default) in a new
checkout with an empty build folder, from 07:32 to 10:16 (2 h 44 min). It
shared the machine with the bench work above and, during its detailed route,
with the CI rehearsal. The detailed route gave run 41's markers by iteration
(20,070, 3,644, 3,088, 113, 4, 4, 0) in 1 h 43 min with a 25.3 GB peak, and
the ECO stage made one clock cell swap and needed no buffer. ``make
signoff`` exited 0 with **SIGNOFF PASS** (29 checks, ``lock`` and
``rebuilt`` passing, so the LEF and both Liberty models equal those in
``handoff/``), and every own check passed (145 PASS lines, as in runs 41
and 43). Its figures are run 42's: setup +53.7 ps (func, SS), hold +1.5 ps
(FF), 52,484 cells at synthesis, 82.2 mW.

Run 45 is ``signoff run signoff/gordes_ulc.toml -D flow=build/flow
--record`` from the main checkout at c00a0f9 on run 44's folder, with
nothing rebuilt (9 min 25 s). It runs the new bench on the RTL and on both
netlists:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 164 s
   PASS  gatesim      24 of 24 items passed, 264 s
   SIGNOFF PASS gordes_ulc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``synth/test=skip,seed=5`` and ``final/test=skip,seed=5`` pass from the
three random start states and all ones. ``runs/signoff.csv`` came out
unchanged. The own checks were not run again in run 45, since none of them
reads the bench.
