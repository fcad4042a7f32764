Gordes-ULC test plan
====================

The top-level testbench ``gordes_ulc_tb`` (``tb/gordes_ulc_tb.sv``) checks
``gordes_ulc`` at its ports against the interface document, and nothing else.
It instantiates the block with its default lane count and never looks inside
it. It is written from the interface document, independently of the RTL. The
bench reads the lane count from the define ``ULC_LANES`` (five when it is not
set, which gives the longest waits), and derives from it every wait that spans
PRBs, every run's watchdog and the rate that the workload must reach,
32 x ceil(48 / lanes) cycles a PRB.

The top level takes the default of ``LANES`` from the define ``ULC_LANES``,
which is 5 when no build sets it. The sign-off configuration
``signoff/gordes_ulc_lanes7.toml`` reads ``signoff/gordes_ulc_lanes7.json``,
which is ``design.json`` with ``ULC_LANES`` defined as 7, so the same bench
runs at seven lanes with the goal ``bench_prb_cycles`` of at most 224.
``signoff/gordes_ulc_lanes6.toml`` does the same at six lanes (at most 256).
``make lanes6`` and ``make lanes7`` run them, so each accepted value of
``LANES`` is simulated. The run ``sample_order`` fails at six and seven lanes
(specification, Rates) and stays in both as a listed miss, so both
configurations fail their bench check.

The testbench
-------------

The bench models the neighbours of the block and keeps its own scoreboard.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Model
     - Behaviour
   * - FFT bank sample source
     - Eight antenna groups, each sending a list of PRBs in position order.
       Beats of different groups interleave at random, a group starts a PRB
       only while every other group is at most two PRBs behind, and a run
       can stop groups at chosen PRBs. It honours TREADY and is not reset
       with the core
   * - Fronthaul source
     - Sends descriptors and 65-beat weight packets in the order that a run
       queues them, including packets of the wrong length and descriptors
       with every kind of invalid field. It is not reset with the core
   * - Compressor sink
     - Frames the layer stream on TLAST, always ready, randomly ready,
       alternating, or holding TREADY low for a set number of cycles from the
       start of each drain. It discards the packet that the post-reset beat
       (symbol 15) ends
   * - AHB-Lite master
     - Single and back-to-back transfers, byte and halfword sizes, IDLE and
       BUSY. It drives IDLE while ``hresetn`` is low and checks the
       two-cycle ERROR response. The bus has one slave, so ``hready`` is the
       block's own ``hreadyout`` at every ``hclk`` edge, in reset as well
   * - Scoreboard
     - Computes every expected output from the samples and weights it sent,
       with the arithmetic of the interface document, and compares each beat
       of each layer

The bench knows which descriptors the block must accept, because it applies
the descriptor rules to what it sends, and which PRBs can complete, because
it knows which sample packets were whole. A PRB that must not be sent (skipped,
dropped or never covered) is not in the scoreboard, so any output for it fails
the run. After a core reset every input drops its next packet, so the bench
sends a packet that the block would reject anyway (a descriptor with layer
count 0, and one PRB per group behind the first real one).

The bench drops ``hresetn`` at any point of an ``hclk`` cycle, but releases
it with the timing of an AHB input (Gordes-ULC integration, Port timing),
at most 1.25 ns after an ``hclk`` edge. A reset that should end at its
minimum length is released at that instant when the instant is inside this
budget, and otherwise 0.1 ns after the next edge, so it lasts up to one
``hclk`` cycle longer. A release that is followed by an access in the same
cycle is placed 0.25, 0.5, 0.75, 1.0 or 1.25 ns after an edge, at random.

Checks made in every run:

* every output beat against the scoreboard, and every layer packet for six
  beats with constant TUSER
* ``m_layer_tvalid`` held until TREADY, with the beat unchanged while held
* ``s_sample_tready``, ``s_desc_tready`` and ``m_layer_tvalid`` low from the
  first ``core_clk`` edge of a core reset until one cycle after the core
  leaves it
* exactly one post-reset beat (TLAST, symbol 15, all other TUSER fields 0) as
  the first beat after each core reset
* ``hreadyout`` high and ``hresp`` OKAY at every ``hclk`` edge from the first
  one after ``hresetn`` falls until ``hresetn`` rises, the power-up reset
  included, whatever ``hready`` was at that edge. Each run prints the number
  of power-up edges checked and how many failed
