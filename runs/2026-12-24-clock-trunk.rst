Clock trunk above the gates
===========================

Run 7's tree reached the 181 clock gates between 187 and 315 ps at SS. The
stock tree builder put the gates on a macro tree of their own and balanced
it with delay buffers, so registers spread over 121 ps with insertion near
400 ps, and hold repair added 5,554 buffers at the clock tree stage. At five
lanes, the same stage (stock tree and the rebalancing of commit 7820a88) gave
the same picture on the placed database of run 9.

Trunk
-----

The stage now builds the tree above the gates itself
(``flow/scripts/clock_trunk.tcl``). A BUFx16f under the port drives the
core's centre, which drives the centres of the two halves, and each half
drives the four taps of its half. A tap sits at the centre of the sinks of
its region of a 4 x 2 grid. A clock gate whose registers lie in two regions
is copied into each region that holds at least 16 of them and a fifth of the
total (18 copies at five lanes). The tree builder then builds only the nets
below the taps, below every gate and of ``hclk`` (``-clk_nets``), with
clusters of 20 registers within 40 um.

The first trunk (run 10) had three more levels: a centre buffer at the port's
x, quarter buffers, and ``repair_clock_nets`` at 60 um added wire buffers on
the trunk. Each BUFx16f costs 25 to 30 ps at SS, so its taps came at 185 to
195 ps. Moving the root to the core's centre without a buffer under the port
made it worse: the port's driving cell then drives 60 um of wire, and the
root's output came at 96 ps. Run 11 keeps the buffer under the port, drops
the quarter level and raises the wire limit to 80 um. Its eight taps see the
clock at 174.6 to 178.0 ps at SS and 111.1 to 114.7 ps at FF.

The tree builder stopped with an assertion in sink clustering (CTS) on a
region with 11 gates, fewer than the macro cluster size of 16. Clusters of 4
gates avoid it.

Scan order
----------

After the tree, ``flow/scripts/scan_reorder.tcl`` keeps each chain's
flip-flops and its last flip-flop, and orders the rest by the buffer or gate
that clocks them, groups by nearest neighbour from the scan input, flip-flops
by nearest neighbour inside each group. At five lanes 8,187 of the 9,572
links join two flip-flops on one clock group.

Results
-------

Runs 10 and 11 are judged on global-route parasitics, with the typical corner
loaded for the clock edges. Run 9's stage reports used placement parasitics
and a hold margin of 5 ps, so its figures are not directly comparable; they
are given for the order of magnitude.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9, stock tree
     - Run 10, first trunk
     - Run 11, trunk
   * - core_clk at SS, min to max (mean)
     - 327.0 to 426.8 (387.1) ps
     - 346.5 to 411.9 (371.7) ps
     - 333.8 to 399.1 (360.3) ps
   * - core_clk at FF, min to max (mean)
     - 190.2 to 257.3 (227.7) ps
     - 202.6 to 245.4 (218.3) ps
     - 205.2 to 248.5 (222.7) ps
   * - Spread at SS
     - 99.8 ps
     - 65.4 ps
     - 65.3 ps
   * - SRAM lead at FF
     - 51.7 to 59.6 ps
     - 56.3 to 68.4 ps
     - 54.7 to 69.3 ps
   * - Worst clock edge at TT
     - not measured
     - 44.3 ps
     - 44.3 ps
   * - Worst clock edge at SS
     - 79.6 ps
     - 54.5 ps
     - 54.4 ps
   * - Hold buffers inserted (RSZ-0032)
     - 4,432 (5 ps margin)
     - 1,815 (12 ps margin)
     - 525 (12 ps margin)
   * - Delay buffers ahead of early groups
     - 
     - 
     - 306 on 103 groups
   * - Setup WNS at SS after repair
     - +4.8 ps
     - -127.9 ps
     - -128.6 ps
   * - Hold WNS at FF after repair
     - +0.6 ps
     - +4.2 ps
     - +5.5 ps

Run 11 meets the specification's limits for the tree: every register within
50 ps of the mean (the earliest 26.5 ps before it, the latest 38.8 ps after
it), the latest at 399.1 ps against 400 ps, SRAM leads of 45 to 75 ps, and
clock edges under 45 ps at TT. The latest register has under 1 ps of room,
which the routed run must confirm.

The setup misses on global routes all start at ``scan_en``, whose 9,600 loads
the flow leaves free so that shift paths get hold repair. The worst is
``scan_en`` to ``u_sample_stage/group_last_pos[71]`` at -128.6 ps. The
routing stage repairs setup again on global routes. Functional paths were not
separated in this report.

The free registers of each region arrive 40 to 100 ps before the gated ones,
so 306 delay buffers are spent to hold them near the mean. Fewer levels below
the gates would cut both those and the insertion. That was not tried.

Not checked
-----------

Runs 9 to 11 were synthesized before commit 7605cf7 kept state machines in
their RTL encoding, and their clock stage gave the trunk's new nets the names
of their buffers, which commit c84b066 changed. Neither changes the tree.

Run 11 was stopped in its third detailed-route iteration (19,831 and 3,438
markers after the first two), so its tree was never extracted. The hold
buffers counted by name (instances named ``hold*``, 1,808) differ from the
repair's own count (525), which was not explained.
