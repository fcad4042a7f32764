Hold buffers in the ECO stage
=============================

The ECO stage works on a routed database and its extraction (``route.odb``
and ``route.spef``). On run 7 it swapped threshold voltage only, which took
hold at FF from -10.3 to -1.8 ps and left four scan links failing. The
earlier stage of commit 479e532 inserted hold buffers and routed the changed
nets again, but detailed routing did not converge. Its log on run 7 (8
threads, 2 ps hold margin):

.. code-block:: text

   [INFO RSZ-0032] Inserted 89 hold buffers.
   ECO: 271 cells added or resized, 540 nets routed again
   [INFO DRT-0199]   Number of violations = 1657.
   Metal Spacing      368    830      0     16      0      5      0      2      0
   [INFO DRT-0199]   Number of violations = 1200.
   Metal Spacing      368    811      2      2
   [INFO DRT-0199]   Number of violations = 1196.
   Metal Spacing      368    810      2      2

Cause
-----

The 271 new cells are all single BUFx2_ASAP7_75t_R hold buffers, and no
buffer drives another. RSZ-0032 counts only the last repair pass. In a rerun
with ``-verbose``, the Buffers column fell from 112 back to 1 at iteration
190 while the block gained 271 instances. No existing cell moved.

M1 spacing stayed at exactly 368 markers over three iterations, and M2
spacing at 810 to 811. In the first full route of run 7, M1 spacing went from
70 markers to none, so markers that stay fixed here lie against shapes that
the router keeps. The database saved just before that detailed route was read
shape by shape. Kept wiring of 628 nets lies within 36 nm (twice the M2
spacing) of the new buffers, and 456 M2 segments and 227 V2 pads of 423 of
these nets lie inside the buffers' outlines. The ECO had placed the buffers
in empty sites under other nets' M2 wires. On 359 of the 542 buffer pins, a
kept wire covers at least one of the pin's M2 access tracks. The other
suspect, kept V1 pads or neighbouring cells against the new pins, is not
supported by the layout. No kept M1 shape and no M1 shape of a neighbouring
cell is closer than the 18 nm M1 spacing to a new buffer's M1 shapes, and 41
pads are exactly 18 nm away.

Fix
---

The threshold-voltage swap still comes first. If it closes timing, the
database is saved with its routing unchanged. Otherwise ``repair_timing``
repairs setup (when it fails) and then hold to ``ECO_HOLD_MARGIN``, 2 ps by
default. The new and resized cells are legalized with every other cell
locked, and any cell that moves anyway also counts as changed. Wires are
destroyed on every net connected to a changed cell's pins. They are now also
destroyed on every net with an M1 or M2 shape, or a V1 or V2 via, within
36 nm of a changed cell's outline. Clock leaves are included, because the M2
jogs at their flip-flops reach into the next sites. Incremental global routing
and a detailed route follow, with a marker report for each iteration. The
stage counts new cells itself and does not rely on RSZ-0032.

Results
-------

Run 7 before the ECO, extracted:

.. code-block:: text

   Setup at slow, extracted: WNS 37.0 ps, TNS 0.0 ps
   Hold at slow, extracted: WNS -3.1 ps, TNS -5.5 ps
   Hold at fast, extracted: WNS -10.3 ps, TNS -379.0 ps

The new stage ran on run 7's database up to the call to the detailed router,
where the database was saved. The 1 ps margin is the forced case, and 2 ps is
the default. Up to that point a session took 2 min 10 s and 2.7 GB with four
threads. Hold after repair is the repair's own final figure, with estimated
parasitics on the new nets.

.. list-table::
   :header-rows: 1

   * - 
     - Stage of 479e532, 2 ps
     - New stage, 2 ps
     - New stage, 1 ps
   * - Threshold-voltage swaps
     - none
     - 159
     - 159
   * - Hold at FF after the swaps (ps)
     - 
     - -1.8
     - -1.8
   * - Hold buffers added (RSZ-0032)
     - 271 (89)
     - 122 (95)
     - 61 (35)
   * - Nets routed again: on changed pins, over changed cells
     - 540, 0
     - 244, 302
     - 121, 140
   * - Clock leaves among them
     - 0
     - 32
     - 15
   * - Kept M1 and M2 shapes within 36 nm of a new buffer
     - 1,208
     - 0
     - 0
   * - Worst hold after repair (ps)
     - 2.0
     - 2.0
     - 1.0
   * - Router markers per iteration
     - 1,657, 1,200, 1,196, stopped in the fourth
     - not run
     - not run
   * - Detailed route time per iteration (min), peak memory
     - 23.4, 22.7, 17.2, 26.6 GB
     - not run
     - not run

In a copy of the constraints with no hold uncertainty, hold at FF was -2.3 ps
before the ECO. One swap cleared it, and the stage printed ``ECO: no buffer
needed, routing unchanged`` and saved the database after 1 min 38 s.

Not checked
-----------

The new stage has not been run through detailed routing. Its marker count
(0 is the goal), its routing time and memory per iteration, and the extracted
slack after the ECO are unmeasured. The 1 ps case reproduces with
``ECO_HOLD_MARGIN=1 make eco`` on run 7's routed database. The marker list of
the earlier stage was never written, so it is not known which shapes the 368
M1 markers touch. The geometry and the markers' constancy point to the kept
wires over the buffers, but the router has not confirmed this. Run 7's two M4
spacing markers at the abutting stacked sample banks come from its floorplan,
not from the ECO, and were not looked at here. Rerouting 15 to 32 clock
leaves can move their latency, and this was not measured. Whether the
unchanged database from the no-buffer case matches its input was not compared.
