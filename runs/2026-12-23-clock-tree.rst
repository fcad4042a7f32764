Clock tree
==========

The clock tree stage (``flow/scripts/cts.tcl``) was set up in three steps: a
choice of tree settings on a scratch placement, then two runs on the placed
database of 20:46, which decided the SRAM branches, the port registers and the
hold margin. Arrivals below are those of the rising edge at the flip-flops'
clock pins (SRAMs left out), with clock wires estimated as M5 and placement
parasitics. They are estimates until the routed database is extracted.

Tree settings
-------------

The first trees were built on a scratch placement of the RTL of 19:00 without
timing repair, with the SRAM clock pins taken off the net. The tree builder
treats the 181 clock gates as macros and builds them a tree of their own,
clustered in fours over up to 168 um, which it then balances against the
register tree with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 181 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1160 sinks.
   [INFO CTS-0098] Clock net "core_clk"
   [INFO CTS-0101]  Average sink wire length 208.40 um

The RTL's ICGx1 in RVT drove its branch slowly, and gated branches (89 to
142 ps at SS from gate to flip-flop) arrived 84 ps apart. Upsizing the gates
to ICGx4 in LVT and clustering them like flip-flops narrowed the spread:

.. list-table::
   :header-rows: 1

   * - Gates, clusters of flip-flops, clusters of gates
     - SS, min to max (mean)
     - FF, min to max
   * - ICGx1 RVT, 20 in 40 um, 4 in 168 um (builder's choice)
     - 367 to 466 ps (420)
     - 203 to 283 ps
   * - ICGx1 RVT, 20 in 40 um, 10 in 60 um
     - 351 to 486 ps (417)
     - 198 to 295 ps
   * - ICGx4 LVT, 20 in 40 um, 10 in 60 um
     - 338 to 447 ps (388)
     - 200 to 271 ps
   * - ICGx4 LVT, 30 in 50 um, 16 in 80 um (kept)
     - 328 to 412 ps (372)
     - 183 to 242 ps
   * - ICGx4 LVT, 40 in 60 um, 24 in 100 um
     - 319 to 483 ps (436)
     - 185 to 284 ps
   * - Kept, then ``repair_clock_nets -max_wire_length 40``
     - 279 to 431 ps (359)
     - 167 to 258 ps

BUFx4 in the buffer list was never used and was dropped. The kept tree left
one leaf of ``u_scheduler``'s record gate, whose flip-flops span 140 um, with a
110 ps edge at SS (104 ps at TT, three pins over 60 ps). Buffering every wire
over 40 um cured it but added 40 ps of spread, so the stage buffers only wires
over 80 um (14 buffers in 7 nets on the real placement).

SRAM branches
-------------

A single BUFx4 hung beside the nearest tree buffer left the SRAMs between 113
ps late and 157 ps early, since the buffers near the macros are leaves. Each
SRAM now gets a branch of two buffers: a BUFx12f beside a tree buffer near the
root and a leaf buffer beside the macro's clock pins. The tree buffer is
chosen by its arrival at FF, and each round legalizes, measures and corrects
the branch's delay.

The first run on the real placement measured before legalizing, and the
legalizer then moved the branches by up to 30 ps. The second legalizes in each
round. Leads over the registers that drive each SRAM's inputs, at FF:

.. list-table::
   :header-rows: 1

   * - Run
     - Least lead
     - Largest lead
     - Port registers off the mean, SS
     - Hold buffers
   * - First, hold margin 15 ps
     - 39.3 ps (sample bank 2)
     - 72.0 ps (sample bank 1)
     - +49.5 ps (``u_desc_input/pin_data[31]``)
     - 12,159
   * - Second, hold margin 5 ps, port branches
     - 51.1 ps (sample bank 0)
     - 73.9 ps (sample bank 1)
     - +19.5 ps
     - 6,327

Port registers and hold
-----------------------

In the first run 54 port registers on the south leaves of the register tree
arrived 30 to 50 ps after the mean. The stage now moves the port registers
that are more than 20 ps late onto a branch tuned to the mean, where their
leaf hangs on the free tree. A register behind a clock gate keeps its leaf.
An early version also moved gated registers, which would have clocked them
ungated, and was stopped before repair.

Hold repair at FF with a 15 ps margin inserted 12,159 buffers, 5% of the cell
area, almost all on scan links between flip-flops of different gated
branches (6,943 endpoints, on average 5 ps short of the margin). With 5 ps,
4,193 endpoints took 6,327 buffers. The routing stage repairs hold again on
the global routes with the same margin.

The worst setup paths after the tree were ``scan_en`` to the SE pins of the
hclk flip-flops and to the clock gates' SE pins (-73 ps). The flow SDC gave
``scan_en`` 400 ps of input delay at the core period, counted from the
reference register's latency and bounded by the 1 ns crossing delay to hclk.
The SDC of 22:23 gives it none in the flow, which the following run uses.
Register to register, setup at SS was met after the tree (-10 ps only on a
clock gate's scan enable).

Not checked here: clock edges at TT with extracted parasitics (sign-off's
clocks check), and skew against the limits of ``scripts/clock_report.tcl``,
which the first run missed (64.5 ps from the mean at SS against 50 ps, latest
register at 460 ps against 400 ps).
