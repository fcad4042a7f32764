First routed run and sign-off
=============================

Run 7 took the frozen RTL from synthesis to GDS in ``build/flow`` with the
scripts of commit 479e532 (clock tree stage of commit 886f863), at eight
threads, and ran the whole sign-off on it, first on the routed database and
then on the database after the timing ECO of commit 7224ee6. These are the
first complete ``signoff run`` results of the design. The last verdict is
SIGNOFF OPEN: 24 checks pass and the four that miss (rtl, routing, slack,
clocks) are listed in ``signoff/pending``. The design is not signed off.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis to placement
     - 55,675 logic cells, WNS +1.2 ps at SS, hold -12.0 ps at FF (ideal
       clocks), 55.7% utilization, SLVT 26.6%, 0 overflow
     - 18 min
   * - Clock tree
     - 5,554 hold buffers, setup +7.0 ps, hold -7.0 ps, core_clk 275.9 to
       397.0 ps at SS
     - 6 min
   * - Global route and repair
     - 0 overflow, setup -0.3 ps, hold +4.5 ps, 620 hold buffers
     - 15 min
   * - Detailed route
     - 2 markers after 64 iterations (21,403 after the first), 26 GB
     - 125 min
   * - Extracted timing
     - setup +37.0 ps at SS, hold -3.1 ps at SS and -10.3 ps at FF
     - 5 min

The detailed router spent 20 to 40 minutes on each of its first iterations
and then iterated from the fifth to the 64th with the same two markers:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_sample_stage/u_bank_1/u_macro net:u_sample_stage/bank_rdata\[0\]
           bbox = (18.8560, 84.3360) - (18.8800, 84.3840) on Layer M4

Each lies between a wire to the lowest read pin of an upper sample bank,
48 nm above that bank's edge, and the M4 obstruction of the bank below it,
which abutted it. No routing can reach that pin without the marker, so the
floorplan of commit d0732c7 puts 1 um between the two banks of each column.
That floorplan has not been routed yet.

Timing ECO
----------

The first ECO stage read the routing stage's extraction, inserted 89 hold
buffers with a 2 ps margin and took the wires off the 540 nets that touch the
271 new or changed cells. Its detailed route started at 1,657 markers and
stayed near 1,200 for three iterations (75 minutes), so it was stopped. The
likely cause, not confirmed, is that the new buffers were legalized under
wires of nets that kept their routing.

The stage was then rewritten to change threshold voltage only. A cell of
another flavour has the same footprint and pins, so no wire moves and no
routing is needed. For every path that misses hold at either corner, the
launch flip-flop and the data cells are slowed from SLVT to LVT or from LVT
to RVT where the setup paths through the cell keep 50 ps, and a faster
capture flip-flop is tried and kept only where it helps. All 159 changes were
launch flip-flops of scan links, SDFHx1 from LVT to RVT (39 in the output
buffer, 36 in the staging unit, 54 in the lanes), and no capture change
helped. From the flow's extraction (``eco_summary.txt`` and
``final_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - Setup at SS
     - +37.0 ps
     - +37.0 ps
   * - Hold at SS
     - -3.1 ps
     - +7.8 ps
   * - Hold at FF
     - -10.3 ps (TNS -379.0 ps)
     - -1.8 ps (TNS -1.8 ps)

The last endpoint at FF has an RVT launch flip-flop and an RVT hold buffer
already, so only a new buffer can close it.

Sign-off
--------

The first whole run was on the routed database before the ECO, finished by
the same fill and GDS stage in ``build/flow1b``. The second is on the final
database, recorded in ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/gordes_ulc.toml -D flow=build/flow1b --out /var/cache/gordes/signoff-run7 -v
   SIGNOFF FAIL gordes_ulc (not signed off): 23 passed; failed: rtl, structure, routing, slack, clocks, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/gordes_ulc.toml --record --out /var/cache/gordes/signoff-run7e -v
   SIGNOFF OPEN gordes_ulc (not signed off): 24 passed; open: rtl, routing, slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed in the second run: lock, design, bench, coverage (98.9% of lines,
97.8% of branches), mutants (29 of 30, 19 of 20), gatesim (24 of 24 on the
synthesized and the final netlist), size, structure, equiv, crossings,
placement, macros, grid, power, ir, drc, lvs, corners, parasitics,
electrical, sdc, constrained, exceptions and goals. The misses of the first
run:

.. code-block:: text

   fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": haddr[0], haddr[1], hsize[0], hsize[1], hsize[2] and 1 more
   fail rules/Metal_Spacing/M4: 2 in routing/violations.txt: inst:u_sample_stage/u_bank_1/u_macro and u_sample_stage/bank_rdata[0] at 18.868 84.360 um, ...
   fail hold/func/FF: -0.010277 ns (at least 0), gen_lane[1].u_lane/partial_carry[34]$_DFF_P_/QN to u_desc_input/set_count[9][2]$_SDFFE_PN0P_/SI; 165 of 20953 endpoints miss, by 0.393 ns in all
   fail hold/func/SS: -0.003123 ns (at least 0), ...; 6 of 20953 endpoints miss
   fail slew/func/TT: 83.709 ps (at most 60), u_desc_input/beat_2[53]$_DFF_P_/CLK; 23 of 9938 pins over
   fail registers: 1211 of 9916 registers' next states differ from the RTL: u_ahb_slave.hreadyout, u_ahb_slave.hresp, ...

