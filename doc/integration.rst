Gordes-ULC integration
======================

Gordes-ULC is delivered as the flat ASAP7 hard macro ``gordes_ulc``, with the
lane count (``LANES``) that the specification gives: five MAC lanes, which
take 320 ``core_clk`` cycles a PRB on the sustained workload, within the 392
cycles that the carrier allows. You place it as a block
with its own clock trees and its own power grid up to M7. Its signal pins are
on the south and north edges, and its supply pins are M7 straps that your M8
grid lands on. What the ports and registers do is given in the interface
document. Figures below name the run that gave them.

Views
-----

``make views`` writes the views of the finished block into
``build/flow/views/`` (``FLOW_DIR/views`` when you set ``FLOW_DIR``). It
builds the database through ``make finish`` first where that is out of date.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``gordes_ulc.gds``
     - Layout, as streamed by the finishing stage
   * - ``gordes_ulc.lef``
     - Abstract with the outline, every pin with its layer and shapes, and
       obstructions on M1 to M7 over the whole die, opened only around the
       pins
   * - ``gordes_ulc_slow.lib``
     - Timing model at SS (0.63 V, 100 C), library ``gordes_ulc_slow``
   * - ``gordes_ulc_fast.lib``
     - Timing model at FF (0.77 V, 0 C), library ``gordes_ulc_fast``
   * - ``gordes_ulc.v``
     - Flat netlist without tap, filler and decap cells and without supply
       connections, for simulation and timing
   * - ``gordes_ulc_pg.v``
     - Flat netlist with every cell, physical cells included, and its VDD
       and VSS connections, for LVS
   * - ``gordes_ulc_slow.spef``, ``gordes_ulc_fast.spef``
     - Extracted parasitics for each corner
   * - ``gordes_ulc_func.sdc``, ``gordes_ulc_shift.sdc``
     - Constraints of the functional and the scan shift mode as sign-off
       reads them, written flat (times in ps, capacitances in fF)
   * - ``gordes_ulc_pins.txt``
     - Each signal pin with its direction, edge, layer and centre
   * - ``gordes_ulc_scan_chains.txt``
     - Each scan chain with its clock, length, inversion and flip-flop order

The abstract, the models, the netlists, the SPEF, the constraints and the pin
list name the script that generated them in their first line. The mode
constraints name registers inside the block as reference pins of the port
budgets, so they are read together with the block's netlist, for example to
time the block alone from its netlist and SPEF. The ASAP7 platform has one
set of extraction rules, so both SPEF files come from the same rules.

The abstract and the two models are also kept in the repository, in
``handoff/``, for integration without a build. ``make handoff`` copies them
there from the views. Sign-off compares each with the one that its own run
builds (the ``rebuilt`` check), so a sign-off run fails while the copies
differ from the views of its database. Netlists, GDS and SPEF are never kept
in the repository.

The nine SRAM and register file macros (``fakeram_256x64``,
``fakeram_256x128`` and ``fakeregfile_64x64``) are empty cells in the GDS,
because the PDK has no layout for them. Your GDS merge must accept them (in
ORFS, ``GDS_ALLOW_EMPTY = fake.*``). To simulate the netlist you need the
project's models of these macros in ``sim/`` and the ASAP7 cell models.

Abstract
--------

The outline is the LEF's ``SIZE``. The core is a 2:1 rectangle sized for 53%
utilization, and the die adds four rows (1.08 um) above and below the core
and 2.16 um at each side. The die is 250.02 x 125.01 um (31,255.0 um2),
and the core 245.70 x 122.85 um. The models state the die's
area as the cell's area.

M1 to M7 are obstructed over the whole die, including the 2.16 um strips at
the sides and the rows above and below the core, where the block's straps
and pins end. The obstruction is opened only around each pin shape, by 0.072 um on every side, which is the
spacing that a router keeps from a wide obstruction on M5 and M7. The
openings reach the die edge, so you reach each signal pin on its own M5
track from outside the block. ``make views`` stops if a wire of another net
lies in an opening, where the abstract would show free space. M8 and M9 are
free for your grid and your routes over the block.

