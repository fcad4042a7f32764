SRAM leads: short branches and an ECO trim
==========================================

Run 25's own clock report failed two SRAM leads at FF: weight bank 0 at
42.0 ps and weight bank 1 at 33.9 ps, against the specification's 45 to 75 ps.
The clock tree stage had put both at 47.2 and 55.0 ps on placement estimates.
This record finds where the leads moved, changes the branch tuner and adds a
lead step to the ECO stage (commit ca917f7), and shows each on run 25's
databases before the clean run of that commit.

Where the leads moved (run 29)
------------------------------

Run 29 ran the routing stage's global route and repair (the stage's script up
to detailed routing) on a copy of run 25's ``cts.odb`` with the scripts of
dc0475c, and measured the leads on global-route parasitics. It came out as run
25's route stage had: setup -0.7 ps at SS and hold +15.0 ps at FF on global
routes. Leads at FF, from the clock tree stage's report, run 29, and run 25's
final database with its SPEF:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock tree stage
     - Global routes (run 29)
     - Extracted (run 25)
   * - Sample bank 0
     - 59.2 ps
     - 59.1 ps
     - 59.3 ps
   * - Sample bank 1
     - 66.5 ps
     - 67.8 ps
     - 69.6 ps
   * - Sample bank 2
     - 58.4 ps
     - 59.6 ps
     - 53.2 ps
   * - Sample bank 3
     - 50.9 ps
     - 53.4 ps
     - 53.0 ps
   * - Queue
     - 65.8 ps
     - 71.3 ps
     - 68.5 ps
   * - Weight bank 0
     - 47.2 ps
     - 46.6 ps
     - 42.0 ps
   * - Weight bank 1
     - 55.0 ps
     - 49.3 ps
     - 33.9 ps
   * - Weight bank 2
     - 59.7 ps
     - 57.5 ps
     - 56.8 ps
   * - Weight bank 3
     - 57.0 ps
     - 57.5 ps
     - 56.2 ps

Stage by stage along weight bank 1's paths (FF, global routes against
extracted), the input register path, ten cells from the clock port through
``core_clk_tap_2_1``, the row clock gate and three buffer levels, arrives
18.6 ps sooner on extracted wires. Most of that is on the trunk wires (root to
centre 4.7 ps, half to tap 4.7 ps) and the rest about 1 ps a stage. The SRAM
hung on ``core_clk_trunk_half_0``, the other trunk half, 154 um from its leaf.
Its branch wire, from the driver beside the trunk buffer to the leaf beside
the macro, took 43.9 ps on global routes and 54.0 ps extracted. The two
errors add up against the lead. Weight bank 0 hung the same way (145 um).
The branch tuner had chosen those trunk buffers because it predicted every
untried tree buffer with the delay of the branch last measured, whatever its
length.

Tuner change
------------

``tune_branches`` now predicts a branch's delay on a tree buffer from the
delay measured on the tried tree buffer whose distance to the leaf is
nearest, and the SRAM branches take a tree buffer within 60 um of their leaf
whenever one is predicted or measured within the 5 ps tolerance. Only when
none is does the search go further. The port-register branches call the
tuner without a reach, as before.

Run 30 ran the clock tree stage of ca917f7 on a copy of run 25's placement,
then global route and repair as in run 29. Its scan chain list was run 25's
after that run's reordering, not the scan stage's, so the reordering and the
repair after it differ slightly from a run of the whole flow; the SRAM
branches hang on the same tree buffers as in the clean run below.

- Weight bank 0 hangs on ``clkbuf_regs_0_`` and weight bank 1 on
  ``clkbuf_regs_4_``, both under trunk half 1 with their input registers,
  26 and 50 um from their leaves. The other seven SRAMs hang as in run 25.
- Leads at FF at the clock tree stage: 58.0 and 65.0 ps (run 25: 47.2 and
  55.0). On global routes: 59.4 and 60.7 ps (run 29: 46.6 and 49.3).
- Sample bank 1 rose to 71.5 ps on global routes (67.8 ps), because trunk
  half 0 no longer drives the two weight-bank branches. Run 25's sample bank
  1 gained 1.8 ps from global routes to extraction.
- core_clk 269.3 to 338.6 ps at SS at the clock tree stage (run 25: 271.7 to
  341.2 ps); 1,603 hold buffers (1,623); setup +0.9 ps at SS and hold
  +14.5 ps at FF on global routes (-0.7 and +15.0).