* every rise of ``hresetn``, the power-up release included, after the last
  ``hclk`` edge and inside the AHB input budget. A release at the edge itself
  fails. Each run prints the number of releases checked and the latest one
* a watchdog on simulated time, and a time-out on every wait

Runs
----

Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``, prints
``PROGRESS`` lines and ends with ``BENCH PASS`` or ``BENCH FAIL``. The core
period comes from ``+period_ns``, and ``hclk`` runs at 2.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - What it covers
     - Finding or rule
   * - workload
     - Symbol 13 of slot 0 and 20 PRBs of slot 1, four layers, sections of 1
       to 8 PRBs with a set switch at most PRBs, samples and descriptors at
       full rate, while the 16 sets of the next slot are written. Prints
       ``FIGURE prb_cycles`` (the longest interval between consecutive PRBs'
       last beats after the first four PRBs) and ``FIGURE lane_stall_cycles``
       (``LANE_STALL_COUNT`` read at the end). This run gives the activity
       for power
     - R7, R5 at six and seven lanes, PRB rate
   * - sample_order
     - Four sets loaded and five PRBs staged, then 182 one-PRB sections of
       four layers naming the sets in turn. Every group sends at full rate
       with the groups two PRBs apart, the group furthest ahead first for
       900 cycles, then the group furthest behind for 900, and so on. The
       rate after the first ten PRBs must be at most 32 x ceil(48 / lanes)
       cycles a PRB, with ``LANE_STALL_COUNT`` 0 and no skip or error flag.
       It holds 320 at five lanes and fails at six and seven, a listed miss
     - R5, L1, PRB rate
   * - mixed
     - Random layer counts, PRB counts and sets with random backpressure,
       and sets rewritten while queued descriptors name them. Then four
       layers with TREADY alternating, held low for 15, 24, 26 and 40 cycles
       from the start of each drain, and held for 700 cycles so that the
       lanes wait for an output half
     - R1, set hand-over, ``SET_CONFLICT_COUNT``, ``OUTPUT_STALL_COUNT``
   * - slots
     - Symbol 0 partly covered, a gap in descriptors from symbol 0 to
       symbol 10 while symbol 1 samples arrive, symbol 13 covered only to
       PRB 85 before the next slot, a slot without descriptors followed by
       the same PRBs of the next slot, and the wrap from slot 3 to slot 0
     - R2, positions on the ring
   * - errors
     - Descriptors with start 85 and count 10, start 100, count 0 and 92,
       layer count 0 and 5, symbol 14, start below ``first_prb``, a set not
       loaded and TLAST low. Weight packets of 40 and 70 beats. Sample
       packets that end early or late. ERROR flags, counters and their clears
     - R2, R3, descriptor and length rules
   * - skip
     - Core reset while every group is between packets, first at PRBs 12 to
       14 (staggered) and then at PRB 30, so each group's next packet is
       dropped. The head PRBs that can never complete are skipped and
       counted, and a PRB that one group never sends is skipped as well.
       Then three core resets with the groups apart, with a descriptor over
       PRBs p to p + 8 sent after the reset: group 7 at subcarrier 6 of p
       and the others past p (two PRBs skipped) or past p + 1 (three
       skipped), and groups 0 to 6 at subcarrier 6 of p with group 7 at
       subcarrier 6 of p + 1. In the last case the groups only finish their
       cut packets, which are dropped, and PRB p must be skipped while the
       sample stream is stopped. Then a one-PRB descriptor, the only one
       queued, whose PRB group 7 leaves out. Once the other groups have sent
       it, every group sends the next PRB, and the skipped PRB's slot must be
       freed (``STATUS[12:8]`` one slot held). The same with two PRBs
       skipped as a descriptor's last two. Set 0 is loaded with set 3 and
       no descriptor names it. Once both descriptors have left, sets 3 and
       0 are rewritten, and each header must be taken at once with
       ``SET_CONFLICT_COUNT`` unchanged. The two PRBs still held are then
       sent, one on each rewritten set, and checked against the new weights.
       Then a descriptor over PRBs q and q + 1 on set 3, whose q + 1 group 7
       leaves out. Group 7 sends q last and starts q + 2 straight after, so
       q + 1 is skipped while q is computed, and ``PRB_SKIP_COUNT`` must
       count the skip before the first beat of q. Set 3 is rewritten at that
       point, and q must still use the weights that it was queued with.
       Once q is out, ``STATUS`` must show an empty queue, a second rewrite
       of set 3 must leave ``SET_CONFLICT_COUNT`` unchanged, and q + 2 is
       checked against the newest weights. Last, 13 pairs of one-PRB
       descriptors, u on set 0 and u + 1 on set 3, where group 7 leaves out
       u + 1 and starts u + 2 from 6 cycles before to 6 cycles after one PRB
       time (32 x ceil(48 / lanes) cycles) from the beat that completed u,
       one cycle later in each pair. ``STATUS`` must show an empty queue
       after each pair, and sets 0 and 3 are then rewritten with
       ``SET_CONFLICT_COUNT`` unchanged
     - R3, S2, skip rule, drop after reset, position rule of the protocol
       models (decision 3), set counts, set hand-over
   * - core_reset
     - Core reset at its minimum length in beat 30 of a weight packet, in
       subcarrier 5 of a group's PRB and after beat 3 of a layer packet,
       while both sources carry on. An AHB read during each reset must get
       ERROR. The registers read their reset values, the sets are resent and
       the PRBs ahead of the sample stream must be sent. Then seven writes
       and seven reads of FIRST_PRB are cut by a core reset: in the first
       data cycle, between the bridge request and the next ``core_clk``
       edge, half a core cycle before and after the core serves the request
       (at two ``hclk`` phases), half an ``hclk`` cycle after the first
       ``hclk`` edge that follows, and in the address phase of an access that
       starts as a write ends. Each response must be OKAY or ERROR as the
       interface document gives it and end by the fifth ``hclk`` edge after
       the reset, and a read answered OKAY must return the value from before
       the reset. FIRST_PRB and CTRL must then read 0, and a write after the
       reset must read back
     - R3, R4, reset rules, bridge hand-over
   * - ahb_reset
     - First both resets for longer than their minimum lengths, with
       ``core_rst_n`` released before ``hresetn``, which rises 0.1 ns after
       an ``hclk`` edge. A read of STATUS in that cycle must be taken on the
       next edge and held with ``hreadyout`` low, and ``hresetn`` falls
       again 0.1 ns after that edge, so ``hready`` is low at the first edge
       of the new reset. ``hreadyout`` must be high and ``hresp`` OKAY after
       that edge, reported as ``held read cut by hresetn``. Then
       ``hresetn`` alone for its minimum length during register writes in
       mid-traffic, released after the next ``hclk`` edge, then a read and a
       write whose address phase is in the first ``hclk`` cycle after
       ``hresetn`` rises. Traffic must be
       unaffected. Four directed writes are cut by ``hresetn`` before and
       after the bridge request reaches the core, and the register must
       hold exactly the old or the new value as the interface document
       gives it. Then an unmapped read in that first cycle, whose two
       ERROR cycles must follow exactly two wait cycles, because the slave
       leaves reset on the second ``hclk`` edge after ``hresetn`` rises.
       Then a write in that first cycle cut by a second AHB reset while its
       data phase is extended, which must see ``hreadyout`` high from the
       first ``hclk`` edge of that reset and must be dropped
     - AHB reset rules, S4
   * - resets
     - Both resets at their minimum lengths from random traffic at a random
       cycle, three times. Then a register write with a core reset, an AHB
       reset and both started at each nanosecond across the transfer. After
       the AHB reset alone, an access starts in the ``hclk`` cycle in which
       ``hresetn`` rose. After the core reset and after both, it starts at
       the first ``hclk`` edge after the last release. Each step ends with a
       write and read back
     - R4, bridge hand-over
   * - registers
     - Reset values, RW and RO behaviour, unmapped addresses (ERROR), byte
       and halfword sizes, IDLE and BUSY, back-to-back transfers with an
       ERROR in the middle, STATUS fields, LOADED, counter and flag clears,
       a full descriptor queue that then drains, every set rewritten twice
       while no descriptor names it (``SET_CONFLICT_COUNT`` must not move),
       and a core reset that clears the queue
     - register map, set counts
   * - vectors
     - The model's cases from ``tests/cases`` (mixed layer counts, random and
       extreme values, saturation at each step, rounding ties, two invalid
       descriptors), compared beat by beat with the model as well as with the
       scoreboard. Then sections of 1, 2, 3, 4, 1, 4, 1, 3 and 2 layers at
       full rate, every beat through the scoreboard and consecutive PRBs at
       most 32 x ceil(48 / lanes) cycles apart (design review L4)
     - arithmetic, formats