Every signal pin is on M5, 0.024 um wide and 0.168 um deep from the die edge,
centred on an M5 track of the block (0.048 um pitch, 0.012 um offset, as the
platform's tracks). Place the block at an x that is a multiple of 0.048 um,
so that its pins lie on your M5 tracks.

Pin order
---------

The floorplan places the pins in the order of ``flow/pin_order.tcl``, which
``flow/scripts/gen_pin_order.py`` generates from the bus order that it holds
and the top level's ports. The south edge follows the bus order of the FFT
and fronthaul blocks, LSB first. The west and east edges carry no pins.
``gordes_ulc_pins.txt`` gives the position of every pin.

The 297 south pins are spread evenly over the core's width, west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Group
     - Pins, in order
     - Count
   * - Sample stream
     - ``s_sample_tdata[0]`` to ``[127]``, ``s_sample_tuser[0]`` to
       ``[15]``, ``s_sample_tlast``, ``s_sample_tvalid``,
       ``s_sample_tready``
     - 147
   * - Descriptor stream
     - ``s_desc_tdata[0]`` to ``[63]``, ``s_desc_tdest``, ``s_desc_tlast``,
       ``s_desc_tvalid``, ``s_desc_tready``
     - 68
   * - Layer stream
     - ``m_layer_tdata[0]`` to ``[63]``, ``m_layer_tuser[0]`` to ``[14]``,
       ``m_layer_tlast``, ``m_layer_tvalid``, ``m_layer_tready``
     - 82

The 107 north pins are spread evenly, west to east, between 4 um east of
the sample-bank columns and 4 um west of the weight banks:

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Group
     - Pins, in order
     - Count
   * - AHB inputs
     - ``hsel``, ``haddr[0]`` to ``[11]``, ``htrans[0]`` and ``[1]``,
       ``hwrite``, ``hsize[0]`` to ``[2]``, ``hwdata[0]`` to ``[31]``,
       ``hready``
     - 52
   * - AHB outputs
     - ``hreadyout``, ``hresp``, ``hrdata[0]`` to ``[31]``
     - 34
   * - Clocks and resets
     - ``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``
     - 4
   * - Scan
     - ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - 17

The block does not use ``haddr[1:0]``, ``hsize`` and ``htrans[0]``
(accesses act on whole words), so these pins have no arcs in the models.

Power
-----

The block's supply pins are vertical M7 straps, 0.544 um wide, that run over
the full height of the die. VDD and VSS alternate 0.544 um apart, one pair
every 10.8 um, and the LEF gives every strap. Below them the block has its
own grid of M1 and M2 rails and M5 and M6 straps, which also reaches the
SRAMs' M4 supply pins. The block routes nothing on M8 and M9.

Your grid runs horizontal M8 straps over the block, with V7 vias onto every
M7 strap of the same net that they cross. With pdngen, a macro grid with
one connection does this:

.. code-block:: tcl

   define_pdn_grid -name ulc -macro -cells gordes_ulc -voltage_domains CORE
   add_pdn_connect -grid ulc -layers {M7 M8}

The block's static IR drop is limited to 3% of the supply on each rail (the
specification's limit), with 3 mW for each SRAM macro. Sign-off measures it
with ideal supplies on all of the block's M7 pin shapes (69 for VDD and 69 for
VSS), which stands for an M8 grid that lands on every M7 strap. Run 32 gave
1.88% on VDD and 1.70% on VSS at the workload's power of 82.0 mW. A coarser M8 grid over the block raises the block's share,
and that case has not been analysed.
The drops of the two levels add, so your grid's drop from the bumps to
those crossings must stay within the SoC's limit less the block's 3%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Shift period
     - Uncertainty in the block (setup, hold)
     - Drives
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
     - Everything but the AHB slave
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps
     - AHB slave and the hclk half of the register bridge

The two clocks are asynchronous to each other. Every crossing inside the
block goes through a synchronizer or is qualified by the bridge handshake,
so you need no phase relation between them.

Each clock has its own tree inside the block, from a buffer under its pin.
The models carry the tree's insertion delay in every arc, and state it on
each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path``. In run 41
the mean arrival at the registers was 277.9 ps at SS and 186.3 ps at FF for
``core_clk``, and 72.6 and 43.7 ps for ``hclk`` (the own clock report on
extracted wires, which does not time TT). Do not add the block's latency again with ``set_clock_latency``.

The port budgets below count from the mean clock arrival at the block's
registers, and the port registers are held near that mean. Deliver the edge
to the block's clock pin earlier than to your own registers by the block's
insertion delay, so that both are clocked together. The models then show any
remaining difference as slack at the ports.

Port timing
-----------

Each budget is the delay that your side may use, from the mean clock arrival
at the block's registers. The block takes the rest of the period. A minimum
of 0 means the block meets hold when your data changes no earlier than that
arrival.

.. list-table::
   :header-rows: 1
   :widths: 44 14 24 18

   * - Ports
     - Clock
     - Your delay, max
     - Your delay, min
   * - ``s_sample_tdata``, ``s_sample_tuser``, ``s_sample_tlast``,
       ``s_sample_tvalid`` in, ``s_sample_tready`` out
     - core_clk
     - 400 ps
     - 0
   * - ``s_desc_tdata``, ``s_desc_tdest``, ``s_desc_tlast``,
       ``s_desc_tvalid`` in, ``s_desc_tready`` out
     - core_clk
     - 500 ps
     - 0
   * - ``m_layer_tready`` in, ``m_layer_tdata``, ``m_layer_tuser``,
       ``m_layer_tlast``, ``m_layer_tvalid`` out
     - core_clk
     - 450 ps
     - 0
   * - AHB inputs and outputs, ``hresetn`` in
     - hclk
     - 1.25 ns
     - 0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``
     - core_clk (``scan_en`` also hclk in ``shift``)
     - 40% of the period
     - 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - hclk
     - 40% of the period
     - 0

