Own checks on bad inputs
========================

Each of the project's own back-end checks was run once on an input that it
must reject, and failed as intended with a non-zero exit status. The inputs
were scratch copies under ``build/``, not kept. The runs on the final layout
are in the run table and in the back-end run record.

Scan chain flush
----------------

``scripts/scan_flush.sh`` builds a Verilator bench around a netlist, with cell
models that Yosys writes from the typical Liberty files and a latch model of
each ICG cell, and shifts a pseudo-random pattern through all eight chains with
``scan_en`` high. Every bit that leaves ``scan_out`` is compared with the bit
that entered its chain, inverted where the chain list records the chain as
inverting.

It was run on the netlist of an earlier placed database (the RTL of 19:00) and
its own chain list, which passed (1,406 or 1,407 flip-flops on chains 0 to 6,
89 on chain 7). Two bad inputs followed. In the first, the chain list recorded
chain 0 as inverting:

.. code-block:: text

   scan_flush: FAIL chain 0, 1406 flip-flops, inverted 1, 1425 of 1425 bits wrong, first at pattern bit 0
   scan_flush: FAIL 1 of 8 chains

In the second, the netlist had the scan input of
``u_output/gen_half[1].gen_layer[1].gen_entry[1].word[2]``, the 620th of 1,407
flip-flops on chain 6, tied low:

.. code-block:: text

   scan_flush: FAIL chain 6, 1407 flip-flops, inverted 1, 714 of 1424 bits wrong, first at pattern bit 2
   scan_flush: FAIL 1 of 8 chains

Building the bench takes about 12 minutes on one core for 60,000 cells, and
about 5 with four compile jobs. The bench has no delays, so it shows broken,
missing or wrongly inverted links, and nothing about shift timing, which
sign-off's shift mode covers.

Unclocked registers
-------------------

``scripts/unclocked.tcl`` counts the register clock pins that no rising clock
edge reaches at SS, from the arrivals, in a session with the flow's SDC. It
first counted with ``all_registers -clock``, which follows the clock network
through a clock gate even where case analysis holds it shut, so the bad input
passed. The count now comes from the arrivals. On the first clock tree
database with the shift SDC, whose ``scan_en = 1`` stops every gated clock in
OpenSTA (review finding R8):

.. code-block:: text

   FLOW_DIR=build/backend-real CHECK_SDC=constraints/shift.sdc openroad -exit scripts/unclocked.tcl
   Unclocked: gen_lane[0].u_lane/accumulator[14]$_DFF_P_/CLK
   FAIL  unclocked: 8686 of 9947 register clock pins reached by no clock edge, 0 allowed

With the flow SDC the same database gave 0 of 9,947.

``make own-checks`` also runs it on the final database with each sign-off
mode's SDC. The shift SDC no longer holds ``scan_en``. On run 36's clock tree
database, the shift SDC of 015ff77 gave 0, and a copy of it that holds
``scan_en`` at 1 by case analysis, as the shift SDC of release 1.2 did, gave
the bad count:

.. code-block:: text

   CHECK_DB=cts.odb CHECK_SDC=constraints/shift.sdc openroad -exit scripts/unclocked.tcl
   PASS  unclocked: 0 of 9590 register clock pins reached by no clock edge, 0 allowed
   CHECK_DB=cts.odb CHECK_SDC=shift_held.sdc openroad -exit scripts/unclocked.tcl
   Unclocked: gen_lane[0].u_lane/accumulator[17]$_DFF_P_/CLK
   FAIL  unclocked: 8342 of 9590 register clock pins reached by no clock edge, 0 allowed

Lane slack
----------

``scripts/lane_slack.tcl`` times the D pins of each lane's 48 accumulator
flip-flops at SS and FF and requires every bit to be a plain check captured
one period after launch (setup) or at the launch edge (hold), with positive
slack. The bad input was the functional SDC with a two-cycle exception on lane
3's accumulator:

.. code-block:: text

   FAIL  lane 3 at slow: setup +1224.2 ps, hold +57.6 ps, 48 bits, gen_lane[3].u_lane/accumulator[5]$_DFF_P_/D is captured 2010 ps after launch
   FAIL  lane 3 at fast: setup +1559.9 ps, hold +16.3 ps, 48 bits, gen_lane[3].u_lane/accumulator[5]$_DFF_P_/D is captured 1991 ps after launch

The other lanes passed. A false path on a lane, which leaves its bits
untimed, has not been tried.

SLVT share
----------

``scripts/vt_share.tcl`` was run on a copy of the first clock tree database
with every LVT cell swapped for its SLVT twin:

.. code-block:: text

   Cells: 69497, LVT 0, RVT 37389, SLVT 32108
   FAIL  slvt_share: 46.20% of cells are SLVT, 32% allowed

Clock report
------------

``scripts/clock_report.tcl`` failed on the first clock tree database, which
was a bad input in earnest: one SRAM was clocked too little ahead of its input
registers, and the floorplan database was not beside it.

.. code-block:: text

   FAIL  utilization at the floorplan: build/backend-real/floorplan.odb is missing
   FAIL  core_clk skew at slow: 9846 registers from 346.3 to 460.3 ps, 64.5 ps from the mean of 410.8 ps, 50 ps allowed
   FAIL  core_clk insertion at slow: latest register at 460.3 ps, 400 ps allowed
   FAIL  SRAM u_sample_stage/u_bank_2/u_macro lead at fast: clocked 39.3 ps before its 74 input registers, 45 to 75 ps required

The outline rules have not been seen to fail.

ECO DRC check
-------------

``flow/scripts/eco_check.sh`` runs the router's ``check_drc`` on
``route.odb`` and on ``eco.odb`` over the box of the nets that a held-routing
ECO routed again, each in an OpenROAD session of its own, and
``flow/scripts/eco_compare.tcl`` fails on any marker of ``eco.odb`` that
``route.odb`` does not have. It was seen to fail twice, on copies of run 12's
routed database (`ECO routing with held wiring
<2026-12-24-eco-held-routing.rst>`_):

- ``make eco-check-bad-input`` (``flow/scripts/eco_check_bad_input.tcl``)
  lays a VSS shape over the M2 segment of a signal net nearest the die's
  centre, on run 16's ``eco.odb``, and runs the same check over a 6 um box:
  7 markers (one short, six end-of-line keep-outs), so the script reported
  PASS for the bad input.
- On run 16's ``eco.odb`` itself, in earnest, the comparison found 29
  markers that ``route.odb`` did not have and exited with an error.

It has not been seen to pass on a held-routing ECO. On an ECO that kept the
wiring, or one where the router routed every net, it checks nothing more and
says so.
