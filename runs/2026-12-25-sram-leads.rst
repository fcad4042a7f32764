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
then global route and repair as in run 29:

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
