Clock flavour and scan order
============================

Run 15's tree reached the registers between 331.8 and 396.2 ps at SS on the
clock tree stage's estimates, and the stage and global-route repair left
2,387 hold buffers. Two changes were judged at those stages, each on a copy of
run 15's placed database with four threads: the order of the scan chains by
clock arrival (run 23), and that order with the whole tree in SLVT (run 24).

Where the hold buffers were
---------------------------

At run 15's clock tree stage, 1,927 cells named by hold repair drove these
loads:

.. list-table::
   :header-rows: 1

   * - Load
     - Run 15
     - Run 24
   * - Scan input (SI) of a flip-flop
     - 864
     - 728
   * - Another hold buffer
     - 585
     - 427
   * - Port input buffer (BUFx2)
     - 256
     - 252
   * - Data input (D) of a flip-flop
     - 221
     - 214
   * - Scan enable (SE) of a flip-flop
     - 85
     - 69

In run 24, 725 of the 728 buffered scan inputs are fed by a flip-flop of
another clock group, and every buffered data input but five by a port. So
most hold buffers sit on links between clock groups of the scan chains.

Scan order by clock arrival
---------------------------

``flow/scripts/scan_reorder.tcl`` kept each chain's clock groups together
but took them in order of their centres, nearest first, so a link between
groups could capture up to the full spread (47 ps at FF) after it launched.
It now takes the groups from the latest FF arrival to the earliest. Among the
groups that arrive within 8 ps of the latest one left, the nearest comes next,
so a link between groups captures at most 8 ps after it launches:

.. code-block:: text

   Scan reorder: 8222 of 9569 links inside a clock group
   Scan reorder: 662 links between groups capture later than they launch, by at most 7.8 ps at FF

A link between groups still needs a buffer where its clock-to-output does not
cover the skew, the flip-flop's hold time, the 8 ps uncertainty and the 12 ps
repair margin.

SLVT clock tree
---------------

The trunk, the tree builder's buffers, the delay buffers, the SRAM and port
branch drivers and the clock gates were LVT. In SLVT (``::clock_vt`` in
``flow/scripts/cts.tcl``) the same tree arrives 52 ps earlier on average at
SS. The 1,837 clock cells take the SLVT share from 23.6% to 27.2% at this
stage, against the specification's 32%.

Results
-------

Runs 23 and 24 ran ``flow/scripts/cts.tcl`` and the global route and repair of
``flow/scripts/route.tcl`` (detailed routing left out) on run 15's
``place.odb``, from uncommitted scripts equal to those of d4749f7 but for the
clock flavour, which an environment variable chose.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (LVT, nearest order)
     - Run 23 (LVT, arrival order)
     - Run 24 (SLVT, arrival order)
   * - core_clk at SS, clock tree stage
     - 331.8 to 396.2 ps, mean 353.6
     - 332.3 to 394.1 ps, mean 353.7
     - 271.7 to 341.2 ps, mean 301.2
   * - core_clk at FF, clock tree stage
     - 204.0 to 250.8 ps, mean 218.7
     - 204.3 to 252.6 ps, mean 218.9
     - 181.7 to 234.2 ps, mean 202.3
   * - SRAM lead at FF
     - 54.1 to 68.8 ps
     - not read
     - 47.2 to 66.5 ps
   * - Worst clock slew at TT
     - 41.0 ps
     - 41.0 ps
     - 35.2 ps
   * - Hold endpoints before repair
     - 1,308
     - 1,230
     - 1,146
   * - Hold buffers, clock tree stage
     - 1,927
     - 1,795
     - 1,623
   * - Hold buffers after global-route repair
     - 2,387
     - 2,200
     - 2,031
   * - Setup at SS on global routes
     - +4.9 ps
     - +4.7 ps
     - -0.7 ps (TNS -1.3 ps)
   * - Hold at FF on global routes
     - +2.3 ps
     - +15.0 ps
     - +15.0 ps
   * - SLVT share, clock tree stage
     - 23.5%
     - 23.6%
     - 27.2%

Both changes went into commit d4749f7. Insertion is still above the
300 ps that a flat block of this size commonly reaches at SS, and the hold
buffers are still about two thousand, not a few hundred. In the hold paths
read at FF in run 24, the four trunk levels take 112 to 138 ps of the
insertion. About 460 of run 24's buffers (252 ahead of port input buffers and
209 on data inputs fed by ports) come from the port budgets, not from the tree.

Scan window
-----------

Run 26 repeated run 24 with a window of 0 ps, so that every chain takes its
groups in falling order of arrival, on a copy of run 15's placement and with
uncommitted scripts equal to d4749f7 but for the window. The length of the
chains is the sum of the distances between consecutive flip-flops on the
placed database.

.. list-table::
   :header-rows: 1

   * - Order of the groups
     - Chain length
     - Hold buffers, clock tree stage
     - Hold buffers after global route
     - Setup at SS on global routes
   * - As stitched at placement
     - 40,778 um
     - 
     - 
     - 
   * - Nearest first (run 15)
     - 36,231 um
     - 1,927
     - 2,387
     - +4.9 ps
   * - 8 ps window (run 24, d4749f7)
     - 38,473 um
     - 1,623
     - 2,031
     - -0.7 ps
   * - 0 ps window (run 26)
     - 66,930 um
     - 1,199
     - 1,504
     - +0.7 ps

The 0 ps window saves 527 hold buffers for 28.5 mm more scan wiring. It was
not taken, and a window between 0 and 8 ps was not tried.

Not checked
-----------

Run 15's figures come from its own run at eight threads. Run 23's SRAM leads
were not read. Setup at the clock tree stage reads -137 ps in both runs (TNS
-22.9 ns in run 23 and -49.1 ns in run 24), repaired at global route; the
cause of the larger TNS in run 24 was not looked into.
