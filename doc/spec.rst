Gordes-ULC specification
========================

Gordes-ULC is the uplink combiner and weight prefetch scheduler of the
32-antenna massive-MIMO radio SoC. For each subcarrier and uplink layer it
forms the sum over 32 antennas of sample times weight, with weights that can
change at every PRB. One instance serves 91 PRBs of a 100 MHz carrier at
30 kHz spacing, for up to four layers, and the SoC carries six instances. The
block is the flat ASAP7 hard macro ``gordes_ulc``, closed at 1.0 GHz on
``core_clk``. What the ports and registers show is given in the interface
document, and this document gives the design behind them.

Rates
-----

A PRB has 12 subcarriers and up to 4 layers, so 48 outputs of 32 terms each.
The ``LANES`` multiply-accumulate lanes work in lock-step rounds of 32 cycles,
one antenna a cycle, so a PRB takes ``ceil(48 / LANES)`` rounds.

.. list-table::
   :header-rows: 1

   * - LANES
     - Rounds
     - Cycles per PRB
   * - 5
     - 10
     - 320
   * - 6
     - 8
     - 256
   * - 7
     - 7
     - 224

The carrier allows 392 cycles per PRB at 1.0 GHz (0.5 ms slot, 14 symbols,
91 PRBs). The schedule always has four layer slots per subcarrier, so a
section with fewer layers takes the same time, and the unused lanes are clock
gated. ``LANES`` is a parameter of the top level, accepted from 5 to 7.

Six and seven lanes do not hold their rate under every legal sample order.
The bench run ``sample_order`` loads four sets, stages five PRBs and then
queues 182 one-PRB descriptors of four layers that name the sets in turn.
Every group sends every PRB at full rate with the groups two PRBs apart, and
the beats of the group furthest ahead go first for 900 cycles, then those of
the group furthest behind for 900, and so on. After the first ten PRBs it
measures 224.99 cycles a PRB at seven lanes, where 21 PRBs leave more than
224 cycles after the previous one (at most 234), and 256.08 at six lanes,
where 3 leave more than 256 cycles after it (at most 262).
``LANE_STALL_COUNT`` stays 0, because the lanes wait for samples, which it
does not count. Both runs are kept as listed misses. Five lanes hold exactly
320 cycles a PRB with the same input.

At seven lanes the cause lies in staging, which holds five PRBs. When the
slots hold ``p`` (active), ``p + 1`` and ``p + 2`` (complete), and ``p + 3``
and ``p + 4`` with only the furthest-ahead group's parts, that group's first
beat of ``p + 5`` finds no free slot. The sample stream is one AXI4-Stream
whose beats keep their order, so the other groups' beats for ``p + 3`` wait
behind it until the last round of ``p``. PRB ``p + 3`` then completes late
and is not issued in the cycle after the last round of ``p + 2``.

Size and lane count
-------------------

The synthesis at five lanes (ORFS synthesis at the slow corner with LVT, RVT
and SLVT cells, before scan and repair) gave these counts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - MAC lanes, five of about 5,240 each
     - 26,203
     - 1,530
   * - Sample staging
     - 7,632
     - 1,752
   * - Output
     - 7,345
     - 3,552
   * - Descriptor input
     - 3,925
     - 775
   * - Weight banks and crossbar
     - 3,261
     - 1,250
   * - AHB registers and bridge (both halves)
     - 2,324
     - 402
   * - Scheduler
     - 1,473
     - 311
   * - Top level, reset synchronizers and wrappers
     - 228
     - 12
   * - Total, with nine macros
     - 52,391
     - 9,584

``LANES`` is 5, the value that comes nearest the 50,000-cell estimate. Six
lanes gave 57,307 cells and seven 63,660. Five lanes take ceil(48 / 5) = 10
rounds of 32 cycles, 320 cycles a PRB, which is the specification's limit
``bench_prb_cycles`` and leaves 72 of the 392 cycles that the carrier allows.
Six and seven lanes stay accepted values of the parameter and are simulated,
but only five are implemented.

