Clean sign-off of the path-free flow
====================================

Run 25 is ``make signoff NUM_CORES=8`` of commit d4749f7 in a new checkout,
at a path that no earlier run used, with an empty build folder. It took
3 h 13 min (04:42 to 07:55). Against run 15 the flow differs in three ways:
the synthesized netlist no longer carries the checkout's path, the clock tree
is SLVT, and the scan chains follow clock arrival (`Clock flavour and scan
order <2026-12-25-clock-flavour-scan-order.rst>`_).

Every sign-off check passed but ``rebuilt``, whose committed models were still
run 15's (LVT tree), and every own check passed but the clock report, which
found two SRAM leads under the specification's 45 ps at FF:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 0 s
           fail handoff/gordes_ulc_slow.lib: 1640 entries differ from build/flow/views/gordes_ulc_slow.lib: gordes_ulc/core_clk/capacitance (2.4927 against 2.5578), ...
   SIGNOFF FAIL gordes_ulc (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

   FAIL  SRAM u_weight_banks/u_bank_0/u_macro lead at fast: clocked 42.0 ps before its 138 input registers, 45 to 75 ps required
   FAIL  SRAM u_weight_banks/u_bank_1/u_macro lead at fast: clocked 33.9 ps before its 138 input registers, 45 to 75 ps required

Commit dc0475c took run 25's views into ``handoff/`` and its figures into
``runs/signoff.csv``. Run 28 is ``signoff run --record`` on run 25's folder
in a checkout of dc0475c, where make found nothing to rebuild: **SIGNOFF
PASS**, 29 checks, and ``runs/signoff.csv`` unchanged by its ``--record``. The
own checks were not run again on that unchanged database, so the clock
report's two misses stand.

The path
--------

The Makefile now writes the netlist with the checkout's path taken out. Run
25's synthesis and a synthesis of the same commit in a second checkout at
another path gave byte-identical netlists, equal to run 15's with its path
taken out. Run 25's clock tree report then equalled run 24's, which started
from run 15's placement, figure for figure. A whole second ``make signoff``
of the same commit at another path was not run.

SRAM leads
----------

The clock tree stage hangs each SRAM about 60 ps at FF ahead of the registers
that drive its inputs. The tree stage's report still gave 47.2 and 55.0 ps for
weight banks 0 and 1, and the extracted database 42.0 and 33.9 ps. The 138
input registers of each weight bank hang on a gated row clock whose leaves
are long (a 64 ps leaf stage was read at FF in run 24), and the estimate and
the routed wires differ most there. Sign-off's hold at those SRAM inputs
passed at every corner, so the miss is against the specification's margin,
not a hold failure.

The arrivals at FF, read with the functional SDC on the clock tree stage's
database (placement estimates, without the stage's M5 clock wire setting)
and on the final database with its SPEF:

.. list-table::
   :header-rows: 1

   * - SRAM
     - SRAM clock, estimate
     - SRAM clock, extracted
     - Input registers (mean), estimate
     - Input registers (mean), extracted
   * - Weight bank 0
     - 154.5 ps
     - 151.8 ps
     - 205.4 ps
     - 193.8 ps
   * - Weight bank 1
     - 157.9 ps
     - 164.3 ps
     - 215.7 ps
     - 198.2 ps
   * - Weight bank 2
     - 128.4 ps
     - 119.2 ps
     - 188.7 ps
     - 175.9 ps

The input registers arrive 12 to 18 ps sooner on extracted wires, while
the SRAM branches, which are short, move by -9 to +6 ps. The leads of the
sample banks grew instead (sample bank 1: 66.5 ps on estimates, 69.6 ps
extracted), so raising the 60 ps target for every SRAM would push those over
75 ps. The leads also miss the target within the clock tree stage. When they
were hung, weight banks 0 and 1 led by 53.3 and 54.6 ps, both on a trunk
buffer, the nearest that the tuning found to 60 ps; the stage's own report
later gave 47.2 and 55.0 ps, after repair and legalization. Tuning the
branches again at the end of the stage and after global-route repair, or in
the ECO stage on extracted wires, was not written.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis to placement
     - 52,452 cells, five lane instances; die 250.02 x 125.01 um, 52.90%
       at the floorplan
     - 11 min
   * - Clock tree
     - core_clk 271.7 to 341.2 ps at SS on estimates, 1,623 hold buffers
     - 9 min
   * - Global route and repair
     - 0 overflow, setup -0.7 ps at SS, hold +15.0 ps at FF
     - 11 min
   * - Detailed route
     - 0 markers after nine iterations, 24.5 GB peak
     - 138 min
   * - Extracted timing
     - setup +30.5 ps at SS, hold +13.4 ps at SS and -2.3 ps at FF (two
       endpoints)
     - 1 min
   * - ECO
     - two cells slowed by threshold voltage, hold +0.3 ps at FF, routing
       kept
     - 2 min
   * - Fill, GDS, views, sign-off, own checks
     - as above
     - 21 min

Detailed route by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Time
   * - 0
     - 20,681
     - 23.7 min
   * - 1
     - 3,748
     - 33.0 min
   * - 2
     - 2,880
     - 21.5 min
   * - 3
     - 195
     - 13.2 min
   * - 4
     - 47
     - 7.3 min
   * - 5 to 7 (guide tiles)
     - 6, 5, 5
     - 7.6, 7.2, 7.2 min
   * - 8 (stubborn tiles)
     - 0
     - 17.9 min

After the first iteration 2,477 of the 3,748 markers were on M2, half of
them end-of-line keep-outs, and 3,858 of their net references were in the
lanes. The lanes' dense M2 pin access sets the route's length, as in run 15.
The last five markers (a signal against a VDD strap on M3 and a clock net's
own spacing on M5) took four iterations, three of them on one thread.

Figures
-------

From run 25's sign-off (run 28 repeated them):

.. code-block:: text

   setup_slack_func_SS_ns=0.075372 setup_slack_shift_SS_ns=0.414719
   hold_slack_func_FF_ns=0.000279 hold_slack_func_SS_ns=0.015758
   clock_slew_ps=28.248 port_skew_ns=0.031674 ir_drop_pct=1.8783 (VDD; VSS 1.6979)
   power_mw=81.992 (macros 55.166, clock 7.003, leakage 1.447)
   synth_cells=52452 placed_cells=55628 cell_area_um2=8665.9 wire_length_um=419106.666

The own clock report on extracted wires: core_clk from 249.2 to 311.8 ps at
SS (32.1 ps from the mean of 279.8 ps) and from 165.2 to 213.7 ps at FF. The
SLVT share is 26.99%.

Weaknesses
----------

- Hold at FF has 0.3 ps of margin. The global route's repair reached
  +15.0 ps on estimates and extraction gave -2.3 ps, a gap of 17.3 ps, more
  than the 15 ps margin. The ECO's threshold-voltage swaps closed it without
  buffers.
- Two SRAM leads are under the specification's 45 ps (above).
- The ECO stage took its no-buffer path, so run 25 does not show the stage
  adding cells. Run 27 does that on a copy of run 25's routed database
  (`ECO routing <2026-12-24-eco-held-routing.rst>`_).
