Five-lane sign-off
==================

Run 12 is the first ``make signoff`` of the five-lane design from an empty
build folder, at commit 501f546 and eight threads: synthesis, placement, the
clock trunk, routing, the ECO stage, fill, GDS, the hand-off views, ``signoff
run --record`` and the own checks, in 2 h 54 min. Its verdict was SIGNOFF FAIL.
One net missed its slew limit, and the five pending rows carried over from
run 7 all described misses that had gone, which the sign-off command fails in
its own right. Every own check passed.

Run 13 continues run 12 at commit c39f4c0. The ECO stage of that commit
buffers nets over their electrical limits, and the pending list is empty. The
stages up to routing have the same inputs by content as in run 12, so make
took run 12's routed database and reran the ECO stage, fill, GDS, the views,
``signoff run --record`` and the own checks.

Run 12, stage by stage
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - 52,452 cells, five lane instances
     - 3 min
   * - Floorplan to placement
     - die 250.02 x 125.01 um, 52.90% at the floorplan, setup +1.2 ps at
       SS after repair (ideal clocks)
     - 13 min
   * - Clock tree, on global routes
     - core_clk 331.8 to 396.2 ps at SS (mean 353.6), 204.0 to 250.8 ps at
       FF, SRAM leads 54.1 to 68.8 ps at FF, worst clock edge 41.0 ps at TT,
       1,927 hold buffers by name. Setup and hold misses only on
       ``scan_en`` (below)
     - 9 min
   * - Global route and repair
     - 0 overflow, setup +4.9 ps at SS, hold +2.3 ps at FF, 460 hold
       buffers
     - 14 min
   * - Detailed route
     - 0 markers after six iterations, 1 h 51 min, 25.1 GB peak
     - 111 min
   * - Extracted timing
     - setup +43.6 ps at SS, hold +17.9 ps at SS and +2.0 ps at FF
     - 1 min
   * - ECO, fill, GDS, views
     - no change needed by timing, so the routing was kept
     - 9 min
   * - Sign-off and own checks
     - SIGNOFF FAIL (below), own checks PASS
     - 14 min

The stage misses at the clock tree all lie on ``scan_en``, which the flow's
SDC leaves free so that shift paths get hold repair: setup -125.0 ps at SS on
global routes and hold -38.3 ps at FF on ``scan_en`` to the SE pins of lane 3.
The global-route repair took both to the figures above. Sign-off holds
``scan_en`` by case analysis in both modes, so those paths are not timed
there.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Time
     - Peak memory
   * - 0
     - 20,413
     - 26 min
     - 22.9 GB
   * - 1
     - 3,868
     - 39 min
     - 25.1 GB
   * - 2
     - 2,922
     - 26 min
     - 25.1 GB
   * - 3
     - 131
     - 17 min
     - 25.1 GB
   * - 4
     - 6
     - 4 min
     - 25.1 GB
   * - 5
     - 0
     - 1 s
     - 25.1 GB

The router writes a report from the second iteration on. Of the 3,229
markers after iteration 1 that name their nets, 1,686 are M2 end-of-line
keep-outs and 337 M2 end-of-line spacings, spread over the whole cell field
with at most 246 in any 25 um square. None lies at a macro edge. The six
after iteration 4 are all on M2 in one spot of lane 3. The 1 um gap between
the stacked sample banks has 0 markers, and the M4 spacing markers of run 7
did not return.