The vector files are written by ``python3 model/gen_vectors.py`` from the
reference model ``model/ulc_model.py``. Run it again after you change either
file and commit the result.

Running the bench
-----------------

Sign-off runs every entry of ``bench.plusargs`` in ``design.json``:

.. code-block:: sh

   signoff run signoff/gordes_ulc.toml --only lock,design,bench

The same runs at seven lanes:

.. code-block:: sh

   signoff run signoff/gordes_ulc_lanes7.toml --only design,bench

To run one case yourself, build with Verilator from the project root and
pass the same arguments:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
       --top-module gordes_ulc_tb -Mdir build/tb -o sim \
       tb/gordes_ulc_tb.sv rtl/*.v sim/*.v \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   build/tb/sim +test=mixed +seed=1 +period_ns=1.0

Add ``-DULC_LANES=7`` to the ``verilator`` line for seven lanes.

Checks seen to fail
-------------------

Each kind of check was seen to fail on a copy of the RTL with one fault, put
in by hand except in the last row. The copies were built and run outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Fault
     - Runs that fail
     - First message
   * - Output rounding by truncation
     - all data runs
     - expected I 10312, seen I 10311
   * - Output not saturated to 16 bits
     - all data runs
     - expected I 32767, seen I -31944
   * - Layer count 5 accepted
     - errors
     - wrong data for the PRB that the bad descriptor took
   * - No drop of the first sample packet after reset
     - skip, core_reset, registers
     - unexpected output, wrong ERROR flags
   * - Skip rule removed
     - errors, skip
     - required PRBs still missing (time-out)
   * - Output half not checked before issue (R1)
     - mixed
     - TUSER changed within a layer packet
   * - Wrong TUSER on the post-reset beat
     - every run
     - first beat after a core reset is not the reset beat
   * - Output register loaded while TREADY is low
     - every run but workload
     - layer beat changed while held
   * - ``s_sample_tready`` not cleared by reset
     - skip, resets, registers
     - s_sample_tready 1 during core reset
   * - AHB slave blind to the core reset
     - core_reset, resets
     - AHB read never completes
   * - Skip-rule position taken only from kept first beats
     - skip
     - PRB_SKIP_COUNT with the stream stopped reads 0, expected 1
   * - Set count of set 26 falling in every cycle
     - registers
     - SET_CONFLICT_COUNT after rewriting unused sets reads 0x59
   * - AHB reset synchronizer with one stage
     - ahb_reset
     - ERROR from data cycle 2, expected 3
   * - Output half marked full only when a lane is enabled
     - vectors, mixed
     - 9 required PRBs still missing
   * - Four lanes built where the bench expects five
     - workload
     - 384 cycles a PRB, 5 lanes promise 320
   * - Core copy of the AHB reset state tied to 1
     - ahb_reset, resets
     - FIRST_PRB reads 15a, expected 0a5
   * - Slave answers OKAY when a core reset ends a pending request
     - core_reset
     - OKAY response, expected ERROR
   * - Bridge acknowledge not cleared by the core reset
     - core_reset
     - place 3: OKAY response, expected ERROR
   * - Bridge read data loaded during the core reset
     - core_reset
     - read returned 000, expected 071 from before the reset
   * - Slave waiting for the previous acknowledge blind to the core reset
     - core_reset
     - hreadyout high at hclk edge 6 after core_rst_n fell, expected by
       edge 5
   * - Counter read bit 31 forced to 0
     - ``tests/counter_wrap``
     - counter_wrap fails on the read after the carry into bit 31
   * - Retire of a descriptor whose last PRB is skipped keeps the set of
       the previous retire
     - skip
     - sets 3 and 0 rewritten after the skipped descriptors left:
       descriptor stream still busy after 1000 cycles, then
       SET_CONFLICT_COUNT reads 3ed, expected 0
   * - Retire of a descriptor whose last PRB is skipped takes the set of
       the last descriptor that left after an issued PRB
     - skip
     - the same two messages
   * - Descriptor whose last PRB is skipped while the PRB before it is
       computed retired at the skip and again after the last weight read
     - skip
     - PRB 50 layer 0 subcarrier 2: expected I -28745, seen I -8660, from
       the rewrite of set 3 during PRB 50
   * - The same descriptor never retired
     - skip
     - descriptor stream still busy after 1400 cycles with the rewrite of
       set 3 held, then ``STATUS`` queue level 1
   * - The same descriptor retired at the skip only
     - skip
     - the same message as two rows above
   * - Skip of a descriptor's last PRB not held back when its retire would
       fall in the cycle of the previous descriptor's retire
     - skip
     - PRB 13 skipped 320 cycles after PRB 12 completed: ``STATUS`` queue
       level 1, expected an empty queue
   * - AHB slave reset hold of a data phase not gated by ``hresetn`` at the
       port, with ``hready`` fed back from ``hreadyout``
     - ahb_reset, and registers from 7 of 24 random start states
     - hclk edge 1 of an AHB reset: hreadyout 0, then held read cut by
       hresetn: hreadyout 0 after E2 (ahb_reset), hclk edge 1 of the
       power-up AHB reset: hreadyout 0 (registers)

The last row is the AHB slave as it was before its reset hold needed
``hresetn`` high at the port. The random start states come from a Verilator
build with ``--x-initial unique --x-assign unique``, run with
``+verilator+rand+reset+2`` and ``+verilator+seed+N`` for N from 1 to 24.
Starts 3, 11, 12, 15, 19, 21 and 24 fail the power-up check at ``hclk`` edge
1, and the start from all ones passes. Of the twelve sign-off runs only
ahb_reset fails, with eight errors. The current RTL passes all twelve runs
and all 25 starts.

The four rows above the last one were run with the current bench on
copies of the RTL that had passed all twelve runs of the bench before it
gained the steps that they fail. With the rewrite of set 3 during PRB 50
taken out of a copy of the bench, the first of them fails on ``STATUS``
instead, with queue level 127. A copy of the RTL that prints both retire
cases showed each reached once in the skip run at five, six and seven
lanes and seeds 1 to 12, the second one by the skip that starts exactly one
PRB time after u completed.

The release check of ``hresetn`` was seen to fail on two copies of the
bench, one that released ``hresetn`` 1.75 ns after an ``hclk`` edge in
ahb_reset and one that released it at the edge at power-up.

Checks on the layout
--------------------

``make own-checks`` runs the project's own checks on the layout, each one
whatever the others give. The unclocked register check
(``scripts/unclocked.tcl``) counts the register clock pins that no clock edge
reaches, once on the clock tree database with the flow's SDC and once on the
final database with each sign-off mode's SDC, and fails unless the count is 0.
In ``shift`` a count of 0 shows that every register behind a clock gate is
clocked, so sign-off times it (design review R8). The four-state reset
simulation (``scripts/reset_xsim.sh``) also checks that ``hreadyout`` is 1 and
``hresp`` 0 at the first ``hclk`` edge of the power-up reset.

What is not covered
-------------------

* Counter bit 31 and saturation at 0xFFFFFFFF are not reached by this
  bench, because the counters are read-only and bit 31 needs 2^31 events.
  The unit bench ``tests/counter_wrap/counter_wrap.sh`` sets each counter to
  0x7FFFFFFD by a simulator deposit inside ``ulc_registers`` and drives real
  events through the carry into bit 31 and saturation. The mutants check of
  the sign-off command runs the top-level bench only, so the mutant of bit 31
  still survives there. The top-level bench cannot preload a counter, because
  it drives the block through its ports alone, and the mutants check
  simulates a flattened netlist in which the counter registers have no
  names. A copy of the bench with such a preload failed the design check
  (the bench reaches inside the design) and could not be built by the
  mutants check. A clear in the same cycle as an increment is not aimed at.
* Register bits that the interface document's table does not list are
  masked in every register check, so neither their read value of 0 nor the
  ignored writes to them are checked.
* Verilator starts the RTL's registers without reset at 0, so the
  power-up check of ``hreadyout`` meets other start states only in the
  gate-level runs of sign-off, from three random starts and from all ones
  on each netlist. Every run of a netlist gets the same starts, so a start
  state in which the slave's registers without reset hold a data phase
  with ``hready`` low is reached there only by chance. The ``ahb_reset``
  run reaches that state on purpose at the first edge of an AHB reset,
  but not at power-up. The four-state reset simulation cannot show it,
  because it takes the else branch of an unknown condition.
* R4's four-state run from all-X, R6, R8 and R9 are covered outside this
  bench.