Data path
---------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Job
     - Memories
   * - Sample staging (``ulc_sample_stage``)
     - Accepts sample beats, holds each PRB until all 32 antennas are present,
       reads the samples of each round
     - four fakeram_256x64
   * - Descriptor input (``ulc_desc_input``)
     - Accepts descriptors and weight packets, checks descriptors, keeps the
       per-set state, assembles weight rows
     - none
   * - Scheduler (``ulc_scheduler``)
     - Queues descriptors, sequences PRBs and rounds, issues every bank read
     - one fakeregfile_64x64
   * - Weight banks (``ulc_weight_banks``)
     - Store 32 weight sets, write rows in free bank cycles, read one row a
       cycle for all lanes
     - four fakeram_256x128
   * - MAC lanes (``ulc_mac_lane``)
     - One complex multiply-accumulate per cycle each
     - none
   * - Output (``ulc_output``)
     - Rounds and saturates results, reorders them in a two-PRB buffer,
       drives the layer stream
     - none
   * - AHB slave (``ulc_ahb_slave``) and registers (``ulc_registers``)
     - AHB-Lite port, bridge to the core clock, configuration, status and
       counters
     - none

Sample staging
~~~~~~~~~~~~~~

A sample beat carries one subcarrier of a group of four antennas. It is
written as two 64-bit words, each holding an antenna pair (antenna ``2k`` in
bits ``[31:0]``, ``2k + 1`` in ``[63:32]``). Word (staging slot ``x``,
subcarrier ``s``, pair ``k``) lives in bank ``(s + k) mod 4`` at address
``48x + 4s + floor(k / 4)``. Five slots use 240 of the 256 words. The two
words of a beat go to two different banks.

In round ``r`` the lanes need subcarriers ``floor(r LANES / 4)`` to
``floor((r LANES + LANES - 1) / 4)``, two of them at five or six lanes and up
to three at seven. In the even cycle of antenna pair ``k``, each of these is
read from bank ``(s + k) mod 4``, so the reads of one cycle never share a
bank. Each word is read once and held for the odd cycle. Writes use the bank
cycles that reads leave free, and a beat is written in a cycle where both of
its banks are free. Every odd cycle is free in all four banks, so writes
reach at least one beat in two cycles, above the 0.43 beats a cycle that
seven lanes need. That write rate alone does not give six or seven lanes
their PRB rate under every sample order (see Rates).

Each staging slot carries a position tag, a done bit for each antenna group
and a state (free, filling, complete, active). A packet's first beat looks up
the slot whose tag equals its position, and allocates the lowest free slot if
there is none. Every input is registered at the pin, and a three-beat buffer
behind the pin registers computes each packet's ring index on the way in.
TREADY is registered and falls only when that buffer could overflow, which
happens when no slot is free for a new position or when beats wait for their
banks.

The staging unit compares every held slot that is not active, and every new
packet, with the head descriptor's next PRB. One that lies behind it is
dropped. The slot of a skipped head PRB is dropped when the head leaves it,
whether or not another descriptor follows. For each group it keeps the
position of the last packet that the group started. The head PRB is skipped
when a group has started a later position while its done bit in the head PRB
is clear.

Descriptor input and set state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors and weight packets share the 64-bit stream. The descriptor input
registers every beat at the pin, decodes descriptors and checks them against
the rules of the interface document, with ``first_prb`` subtracted from the
start PRB. For every set it keeps a loaded flag, a loading flag and a 7-bit
count of the descriptors that are queued or active and name it. The count
rises when a descriptor is queued and falls when the scheduler retires it.

A weight packet header is held in the input buffer under the rule of the
interface document (Descriptor stream). A descriptor for the set that is still
in the check stage or the descriptor output register holds the header as well,
so a header never overtakes a descriptor that came before it. Once accepted,
the set is marked loading and not loaded. Two beats make a row, which goes
through one shared row-assembly register to the weight banks. The set is
marked loaded when its last row has been written, and a packet of the wrong
length clears the loading flag.

Scheduler
~~~~~~~~~

Valid descriptors enter the 64-entry queue in the two-port register file. The
head is read from the queue into registers ahead of its use, so that the next
descriptor's first PRB can be issued in the cycle after the last round of the
previous PRB. For the head's next PRB the scheduler waits until the staging
slot is complete, the set is loaded, the output half is free and ``enable``
is 1. It then issues the PRB's rounds back to back. Each cycle of a round
issues one antenna ``a``: a weight read of row (set, ``a``) and, in even
cycles, the staging reads of the round's subcarriers.

Weight banks and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~

Row (set, antenna ``a``) lives in bank ``a mod 4`` at address
``8 set + floor(a / 4)``. A row is the two stream beats as received, so the
weight of layer ``l`` is field ``l`` of the 128-bit row. All lanes work on the
same antenna in the same cycle, so one row serves every lane, and each bank is
read one cycle in four. Each bank has one write-row register, which drains in
the bank's next cycle without a read. A cycle in which that write waits for a
read is counted as a bank conflict. Reads always win, so no lane ever waits
for a bank.