The block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and
4 fF on every output. The models give the real pin capacitances and output
tables, so a different driver or load shows in your timing.

Timing models
-------------

Each model is written by ``write_timing_model`` from the final database, in
an OpenROAD session of its own with only that corner's libraries and SPEF
loaded, because a session with both corners gives the fast model the slow
clock-to-output. The models are written from ``constraints/views.sdc``,
which is the functional mode without the driving cell on the inputs and
without the load on the outputs, because the tool counts both into every
arc. It leaves ``scan_en`` free, so that ``scan_en`` gets its arcs. Every arc
starts at an ideal edge on the pin, so your own drivers and loads apply. The
models carry no derate and no clock uncertainty. The block was closed with
5% derate on cells and nets (10% on the typical-only SRAM views) and the
uncertainties above.

``make views-compare`` times the block with each corner's SPEF, with every
compared port at an ideal edge of its clock, and prints the models' arcs
beside the block's own timing. Run 41, whose views are the committed models, gave
these figures, in ps and with 4 fF
on the outputs:

.. list-table::
   :header-rows: 2
   :widths: 20 24 9 9 10 9 9 10

   * - Port
     - Arc
     - SS
     -
     -
     - FF
     -
     -
   * -
     -
     - Model
     - Block
     - Block, 5% derate
     - Model
     - Block
     - Block, 5% derate
   * - ``s_sample_tdata[0]``
     - Setup to ``core_clk``
     - -63.9
     - -63.9
     - -44.2
     - -83.3
     - -83.3
     - -71.5
   * - ``s_sample_tdata[0]``
     - Hold to ``core_clk``
     - 111.5
     - 111.5
     - 130.7
     - 108.3
     - 108.3
     - 120.5
   * - ``s_desc_tvalid``
     - Setup to ``core_clk``
     - -42.0
     - -42.0
     - -23.0
     - -68.4
     - -68.4
     - -56.8
   * - ``s_desc_tvalid``
     - Hold to ``core_clk``
     - 118.8
     - 118.8
     - 137.1
     - 100.6
     - 100.6
     - 112.1
   * - ``hwdata[0]``
     - Setup to ``hclk``
     - 51.6
     - 51.6
     - 57.6
     - 15.3
     - 15.3
     - 18.5
   * - ``hwdata[0]``
     - Hold to ``hclk``
     - -21.6
     - -21.6
     - -15.5
     - 2.9
     - 2.9
     - 6.4
   * - ``m_layer_tdata[0]``
     - Clock to output, late
     - 377.4
     - 366.6
     - 384.9
     - 233.6
     - 228.7
     - 240.2
   * - ``m_layer_tdata[0]``
     - Clock to output, early
     - 373.7
     - 342.2
     - 325.1
     - 233.1
     - 215.8
     - 205.0
   * - ``s_sample_tready``
     - Clock to output, late
     - 453.5
     - 441.9
     - 464.0
     - 274.9
     - 269.7
     - 283.2
   * - ``s_sample_tready``
     - Clock to output, early
     - 443.4
     - 414.2
     - 393.5
     - 272.2
     - 256.5
     - 243.7
   * - ``hrdata[0]``
     - Clock to output, late
     - 185.3
     - 174.3
     - 183.0
     - 100.7
     - 95.7
     - 100.5
   * - ``hrdata[0]``
     - Clock to output, early
     - 182.5
     - 162.0
     - 153.9
     - 100.4
     - 90.2
     - 85.7
   * - ``core_clk``
     - Insertion, early
     - 130.0
     - 130.0
     - 123.5
     - 91.2
     - 91.2
     - 86.7
   * - ``core_clk``
     - Insertion, late
     - 313.0
     - 313.0
     - 328.7
     - 223.8
     - 223.8
     - 235.0
   * - ``hclk``
     - Insertion, early
     - 40.7
     - 40.7
     - 38.7
     - 27.8
     - 27.8
     - 26.4
   * - ``hclk``
     - Insertion, late
     - 51.5
     - 51.5
     - 54.0
     - 36.7
     - 36.7
     - 38.5

