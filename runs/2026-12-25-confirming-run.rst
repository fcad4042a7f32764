Confirming clean run
====================

Run 34 is ``NUM_CORES=8 make signoff`` of commit f42e0f1 in a new checkout at
a path of its own, with an empty build folder, started at 16:09 and ended at
20:35 (4 h 26 min). f42e0f1 holds the flow of ca917f7 (run 32) and run 32's
views in ``handoff/``. The run exited 0: ``signoff run signoff/gordes_ulc.toml
--record`` gave **SIGNOFF PASS** with ``rebuilt`` passing, and every own
check passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis to placement
     - ``synth.v`` and ``synth_stat.txt`` byte for byte those of run 32
     - 13 min
   * - Clock tree
     - clock tree report as run 32's (core_clk 271.4 to 341.0 ps at SS on
       estimates); 1,386 hold buffers at this stage. Four cell orientations
       differ from run 32's ``cts.odb`` (below)
     - 10 min
   * - Global route and repair
     - 0 overflow, setup -0.2 ps at SS, hold +14.7 ps at FF
     - 12 min
   * - Detailed route
     - 20,238, 3,751, 2,808, 168, 12, 0 markers (24.7, 32.6, 22.6, 15.7,
       6.1, 8.0 min), 24,737 MB peak
     - 110 min
   * - Extracted timing
     - ``route_timing.log`` as run 32's; the body of ``route.spef`` (below
       its date line) byte for byte run 32's
     - 1 min
   * - ECO
     - as run 32: sample bank 1's branch leaf to LVT (70.0 to 68.0 ps), two
       hold buffers and one slew buffer, every net routed again: 20,521,
       3,623, 2,844, 117, 4, 0 markers (21.2, 31.2, 24.4, 14.6, 5.6 min and
       1 s), 24,779 MB peak, 97.1 min
     - 101 min
   * - Fill, GDS, views, sign-off, own checks
     - SIGNOFF PASS; every own check passes
     - 18 min

Two clock tree stage runs of a determinism probe (below) shared the machine,
three threads each, from 16:30 to 17:10, during placement, the clock tree
stage and the first detailed-route iteration.

Sign-off and own checks
-----------------------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS gordes_ulc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` left ``runs/signoff.csv`` unchanged, so every sign-off figure is
run 32's: setup +74.7 ps (func, SS) and +413.0 ps (shift, SS); hold +3.6 ps
at FF and +21.5 ps at SS; clock edges 29.4 ps at TT; IR drop 1.88% (VDD) and
1.70% (VSS); 82.0 mW; 52,452 cells at synthesis and 55,595 placed. The own
checks printed 170 PASS lines and no FAIL line; their clock report is run
32's line for line (core_clk 255.3 to 320.7 ps at SS, mean 284.3 ps; 169.2 to
226.6 ps at FF, mean 192.8 ps; SRAM leads 50.0 to 68.6 ps at FF).

Against run 32's folder, the views' LEF, both Liberty models, the netlists,
the SDCs, the pin list and the scan chain list are equal byte for byte, and
so is ``final.v``. The two SPEF views are equal below their date line. The
GDS views differ in 1,194 bytes, each the low byte of an hour, minute or
second in the date fields of the library header and of a structure header.

Repeatability of the clock tree stage
-------------------------------------

``cts.log`` differed from run 32's in one line: ``optimize_mirroring``
mirrored 17,942 instances against 17,940. A dump of every instance's name,
master, location and orientation found four orientations apart (three hold
buffers in the bottom row and one lane cell), and nothing else. To find the
step, the clock tree stage was run twice more from run 32's ``place.odb``
(three threads each, with the database written just before
``optimize_mirroring``): the two databases before the step were equal, and
after it two orientations differed. ``optimize_mirroring`` run alone on the
written database, eight times at one and three threads, gave the same
result each time. So the step is repeatable from a read database, but not
from the state that the clock tree stage leaves in memory.

The routing stage's legalization after its repair set those cells' orientation
again: ``route.odb`` of runs 32 and 34 holds the same orientation for every
instance, and the routed results and views are equal. This is why the run
repeats, and it rests on that legalization, not on a repeatable clock tree
stage. Writing the database and mirroring in a separate read has not been
tried in the flow.

The probe also showed that the clock tree stage reads ``scan_chains.txt``
from the build folder and writes its reordered chains over it, so the stage
run a second time in one folder reads its own output. A clean run is not
affected, since placement writes the file before the stage runs.

Release 1.2 (run 35)
--------------------

Commit ba6603e recorded run 34 and changed no flow, RTL, constraint or
hand-off file. Run 35 is ``signoff run signoff/gordes_ulc.toml --release -D
flow=build/flow`` on run 34's folder, its checkout moved to ba6603e, with
nothing rebuilt:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gordes_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

ba6603e is release 1.2 (tag v1.2). The own checks were not run again on the
unchanged database; run 34's stand.