MAC lanes
~~~~~~~~~

In round ``r``, lane ``j`` takes output slot ``n = r LANES + j``, which is
subcarrier ``floor(n / 4)`` and layer ``n mod 4``. A lane whose slot is beyond
47, or whose layer is at or above the descriptor's layer count, is clock
gated for the round. Each cycle the lane multiplies its subcarrier's sample
for antenna ``a`` by its layer's weight for antenna ``a`` with four 16x12
signed multipliers, rounds the real and imaginary sums by seven bits and adds
the 22-bit term into a 24-bit accumulator that saturates at every step. The
first term of a round loads the accumulator. That add, saturate and register
is the only single-cycle loop, and is never split.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Place
   * - 0
     - Issue registers (antenna, slot, set, round)
     - Scheduler
   * - 1
     - Bank addresses registered at the macros
     - Beside each macro
   * - 2
     - SRAM read, data registered beside each macro
     - Beside each macro
   * - 3
     - Bank select and sample select, registered
     - Crossbar and staging roots
   * - 4
     - Per-lane layer and subcarrier select, operand registers
     - Lane
   * - 5 and 6
     - Partial products, compression, real and imaginary combine
     - Lane
   * - 7
     - Rounding, term register
     - Lane
   * - 8
     - Saturating accumulate
     - Lane

The lanes' accumulators hold the round's result in the cycle eight cycles
after the issue of the round's antenna 31. The output unit captures them then,
because the next round loads them in the following cycle.

Output
~~~~~~

At the end of a round the output unit captures the accumulators of the lanes
that were enabled, then rounds each by four bits and saturates it to 16 bits,
one lane a cycle, and writes it into a two-PRB buffer of 2 x 48 entries in
flip-flops. A PRB is issued only when the half that it will write is free.
A half is full after the results of its last round are written, and drains
in layer order, each layer's 12 subcarriers as 6 beats with TLAST on the
sixth. The half is free again after its last beat has been taken. At full
rate a PRB sends at most 24 beats in 224 or more cycles, so the lanes never
wait for the output while the compressor keeps up.

The port registers form a two-entry skid buffer. ``m_layer_tready`` drives
only their load enables, which sit beside the pins, because AXI4-Stream does
not allow TVALID to fall before the transfer.

AHB bridge and registers
~~~~~~~~~~~~~~~~~~~~~~~~

The AHB slave in the hclk domain captures the address phase, then raises a
request towards the core. The request passes a two-flop synchronizer, the core
performs the access on the register file and raises an acknowledge, which
passes a two-flop synchronizer back. Address, write data and write flag are
held stable while the request is high, and the read data while the
acknowledge is high, so those buses cross as qualified data. The handshake
has four phases. ``hreadyout`` is low until the acknowledge arrives.

The core's reset state crosses to the hclk domain through its own two-flop
synchronizer. While it shows the core in reset, every access gets an ERROR
response without a request. The AHB reset state crosses to the core the same
way, and the core ignores the request while it shows the hclk side in reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Shift period
     - Uncertainty (setup, hold)
     - Domain
   * - core_clk
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
     - Everything but the AHB slave
   * - hclk
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps
     - AHB slave and the hclk half of the bridge

Each crossing goes through a synchronizer wrapper or is qualified by the
handshake, and is bounded by ``set_max_delay`` of one core period with the
hold check removed.

Each reset passes a two-flop reset synchronizer whose flip-flops assert
asynchronously and release on the clock, and is then applied synchronously,
because ASAP7 scan flip-flops have no asynchronous reset. The synchronizer
flip-flops are kept off the scan chains. Every clock gate's enable is forced
on while its domain is in reset, so every register sees the reset. The stream
handshake outputs come from core flip-flops that are cleared by the
synchronized reset, so they fall on the first ``core_clk`` edge after
``core_rst_n`` falls, on the same edge as the rest of the core. An
asynchronous fall would reach the neighbours' stream registers at an arbitrary
point of the cycle, which static timing cannot check.

The AHB slave also reads ``hresetn`` at the port. While its synchronized
reset still runs, it holds the data phase of an access only if ``hresetn``
is high, so ``hreadyout`` is high from the first ``hclk`` edge of an AHB
reset whatever ``hready`` and its registers without reset hold. That path is
timed as an AHB input, with recovery and removal at the synchronizer.