Sign-off of run 12
------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 228 s
           fail slew/func/FF: 7 pins over; worst load_slew153/A 0.3255 ns (at most 0.32), gen_lane[4].u_lane/partial_sum[40]$_DFF_P_/SE 0.3253 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 235 s
           fail pending/hold/*: nothing fails under the pending row gordes_ulc:slack:hold/*: remove the row
   FAIL  rtl          6 of 7 items passed, 397 s
           fail pending/registers: nothing fails under the pending row gordes_ulc:rtl:registers: remove the row
   FAIL  routing      6 of 7 items passed, 459 s
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row gordes_ulc:routing:rules/Metal_Spacing/M4: remove the row
   FAIL  clocks       16 of 17 items passed, 482 s
           fail pending/slew/*: nothing fails under the pending row gordes_ulc:clocks:slew/*: remove the row
   SIGNOFF FAIL gordes_ulc (not signed off): 23 passed; failed: rtl, routing, slack, clocks, electrical

The seven pins over the limit hang on one net of the ``scan_en`` tree,
driven by ``wire169`` (BUFx24, SLVT) across the lane field. The routed wire
gives 320.6 to 325.5 ps at FF against 320 ps. The route stage's extracted
report showed the same seven pins, but the ECO stage of 501f546 looked only
at setup and hold, so it kept the routing. Commit c39f4c0 makes the ECO stage
count slew and capacitance misses on the extracted wires and, where any
remain, run ``repair_design`` before the hold repair. On run 12's routed
database ``repair_design`` found the one net and inserted one buffer.

The other four failures are the pending rows of run 7, whose causes the
five-lane flow removed: the ``rtl`` check pairs every register (state
machines kept in the RTL encoding), hold is +2.0 ps at FF, the clock edges
are 30.9 ps at TT against 60, and the sample-bank gap has no marker.

Run 12 figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 7 (six lanes)
   * - Setup, SS
     - +46.6 ps
     - +45.8 ps
   * - Hold, FF
     - +2.0 ps
     - -1.8 ps
   * - core_clk at the registers, SS (own clock report)
     - 299.4 to 369.3 ps, mean 330.3
     - 82.5 ps from the mean
   * - core_clk at the registers, FF
     - 183.5 to 232.0 ps, mean 206.0
     - 
   * - Clock edge at TT
     - 30.9 ps
     - 83.7 ps
   * - Placed cells, cell area
     - 55,985, 8,691 um2
     - 9,630 um2
   * - Router markers
     - 0
     - 2
   * - Power at TT, workload
     - 81.2 mW
     - 85.1 mW
   * - IR drop
     - 1.88%
     - 1.79%
   * - SLVT share
     - 23.3%
     - 23.7%

The insertion at the registers came out 27 ps lower on the extracted wires
than on global routes (369.3 against 396.2 ps at SS).

ECO of run 13
-------------

Three ECO stages were run on run 12's routed database:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Result
   * - c39f4c0
     - ``repair_design`` on the extracted parasitics: 1 buffer on the
       ``scan_en`` net, its 2 nets and 5 nets over it rerouted
     - Detailed route stopped 14 min into its first iteration with
       DRT-1231, no access point on the D pin of
       ``u_output/gen_half[1].gen_layer[0].gen_entry[10].word[9]``, with 519
       markers at 70% of the pass
   * - 6405a8d
     - The same, with two free sites kept beside the new buffer
     - The same error on the same pin after 15 min, and the same 519
       markers
   * - run 14, HEAD's stage with ``ECO_NO_LOAD_SWAP=1
       ECO_EXTRA_NETS=net31``
     - The buffer of c39f4c0, with the wires of ``net31`` taken off too
     - No DRT-1231. The first iteration took 28 min (23.3 GB) and left 911
       markers, the second stood at 882 after 7 min of its pass. Stopped
       there, when the session's time ran short
   * - ff76662
     - Each load of the net made RVT where the cell's outgoing setup
       paths keep 50 ps, before any buffer
     - 83 loads swapped, 0 pins over the limit, setup and hold unchanged,
       routing kept. Stage time 1 min

.. code-block:: text

   Before: setup 43.6 ps at SS, hold 17.9 ps at SS and 2.0 ps at FF
   ECO: 7 pins over their slew or capacitance limit
   ECO: 83 loads on 1 nets made RVT, 0 pins left over their limit
   After the load swaps: setup 43.6 ps at SS, hold 17.9 ps at SS and 2.0 ps at FF
   ECO: no buffer needed, routing unchanged

RVT input pins of the same footprint have about 4% less capacitance than LVT
ones (SE of SDFHx1 at FF: 1.155 against 1.201 fF), which took the far end of
the net under 320 ps. The D pin that DRT-1231 named lies on ``net31``, a
net of ten loads in the output field at (191.2, 25.9) um. Whether the ECO
had taken that net's wires off, and why the pin lost its access points, was
not found, and the padding did not change the outcome. In run 14 the net
was rerouted as well (it had not been among the nets that the stage took
off), and the error went away. The router then worked on the whole die in
each iteration, as in a fresh route, and one buffer left 911 markers after
the first. The buffer path of the ECO stage therefore has still not been
shown to converge on a routed database.

Sign-off of run 13
------------------

Run 13 used run 12's stages up to routing, because their inputs had not
changed by content, and reran the ECO stage, fill, GDS, views, sign-off and
own checks at ff76662 in 26 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 222 s
   PASS  slack        42 of 42 items passed, 227 s
   PASS  rtl          6 of 6 items passed, 419 s
   PASS  routing      6 of 6 items passed, 456 s
   PASS  clocks       16 of 16 items passed, 461 s
   PASS  drc          3 of 3 items passed, 492 s
   PASS  ir           2 of 2 items passed, 503 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS gordes_ulc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of run 12 but for the power (81.2 mW) and IR drop,
which moved in the last digit. Setup is +46.6 ps at SS in the functional
mode and +415.7 ps in the shift mode, hold +2.0 ps at FF and +16.0 ps at SS,
clock edges 30.9 ps at TT, IR drop 1.88% on VDD and 1.70% on VSS. The DRC
deck ran on 68 of the die's 338 windows, as the sign-off command draws them.

Run 13's own checks, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush
     - all 8 chains, 9,577 flip-flops
   * - Clock report
     - core_clk 299.4 to 369.3 ps at SS (38.9 ps from the mean of 330.3),
       183.5 to 232.0 ps at FF (26.0 from the mean), hclk within 2.6 ps,
       SRAM leads 55.0 to 72.4 ps at FF
   * - SLVT share
     - 23.33% against 32%
   * - Lane slack
     - worst setup +216.9 ps at SS (lane 3), worst hold +15.0 ps at FF
       (lane 0), no exception on any lane path
   * - Unclocked registers
     - 0 of 9,590 clock pins
   * - Floorplan rules
     - pass (outline, macros, pins, chains)
   * - Four-state reset simulation
     - pass

Not checked
-----------

- No ``make signoff`` of ff76662 or a later commit has been run from an
  empty folder. Run 13 depends on the stages of run 12 being the same for
  the same inputs, which the content stamps assume and which was not shown
  by a second run.
- The ECO's buffer path did not complete, as above.
- Where run 12's first-iteration markers lay could not be read, because the
  router writes its per-iteration report from the second iteration on.