and of the second:

.. code-block:: text

   fail hold/func/FF: -0.001772 ns (at least 0), gen_lane[1].u_lane/partial_carry[34]$_DFF_P_/QN to u_desc_input/set_count[9][2]$_SDFFE_PN0P_/SI; 4 of 20953 endpoints miss, by 0.003211 ns in all
   fail slew/func/TT: 83.709 ps (at most 60), u_desc_input/beat_2[53]$_DFF_P_/CLK; 23 of 9938 pins over
   fail registers: 1211 of 9916 registers' next states differ from the RTL (as before)
   fail rules/Metal_Spacing/M4: 2 (as before)

- The unread AHB inputs (``haddr[1:0]``, ``hsize``, ``htrans[0]``) are
  unused by design, since every register is a word. They are now listed with
  that reason, and ``--only structure`` on the same database passes.
- The hold misses are all on scan links (a flip-flop's output to another
  unit's SI pin), in both modes, because the SI arc is timed whatever the
  scan enable. The routing stage repaired hold on global routes with a 5 ps
  margin, and extraction took up to 15 ps of it. The ECO above closed all but
  four endpoints at FF (-1.8 ps).
- The 23 clock pins over 60 ps at TT are leaves whose edge the clock tree
  stage measured at SS with placement estimates (worst 71 ps there), against
  no limit at TT.
- The ``rtl`` proof paired only part of the registers: 1,202 RTL registers
  found no partner in the final netlist (sample bank words, weight rows,
  ``group_last_pos``, ``hrdata`` and others) and 200 netlist registers none in
  the RTL. The nine that "differ" (the AHB slave's state, ``hreadyout`` and
  ``hresp``, ``select_valid`` and others) read unpaired registers. Gate-level
  simulation of all twelve bench runs passed on the same final netlist, and
  ``equiv`` proved it equal to the synthesized one, so the mismatch lies
  between the RTL as the check reads it and the synthesized names. The cause
  was not found.
- ``record`` had no ``runs/signoff.csv`` before the first ``--record`` run.

Other figures of the second run: setup +45.8 ps at SS, hold +7.8 ps at SS
and +4.0 ps at TT, 85.1 mW at TT on the workload (55.2 mW of it the SRAMs'
stated 3 mW each and their Liberty), IR drop 1.79% on VDD and 1.67% on VSS
against 3%, 0 DRC markers outside the 16 rules that stock blocks break
(27,567 markers there, 68 of 338 windows checked), die 254.88 x 127.44 um,
58.7% final utilization. SRAM figures are estimates, since their views are
typical only.

Own checks
----------

On the final database (``make own-checks``; the run on ``build/flow1b`` gave
the same results):

.. code-block:: text

   scan_flush: PASS all 8 chains
   FAIL  core_clk skew at slow: 9846 registers from 258.4 to 391.4 ps, 82.5 ps from the mean of 340.8 ps, 50 ps allowed
   FAIL  core_clk skew at fast: 9846 registers from 159.2 to 241.4 ps, 50.9 ps from the mean of 210.1 ps, 50 ps allowed
   FAIL  SRAM u_weight_banks/u_bank_1/u_macro lead at fast: clocked 75.7 ps before its 138 input registers, 45 to 75 ps required
   PASS  slvt_share: 23.68% of cells are SLVT, 32% allowed
   PASS  lane 0 at slow: setup +217.0 ps, hold +45.4 ps, 48 bits, no exception    (lanes 1 to 5 alike, worst +173.5 ps)
   PASS  unclocked: 0 of 9947 register clock pins reached by no clock edge, 0 allowed
   check_floorplan: all rules passed
   reset_xsim: PASS

The clock skew and the SRAM lead are the misses that the clock balance record
(``2026-12-24-clock-balance.rst``) traces and that commit 7820a88 addresses.
``scripts/scan_flush.sh`` took its netlist from ``build/flow`` whatever
``FLOW_DIR`` said, so it was run on its own and now follows ``FLOW_DIR``.

Run 8
-----

Run 8 started from synthesis in ``build/flow3`` with the floorplan gap and
the rebalanced clock tree. Placement gave setup +4.3 ps and 55.7%
utilization. The clock tree stage gave core_clk 315.8 to 403.8 ps at SS
(mean 357.2 ps) and 196.5 to 248.9 ps at FF, SRAM leads 54.1 to 64.4 ps at
FF, and setup +1.0 ps. The latest register misses the own 400 ps insertion
limit by 3.8 ps, and a port register lies 35.0 ps after the mean at SS. The
run was stopped at the start of detailed routing, because a second router
beside the ECO's would not have fitted in the machine's 47 GB.