The minimum reset lengths in the interface document cover the synchronizer
(two edges), one edge for the synchronous reset of every register, and the
crossing of the reset state to the other domain (three edges of that clock).

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is 0 by case
analysis. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is left
free, with an input delay of 40% of the shift period against each clock for
that clock's own registers, so every clock gate passes its clock. Sign-off
therefore times the registers behind the clock gates, and the ``scan_en``
paths to every SE pin and clock gate test enable, for setup and hold at SS and
FF. The flow's SDC leaves ``scan_en`` free as well, at the functional periods
and with a minimum input delay against each clock, so the registers behind the
gates and the SE pins of both domains get hold repair. Scan is full. Every
flip-flop but the reset synchronizers becomes a scan flip-flop, and the eight
balanced chains stay within one clock domain, so no lockup latch is needed. No
chain ends on a synchronizer's first stage. Clock gating uses
``ulc_clock_gate`` instances in the RTL, with their test enable on
``scan_en``.

Once the clock tree is built, each chain is ordered again by clock group (the
gate or leaf buffer that clocks a flip-flop). The groups are taken from the
latest clock arrival at FF to the earliest, the nearest group within 8 ps of
the latest one left coming next, so a link between groups captures at most
8 ps after it launches and its skew helps hold.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Wrapper
   * - 4 sample banks
     - fakeram_256x64
     - 16.72 x 42.0
     - ``ulc_sram_256x64``
   * - 4 weight banks
     - fakeram_256x128
     - 16.72 x 84.0
     - ``ulc_sram_256x128``
   * - 1 descriptor queue
     - fakeregfile_64x64
     - 8.36 x 28.0
     - ``ulc_regfile_64x64``

Each macro sits behind a wrapper with the instance name ``u_macro``, and the
project's own simulation model stands in for it in simulation. Their Liberty
is a typical-only view with a 218 ps read and 50 ps setup and hold, so SRAM
timing figures are estimates. All pins are on the macro's west edge on M4, so
macros are placed N or FN with their pins towards their logic.

Floorplan
---------

The outline is a 2:1 rectangle with the long side south, sized for 53%
utilization, where utilization is the area of the synthesized standard cells
and macros over the core area. Signal routing uses M1 to M7. M8 and M9 belong
to the SoC's grid.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West, from about y = 30 um to the north edge
     - The four sample banks as two columns of two, with a pin channel of at
       least 12 um between the columns
   * - South-west band
     - Sample skid buffer, staging write logic, slot tracking
   * - South-middle band
     - Descriptor input, the descriptor queue macro, the scheduler
   * - North-east, against the north and east edges
     - The four weight banks as two facing pairs, each pair around a 16 um
       channel for its write rows and address registers, with the crossbar
       root between the pairs
   * - Centre
     - The lanes, sample roots to their west, crossbar root to their east
   * - South-east band
     - Output buffer and layer stream
   * - North-centre
     - AHB slave, bridge and register file

Macros stay off the south edge, which keeps that band for the stream
registers. Macros sit flush with the core edge or at least 14 um from it, so
no short row loses its taps.

The power grid has M1 and M2 rails, M5 and M6 straps over the core and every
macro (whose supply pins are on M4), and M7 straps that are the block's supply
pins. The SoC's M8 straps, a VDD and VSS pair every 24 um, cross the M7 straps,
and those crossings are the feed points for the IR analysis, with 3 mW for
each SRAM.

Outline at RTL freeze
---------------------

The RTL is frozen at five lanes. It was first frozen at six, and frozen again
at five when the specification's limit ``bench_prb_cycles`` moved from 256 to
320 cycles a PRB, because five lanes come nearest the 50,000-cell estimate. An
RTL change after the freeze needs a reason from a report, a review finding or
a failing test, and its run record gives that reason. The outline below
follows from the five-lane netlist as ORFS synthesizes it with the flow
settings. It is fixed by number in the floorplan script, and the sign-off
configuration holds the die to it as goals, so a later netlist changes the
utilization and never the outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized standard cells
     - 7,308.3 um2
   * - Macros, nine
     - 8,661.0 um2
   * - Core
     - 245.70 x 122.85 um, 30,184.3 um2
   * - Utilization at the floorplan
     - 52.91%
   * - Die
     - 250.02 x 125.01 um, 31,255.0 um2