The remaining error between global routes and extraction is then the part of
the register path below the shared tree buffer, about 7 ps on run 25's
figures, which the 60 ps target covers. This is a reading of run 25's stage
figures, not a measurement of the new tree after routing; the clean run
below measures it.

ECO lead step
-------------

``flow/scripts/eco_leads.tcl`` runs in the ECO stage before the hold swaps,
on the routing stage's extraction. A lead under 50 ps makes the clock gate
that clocks at least half of the SRAM's input registers slower by threshold
voltage, SLVT to LVT and then RVT. A lead over 70 ps does the same to the
buffers that clock the SRAM alone, the branch's leaf first. A swap is undone
if the registers' latest SS arrival passes the mean plus 45 ps or setup at SS
falls below 0 ps (or below its value before the ECO). The stage reports every
lead it touched and counts those left outside 45 to 75 ps.

Run 31 ran the ECO stage on a copy of run 25's ``route.odb`` and
``route.spef`` twice: first with an earlier draft of the step that had only
the lower bound, then with the committed step and ``ECO_LEAD_CEILING=65``, to
exercise the upper bound on run 25's leads, none of which passed 70 ps. The
second run printed:

.. code-block:: text

   ECO: SRAM u_sample_stage/u_bank_1/u_macro led by 69.6 ps at FF, 63.9 ps after the swaps, 50 to 65 ps wanted
   ECO: SRAM u_scheduler/u_queue/u_macro led by 68.5 ps at FF, 61.3 ps after the swaps, 50 to 65 ps wanted
   ECO: SRAM u_weight_banks/u_bank_0/u_macro led by 42.0 ps at FF, 46.4 ps after the swaps, 50 to 65 ps wanted
   ECO: SRAM u_weight_banks/u_bank_1/u_macro led by 33.8 ps at FF, 38.6 ps after the swaps, 50 to 65 ps wanted
   ECO: 8 clock cell swaps for SRAM leads, 1 SRAMs left outside 45 to 75 ps

The draft gave the same figures for the two weight banks. Each weight bank's
row clock gate went from SLVT to RVT, and each of the other two SRAMs' branch
leaf likewise. A gate's step from SLVT to RVT gives about 4.4 ps at FF; a
probe on run 25's final database found that a further step on the buffer
below the gate gives about 5 ps more at FF but takes the registers' latest SS
arrival from 315 to 334 ps, past the spread limit. The step therefore mends a
lead a few picoseconds short, not run 25's weight bank 1. Setup and hold after
the swaps were as without them (+30.5 ps at SS, +0.3 ps at FF after the two
hold swaps), and the stage kept the routing. Neither run went on to fill or
sign-off.

Clean run (run 32)
------------------

Run 32 is ``make signoff`` of ca917f7 in a new checkout at another path, with
an empty build folder, eight threads, started at 10:49 and ended at 15:33
(4 h 44 min). Stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis to placement
     - 52,452 cells, five lane instances; die 250.02 x 125.01 um
     - 15 min
   * - Clock tree
     - core_clk 271.4 to 341.0 ps at SS on estimates; weight banks 0 and 1
       on ``clkbuf_regs_0_`` and ``clkbuf_regs_4_``, leading by 58.1 and
       65.9 ps at FF; every other SRAM on the tree buffer of run 25
     - 13 min
   * - Global route and repair
     - 0 overflow, setup -0.2 ps at SS, hold +14.7 ps at FF on global routes
     - 12 min
   * - Detailed route
     - 20,238, 3,751, 2,808, 168, 12, 0 markers (28.7, 36.7, 24.6, 16.1,
       5.8, 8.8 min), 25.6 GB peak
     - 121 min
   * - Extracted timing
     - setup +27.9 ps at SS, hold +4.1 ps at SS and -10.7 ps at FF (one
       endpoint)
     - 1 min
   * - ECO
     - sample bank 1's lead 70.0 to 68.0 ps (branch leaf to LVT); two hold
       swaps left -7.3 ps at FF, so the stage added two hold buffers and
       one slew buffer and routed every net again: 20,521, 3,623, 2,844, 117, 4, 0 markers (21.0, 32.7, 25.2, 13.7, 5.8 min and 1 s), 24.9 GB peak, 98.6 min; hold +3.6 ps at FF on the repair's estimates
     - 103 min
   * - Fill, GDS, views, sign-off, own checks
     - ``signoff run --record``: SIGNOFF FAIL on ``rebuilt`` alone; every own check passes
     - 19 min

