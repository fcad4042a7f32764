Repairs to release 1.2
======================

Release 1.2 had four faults: a skipped PRB that was its descriptor's last kept
its staging slot when no descriptor followed, ``hreadyout`` could be low at
the first ``hclk`` edge after power-up while ``hresetn`` was low, sign-off's
shift mode timed no register behind a clock gate and no ``scan_en`` path, and
six and seven lanes missed their PRB rate under one legal sample order. The
first two were mended in the RTL (6e05fc7), the third in the constraints
(b726b8a, 7853f3d, 015ff77), and the fourth is a listed miss. The repaired
design was laid out once, by run 37, a clean ``make signoff`` of 015ff77. Its
one routing marker was mended by an ECO (57ba62f, run 38), and run 40, a
clean ``make signoff`` of 1c58a04, rebuilt run 38's result and signed it
off.

Shift-mode constraints (run 36)
-------------------------------

With ``scan_en`` held at 1 by case analysis, OpenSTA takes every ASAP7 clock
gate's CLK to GCLK arc as constant, so no register behind a gate is clocked.
``scan_en`` is now left free in ``shift``, with 40% of the shift period as
input delay. Run 36 was ``make signoff`` of aa30567 at 12 threads, started at
10:41. Its placed database served three checks while it ran:

- ``signoff run --early`` failed the first shift SDC, which dropped the copy
  of ``scan_en`` at the other clock's registers by false paths through the
  port. A crossing keeps a bound, and the two false paths matched no path in
  the command's search. Timing ``scan_en`` against each clock, with the
  crossings bounded at one core period of the mode (10 ns in ``shift``),
  passed ``exceptions``, ``constrained`` and ``sdc``, and ``crossings`` passed
  on its netlist.
- The unclocked-register count on its clock tree database gave 0 of 9,590
  with the shift SDC and 8,342 with a copy that holds ``scan_en`` at 1
  (`Own checks on bad inputs <own_checks.rst>`_).
- A session on its clock tree database with the shift SDC found ``scan_en``
  missing hold at the SE pins of the ``hclk`` registers at FF:

  .. code-block:: text

     u_ahb_slave/hrdata[27]$_SDFFE_PN0P_/SE (SDFHx1_ASAP7_75t_L)   61.94   60.30   -1.64 (VIOLATED)

  The flow timed ``scan_en`` against ``core_clk`` alone, so those pins were
  a crossing with hold dropped, and no stage repaired them.

Run 36 was stopped during the routing stage's repair. Commit 015ff77 gives
``scan_en`` a minimum input delay against ``hclk`` in the flow SDC too, so
the flow repairs hold at both domains' SE pins and clock gates, and moves the
whole shift constraint into the shared file.

Run 37
------

Run 37 is ``NUM_CORES=12 make signoff`` of 015ff77 in a new checkout with an
empty build folder, from 11:12 to 13:52 (2 h 40 min). Synthesis gave 52,481
cells (release 1.2: 52,452).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis to placement
     - setup +0.5 ps after placement repair
     - 14 min
   * - Clock tree
     - core_clk 274.5 to 348.5 ps at SS on estimates, 1,572 hold buffers
     - 13 min
   * - Global route and repair
     - overflow 0, setup +1.5 ps at SS, hold +15.0 ps at FF, 417 hold
       buffers
     - 11 min
   * - Detailed route
     - 20,280, 3,616, 2,809, 111, 3, 1, 0 markers, 25.5 GB peak
     - 94 min
   * - Extracted timing and ECO
     - setup +28.0 ps at SS, hold +2.1 ps at FF; four clock cell swaps for
       the SRAM leads, no buffer
     - 3 min
   * - Fill, GDS, views, sign-off, own checks
     - SIGNOFF FAIL on ``routing`` and ``rebuilt``; every own check passes
     - 25 min

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 0 s
   FAIL  routing      5 of 7 items passed, 593 s
           fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and u_output/_00266_ at 153.904 20.235 um
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and u_output/_00266_ at 153.904 20.235 um
   SIGNOFF FAIL gordes_ulc (not signed off): 26 passed; failed: routing, rebuilt

``rebuilt`` failed because ``handoff/`` held release 1.2's models. The
routing marker is one that the router's last iteration did not count. The
router's own DRC check over the die of the ECO's database reports 539
markers, among them this one and many between signal nets that sign-off does
not report, so that check cannot serve as the ECO's measure.

Routing ECO (run 38)
--------------------

The ECO stage now routes again the nets that ``ECO_EXTRA_NETS`` names even
when timing needs no cell, and the eco stage names them with every other
net's wiring held (57ba62f). Trials on a copy of run 37's routed database:

.. list-table::
   :header-rows: 1

   * - Nets routed again
     - ECO's DRC check
     - Sign-off ``routing``
   * - ``u_output/_00266_``
     - 2 new markers
     - FAIL: Corner Spacing on M3 with ``net388`` and
       ``gen_lane[4].u_lane/_0507_``
   * - those three nets
     - 0 new markers
     - PASS, 6 of 6

The router does not count corner spacing against held wiring, which is why
the first trial met the two neighbours. Run 38 is ``make finish views`` in
run 37's folder at 57ba62f, which reran the ECO stage and what follows it,
then ``signoff run --record`` and ``make own-checks``.

Run 38 took 27 min: the ECO stage (73 s of routing, 0 new markers in its
check), fill and GDS, the views, sign-off and the own checks.

.. code-block:: text

   ECO: 0 nets on changed pins and 3 other nets routed again
   Detailed route after the ECO: 0 DRC markers, 3 nets routed again by the ECO, 73 s, other wiring held
   ECO DRC check: 19 markers after the ECO, 21 before, 0 new
   PASS  routing      6 of 6 items passed, 458 s
   FAIL  rebuilt      1 of 3 items passed, 0 s
   SIGNOFF FAIL gordes_ulc (not signed off): 27 passed; failed: rebuilt

Every own check passed (``make own-checks``, exit 0): the scan flush of all
eight chains, the clock report, SLVT share 26.89%, lane slack, 0 of 9,590
registers unclocked in the flow session and on the final database with the
``func`` and the ``shift`` SDC, the floorplan rules, and the four-state reset
simulation. From the clock report, on extracted wires:

.. code-block:: text

   PASS  core_clk skew at slow: 9491 registers from 252.3 to 326.2 ps, 42.3 ps from the mean of 284.0 ps, 50 ps allowed
   PASS  core_clk skew at fast: 9491 registers from 168.2 to 223.3 ps, 32.2 ps from the mean of 191.1 ps, 50 ps allowed
   PASS  SRAM u_sample_stage/u_bank_2/u_macro lead at fast: clocked 48.8 ps before its 74 input registers, 45 to 75 ps required
   PASS  SRAM u_sample_stage/u_bank_1/u_macro lead at fast: clocked 67.3 ps before its 74 input registers, 45 to 75 ps required

Sign-off (run 39)
-----------------

Commit 1c58a04 took run 38's Liberty models into ``handoff/`` (its LEF
equals release 1.2's). Run 39 is ``signoff run signoff/gordes_ulc.toml
--record`` from the main checkout at 1c58a04 on run 38's folder, with
nothing rebuilt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS gordes_ulc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 32)
     - Run 38
   * - Setup, func at SS
     - +74.7 ps
     - +60.6 ps
   * - Setup, shift at SS
     - +413.0 ps
     - +984.6 ps
   * - Hold at FF
     - +3.6 ps
     - +2.1 ps
   * - Timed endpoints
     - 40,756
     - 50,535
   * - Endpoints under an exception
     - 336
     - 19,878
   * - Cells at synthesis
     - 52,452
     - 52,481
   * - Power at TT
     - 82.0 mW
     - 82.1 mW

The shift mode now times 9,771 ``scan_en`` endpoints (SE pins and clock
gate test enables): setup +5,028 ps at SS, hold +9.6 ps at FF and +17.6 ps
at SS, and +13.6 ps at FF at the ``hclk`` registers. Its worst setup is the
reset recovery bound, as the crossings now have 10 ns. The endpoints under an
exception grew by the copies of ``scan_en`` at the other clock's registers,
which the crossing bounds take. The worst hold at FF, +2.1 ps, is a lane
path in both modes.

Confirming clean run (run 40)
-----------------------------

Run 40 is ``make signoff`` of 1c58a04 (12 threads by default) in a new
checkout with an empty build folder, started at 14:35. Synthesis and
placement came out byte for byte run 37's, the clock tree stage's report
equalled run 37's, and the detailed route gave the same markers by iteration
(20,280, 3,616, 2,809, 111, 3, 1, 0). The ECO routed the same three nets (66
s, 0 new markers). ``optimize_mirroring`` mirrored 18,035 instances against
run 37's 18,033, the stage's known lack of repeatability, and the result
still came out equal: the views' LEF, both Liberty models, netlists, SDCs,
pin and scan chain lists and ``final.v`` are byte for byte run 38's, the SPEF
views are equal below their header, and the GDS differs in 1,182 bytes of
its date fields.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS gordes_ulc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``--record`` wrote ``runs/signoff.csv`` equal to run 39's. The sign-off
verdict came 2 h 38 min after the start, and the run exited 0 at 2 h 47 min:
every own check passed (145 PASS lines, no FAIL), with the clock report,
SLVT share (26.89%) and the unclocked-register counts (0 of 9,590 in the
flow session and with the ``func`` and ``shift`` SDC) as run 38's.

Not run: the release bars (``--release``); no release has been cut from the
repaired design.