The core height is a whole number of 0.27 um rows (455), which puts the
utilization slightly under 53%. The die adds four rows (1.08 um) above and
below the core and twice that to its west and east, so it is 2:1 as well.

Clock tree
----------

The core clock enters at the north edge. A buffer under the port drives a
trunk to the core's centre, and from there an H-tree reaches eight taps, one
for each region of a 4 x 2 grid over the core (about 61 x 61 um each). The
trunk is four BUFx16f stages (root, centre, the centres of the two halves, and
the taps), and each wire between them is at most about 80 um. Every buffer
and clock gate of the tree is built SLVT, which takes about 50 ps off the mean
insertion at SS against LVT; the ECO stage may make a few slower for the SRAM
leads (below). Every tap sits
at the centre of the sinks of its region, so the taps see the clock within a
few picoseconds of each other. Below each tap, the tree builder builds the
region's tree to its registers and clock gates, and a tree below every clock
gate. A gate whose registers lie in two regions gets a copy in each region
that holds at least 16 of them and a fifth of the total.

The registers behind a gate see the clock later than the free registers of
the same tap, by the gate and its own tree. Each gate and each leaf of a free
tree is therefore judged by the centre of its registers' arrivals at SS, and
an early group gets BUFx4f buffers ahead of its clock input. The SRAM clock
pins are taken off the register tree and joined to a trunk or tree buffer, so
that the SRAMs are clocked about 60 ps before the registers that drive their
inputs at FF. Their input hold of 50 ps is then met by the clock-to-output and
wire of those registers, and the early clock is charged to the input setup
paths, which have several hundred picoseconds to spare. Port registers are
held near the tree's mean arrival.

Each SRAM branch is a BUFx12f beside the tree buffer that feeds it and a
BUFx12f leaf beside the macro's clock pins. The branch takes a tree buffer
within 60 um of its leaf whenever one gives the lead within 5 ps, and goes
further only when none does. A long branch wire and a long register path come
out differently on extracted wires than on the estimates the stage tunes on:
a branch hung across the die on the other trunk half was about 10 ps slower
extracted than on global routes, while the trunk wires and register paths
were up to 18 ps faster. A short branch under the same trunk half as its
registers shares most of their path, and its lead moves with them.

The ECO stage measures every lead again on the extracted wires. A lead under
50 ps makes the clock gate that clocks most of the SRAM's input registers
slower by threshold voltage (SLVT to LVT, then RVT), and a lead over 70 ps does
the same to the SRAM's own branch buffers. Neither moves a wire. A swap stands
only while those registers stay within the spread below at SS, with 5 ps to
spare, and setup at SS stays met. A lead that the swaps cannot bring inside
45 to 75 ps is reported by the stage and fails the clock report.

The tree is judged at the clock tree stage on global-route parasitics, with
these limits:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
     - Reason
   * - Registers from the mean arrival, each corner
     - 50 ps (5% of the period)
     - Port budgets count from the mean arrival, and the timing budget
       carries no term for skew
   * - Latest register at SS
     - 400 ps
     - 5% derate on both halves of the clock path costs at most 40 ps, which
       the timing budget holds
   * - SRAM lead at FF
     - 45 to 75 ps
     - Under 45 ps leaves the SRAMs' 50 ps input hold to clock-to-output;
       over 75 ps takes more of the input setup paths than the plan gives
   * - Clock edge at a register or macro, at TT
     - 45 ps at the clock tree stage
     - Sign-off's limit is 60 ps on extracted wires, and the first routed
       run reached 83.7 ps there, so the stage keeps 15 ps of margin

The insertion follows from the stages on the slowest path: four trunk
buffers (about 155 ps at SS to the taps), two or three levels of the region's
tree, the clock gate and two or three levels below it, each about 20 to 25 ps
at SS. That gives 270 to 350 ps, and a gate that needs one more level than
the others is the first to approach the 400 ps limit.

Timing budget
-------------

At 1.0 ns, 30 ps of uncertainty and 5% derate on cells and nets leave about
870 ps for clock-to-output, logic and setup. The accumulate loop needs about
350 ps in LVT. The SRAM input path is a register beside the macro into its
50 ps setup, and the read path is 218 ps plus 10% derate into a register
beside it. Sample inputs have 600 ps and descriptor inputs 500 ps to reach
their first register, and layer outputs leave 550 ps after their last
register. AHB paths have 1.25 ns of the 2.5 ns period. Hold is met at FF with
8 ps of uncertainty. SLVT is at most 32% of cells, and LVT is unrestricted.