The hold miss that sent the ECO to buffers was ``scan_in[5]`` into the first
flip-flop of chain 5, ``u_output/gen_half[0].gen_layer[0].gen_entry[4].word[28]``.
Its clock gate sits at the end of a 57 fF net from its tree buffer and took
44.6 ps at FF on extracted wires, so the flip-flop's clock arrives 53 ps after
the register that the port budgets count from. The chains begin with their
latest clock group (scan order by falling arrival), which gives the scan input
port its latest capture. The global route's 15 ps hold margin did not cover
the 25 ps between estimate and extraction on that path.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 0 s
           fail handoff/gordes_ulc_slow.lib: 1 entries differ from build/flow/views/gordes_ulc_slow.lib: (its groups)
           fail handoff/gordes_ulc_fast.lib: 1 entries differ from build/flow/views/gordes_ulc_fast.lib: (its groups)
   SIGNOFF FAIL gordes_ulc (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The LEF equalled run 25's. The two Liberty models hold one more table
template than run 25's, and several pin capacitances differ by more than 1%
(for example 0.6307 against 0.6129 fF), so the committed models had to be
replaced. Sign-off figures: setup +74.7 ps (func, SS) and +413.0 ps (shift,
SS); hold +3.6 ps at FF and +21.5 ps at SS; clock edges 29.4 ps at TT; IR drop
1.88% (VDD) and 1.70% (VSS); 82.0 mW; 52,452 cells at synthesis and 55,595
placed; 0 router markers; 0 DRC markers outside the stock rules on the 68 of
338 windows that the command draws.

The own checks (``make own-checks``, run by ``make signoff``) all passed: scan
flush of all eight chains, the clock report, the SLVT share (27.01%), lane
slack at SS and FF (setup at least +212.3 ps, hold at least +12.8 ps), no
unclocked register, the floorplan rules and the four-state reset simulation.
The clock report's SRAM leads at FF:

.. code-block:: text

   PASS  SRAM u_sample_stage/u_bank_0/u_macro lead at fast: clocked 50.0 ps before its 74 input registers, 45 to 75 ps required
   PASS  SRAM u_sample_stage/u_bank_1/u_macro lead at fast: clocked 67.8 ps before its 74 input registers, 45 to 75 ps required
   PASS  SRAM u_sample_stage/u_bank_2/u_macro lead at fast: clocked 56.1 ps before its 74 input registers, 45 to 75 ps required
   PASS  SRAM u_sample_stage/u_bank_3/u_macro lead at fast: clocked 52.7 ps before its 74 input registers, 45 to 75 ps required
   PASS  SRAM u_scheduler/u_queue/u_macro lead at fast: clocked 68.6 ps before its 55 input registers, 45 to 75 ps required
   PASS  SRAM u_weight_banks/u_bank_0/u_macro lead at fast: clocked 56.2 ps before its 138 input registers, 45 to 75 ps required
   PASS  SRAM u_weight_banks/u_bank_1/u_macro lead at fast: clocked 66.6 ps before its 138 input registers, 45 to 75 ps required
   PASS  SRAM u_weight_banks/u_bank_2/u_macro lead at fast: clocked 54.4 ps before its 138 input registers, 45 to 75 ps required
   PASS  SRAM u_weight_banks/u_bank_3/u_macro lead at fast: clocked 54.6 ps before its 138 input registers, 45 to 75 ps required

Weight banks 0 and 1 lead by 56.2 and 66.6 ps on the final database (58.1 and
65.9 ps at run 32's clock tree stage); run 25's lost 5.2 and 21.1 ps over the
same span. Sample bank 0 fell from 57.0 ps at the clock tree stage to
50.0 ps; it still hangs on the trunk centre, 163 um from its leaf, because no
tree buffer within 60 um gave its lead. core_clk ran from 255.3 to 320.7 ps at
SS (mean 284.3 ps) and 169.2 to 226.6 ps at FF (mean 192.8 ps), against run
25's 249.2 to 311.8 ps and 165.2 to 213.7 ps.

Commit 369a803 took run 32's views into ``handoff/`` and its figures
(written by ``--record``) into ``runs/signoff.csv``. Run 33 is ``signoff run
signoff/gordes_ulc.toml -D flow=build/flow --record`` on run 32's folder in its
checkout moved to 369a803, with nothing rebuilt:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS gordes_ulc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``--record`` left ``runs/signoff.csv`` unchanged. The own checks were not
run again on that unchanged database. A second clean ``make signoff`` of
369a803 or later had not been run then; run 34 (`Confirming clean run
<2026-12-25-confirming-run.rst>`_) is that run.