Setup, hold and clock insertion in the models equal the block's own timing
without derate. The clock-to-output arcs differ. The model's arc lies 11 ps
(SS) and 5 ps (FF) above the block's latest arrival, which is pessimistic
for your setup. It serves early paths too, though, and the block's earliest
arrival comes sooner: over every output of run 41 it lay up to 35.1 ps (SS)
and 19.4 ps (FF) before the model's arc, at ``scan_out[6]``. Against the
block's own timing with its derate, the input hold of the ports above grows
by up to 19.2 ps (SS) and 12.2 ps (FF), and the early clock-to-output falls
by up to 49.9 ps and 28.5 ps. Keep these margins on hold at the block's
ports, for example with ``set_clock_uncertainty -hold`` on the paths to and
from its pins, or time those paths flat from the block's netlist and SPEF.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Reset
     - Active
     - Minimum length
     - What it resets
   * - ``core_rst_n``
     - low
     - 16 ``core_clk`` cycles and 4 ``hclk`` cycles, whichever is longer
     - The core clock domain, the core half of the bridge
   * - ``hresetn``
     - low
     - 4 ``hclk`` cycles and 4 ``core_clk`` cycles, whichever is longer
     - The AHB slave and the hclk half of the bridge

Both resets may assert at any time. Each enters a two-flop reset synchronizer
of its own clock inside the block. Both clocks must run during a reset of
minimum length, and each reset may act alone. ``core_rst_n`` may also release
at any time. The model still gives it a setup arc to ``core_clk``, at the
synchronizer: give that path the block's own exception, ``set_max_delay 1000
-ignore_clock_latency`` (one core period) with ``set_false_path -hold``, from
your reset source. ``hresetn`` must be released like the other AHB inputs,
within the AHB budget after an ``hclk`` edge, because the AHB slave samples it
to hold the data phase of an access that starts in the first cycle after the
release. Time it as an AHB input, with no exception.

While ``core_rst_n`` is low, ``s_sample_tready``, ``s_desc_tready`` and
``m_layer_tvalid`` are low from the first ``core_clk`` edge, and every AHB
access gets an ERROR response. After each core reset the first layer beat is
a lone TLAST beat with symbol 15, which the compressor must discard.

Scan and modes
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``core_clk``
     - ``hclk``
   * - ``func``
     - 0
     - 1.0 GHz
     - 400 MHz
   * - ``shift``
     - free
     - 100 MHz
     - 100 MHz

``scan_en`` must be 0 in functional operation. It is also the test enable of
every clock gate, so every register is clocked while it is 1. Sign-off
times the block in these two modes (``constraints/func.sdc`` and
``constraints/shift.sdc``). ``func`` holds ``scan_en`` at 0 by case analysis.
``shift`` leaves it free, with 40% of the shift period as input delay against
each clock, so the registers behind the clock gates and the paths from
``scan_en`` to every SE pin and clock gate test enable are timed. In ``shift``
the crossings are bounded at one shift period.

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold the ``core_clk`` flip-flops and are
balanced, and chain 7 holds the ``hclk`` flip-flops. In run 41 chains 0 to 6
hold 1,355 or 1,356 flip-flops each (9,489 in all) and chain 7 holds 88.
Chains 0, 2 and 4 invert. Each chain stays in one
clock domain and has no lockup latch, so where you join chains of different
clocks at the top, the lockup latch is yours. The reset synchronizers are
not on the chains. The scan flip-flops shift through their inverting
output, so a chain can invert. ``gordes_ulc_scan_chains.txt`` gives each
chain's length, whether it inverts, and its flip-flops in shift order.

The models are written in functional mode with ``scan_en`` left free, so
``scan_en``, ``scan_in`` and ``scan_out`` keep their arcs and the same models
serve your shift mode at your shift clocks. Hold ``scan_en`` at 0 by case
analysis in your functional mode.

Power at the workload
---------------------

Sign-off gives 82.2 mW at TT on the bench's sustained workload in run 42, of
which 55.2 mW is the nine SRAM macros (from their Liberty and the
specification's 3 mW for each), 7.2 mW the clock
network and 1.4 mW leakage. The activity comes from a simulation without
cell delays, so glitch power is not included, and the SRAM figures are
estimates.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - What you do about it
   * - The SRAM and register file macros are ``fakeram`` views with no
       layout, and their timing views are typical only (sign-off derates
       them by 10%)
     - Replace them with your memory compiler's macros of the same size and
       pins, and time the block again with their views
   * - Hold at FF has 1.5 ps of margin inside the block (run 42), and flat
       timing at a top has read hold inside a block 4 to 6 ps worse than the
       block alone
     - Time the block flat from its netlist and SPEF at FF, or add hold
       uncertainty at the block's ports as given under Timing models
   * - The IR figure assumes an M8 strap landing on every M7 strap of the
       block
     - Analyse your own grid with the block's current map if your M8 pitch
       is coarser
   * - The model's early clock-to-output lies up to 35.1 ps (SS) above the
       block's earliest output arrival (run 41)
     - Keep the hold margins given under Timing models on paths from the
       block's outputs

