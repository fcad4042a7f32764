Channel blockages and detailed placement
========================================

The placement scripts were first run on a test netlist that had the top level's
ports and macros but stand-in units, built under ``build/`` before the units'
RTL was complete and not kept. Detailed placement failed after global
placement:

.. code-block:: text

   Total Placement Failures:       1228
   [INFO DPL-0034] Detailed placement failed on the following 1228 instances:
   [INFO DPL-0035]  u_weight_banks/wt_row\[41\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Every failed cell lay in one of the three macro channels (the sample channel
and the two weight channels), where the floorplan had put partial placement
blockages at 70% to keep the channels' density down. The channels were not
overfull: their cell area over their row area was 32% to 33% after global
placement. The detailed placer takes a partial blockage as a hard one, so it
found no row for any cell inside the channels within its search window
(500 sites by 100 rows), and the channels are closed on three sides by macros.

Two changes followed. The floorplan adds a hard blockage over each macro and
its 2 um halo, where the rows are cut anyway, so that global placement leaves
the halos empty. The placement script removes the channels' partial
blockages after global placement, before the first legalization, so that they
guide global placement only.

.. list-table::
   :header-rows: 1

   * - Detailed placement on the same global placement
     - Before
     - After
   * - Failed instances
     - 1,228
     - 0
   * - Average and largest displacement
     - not reached
     - 0.2 um, 11.0 um
   * - Run time
     - 2 minutes to fail
     - 4 seconds

The partial blockages at 70% were not compared with placement without them.
The channel densities are reported at every placement run
(``reports/place_summary.txt``).
