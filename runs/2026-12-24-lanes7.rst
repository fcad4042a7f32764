Seven lanes
===========

Design review item R5 asks for a run at ``LANES`` = 7 that keeps the
sustained workload at 224 cycles a PRB. The bench may not override
parameters, so the top level now takes the default of ``LANES`` from the
define ``ULC_LANES``, which is set to 6 when no build defines it. At six lanes
the top level elaborates as before, and its synthesis gives the same cell
count as the main flow run (57,334 cells). The variant sign-off configuration
``signoff/gordes_ulc_lanes7.toml`` reads ``signoff/gordes_ulc_lanes7.json``,
which differs from ``design.json`` only in ``"defines": {"ULC_LANES": 7}``
and the claimed figure of 224, and it adds the goal ``bench_prb_cycles`` of
at most 224 to the locked limits. Nothing in the bench or the reference
model depends on the lane count, so neither needed a change for this run.

Commands
--------

.. code-block:: sh

   signoff run signoff/gordes_ulc_lanes7.toml --only design,bench --out /var/cache/gordes/lanes7-bench
   signoff run signoff/gordes_ulc_lanes7.toml --only lock,bench,goals --out /var/cache/gordes/lanes7-goals
   signoff run signoff/gordes_ulc.toml --only lock,design,bench --out /var/cache/gordes/bench-check
   make -f Makefile -f flow/lanes7.mk lanes7 LANES7_DIR=/var/cache/gordes/lanes7 NUM_CORES=4

The make target ``lanes7`` repeats the variant bench run and then runs the
ORFS synthesis of ``flow/config.mk`` twice, with ``VERILOG_DEFINES`` set to
``-DULC_LANES=6`` and ``-DULC_LANES=7``, each in its own ``WORK_HOME``. The
counts are from each run's ``synth_stat.txt`` (slow corner, LVT, RVT and
SLVT, before scan and repair).

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 32 s
   figures: bench_prb_cycles=224 bench_lane_stall_cycles=0
           pass bench_prb_cycles: 224 (at most 224)
   lanes7: 6 lanes, 57334 cells
   lanes7: 7 lanes, 63660 cells

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Six lanes
     - Seven lanes
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - ``FIGURE prb_cycles``
     - 256
     - 224
   * - ``FIGURE lane_stall_cycles``
     - 0
     - 0
   * - Cells, total with nine macros
     - 57,334
     - 63,660
   * - Flip-flops
     - 9,938
     - 10,294
   * - Cell area (um2, macros included)
     - 16,442
     - 17,179
   * - MAC lanes, all
     - 31,026
     - 37,163
   * - One MAC lane
     - 5,159 to 5,195
     - 5,256 to 5,340
   * - Output
     - 7,409
     - 7,555
   * - Scheduler
     - 1,471
     - 1,495
   * - Sample staging
     - 7,684
     - 7,697

Seven lanes add 6,326 cells, against the specification's estimate of about
5,200. The seventh lane accounts for about 5,300 of them, and the other lanes
grow by 60 to 180 cells each. At six lanes every lane only ever takes two of
the four layers, so synthesis reduces its weight select to two inputs. At
seven lanes every lane takes all four layers in turn, and some lanes take
three subcarriers. The output unit grows by 146 cells, 43 of them flip-flops,
for the capture of the seventh lane's accumulators.

Not checked
-----------

The seven-lane design was not taken through coverage, mutants, gate-level
simulation, placement or timing. The cell counts come from synthesis alone,
so the added lane's effect on the floorplan, the 53% utilization and the
accumulate paths is not known. The staging rate case of the protocol models
(every beat of a PRB accepted within 196 cycles of its first) is not measured
by the bench, which only shows that the workload holds 224 cycles a PRB with
no lane stall.
