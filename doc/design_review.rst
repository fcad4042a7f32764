Gordes-ULC design review
========================

The plan was reviewed before design work by independent reads of the
requirements and the plan, and a second time by reading the plan alone. Each
finding below was worked through the plan as a concrete case. The plan was
corrected where a fix is given, and each finding is covered by the test or run
named in the last column. Runs named ``test=...`` are runs of the top-level
testbench (see the test plan). Findings R1 to R9 come from the first review,
S1 to S6 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A one-PRB output buffer is overwritten while the layer stream is held,
       because the next PRB's first round writes it before the last beats
       have left.
     - high
     - Two-PRB ping-pong buffer. A PRB is issued only when the half it
       writes has been sent.
     - ``test=mixed`` with ``m_layer_tready`` alternating and held low for
       15, 24, 26 and 40 cycles from the start of a drain.
   * - R2
     - Without a position window, a partly covered symbol 13 fills all
       slots, and a descriptor that runs past PRB 90 waits for ever.
     - high
     - Positions compared on a ring within a half-ring window. Descriptors
       are checked when queued and dropped with an error.
     - ``test=slots`` and ``test=errors``. The handover model includes the
       wrap and uncovered PRBs.
   * - R3
     - A core reset alone clears the loaded flags while the fronthaul
       carries on, and streams cut in mid-packet resume out of frame.
     - high
     - After a core reset each input drops beats through its next TLAST,
       per antenna group on the sample stream. A descriptor whose set is
       neither loaded nor loading is dropped with an error.
     - ``test=core_reset``, resets in a weight packet and in a group's PRB.
   * - R4
     - With synchronous reset, gated registers keep power-up values, and
       handshake outputs can be high while the core is in reset.
     - high
     - Clock gate enables forced on in reset. Handshake outputs are cleared
       on the first clock edge of the reset (see S3). Minimum reset length
       covers the synchronizer and the crossing.
     - ``test=core_reset``. Four-state reset simulation with ``core_clk``
       started after ``core_rst_n`` asserts. Gate-level runs from random
       starts in sign-off.
   * - R5
     - At seven lanes, three-subcarrier rounds leave too few free sample
       bank cycles for the incoming beats.
     - medium
     - Each staging word is read once, in the even cycle of its pair, and
       held for the odd cycle.
     - ``test=workload`` at the chosen lane count. The seven-lane variant
       (``signoff/gordes_ulc_lanes7.toml``, ``make lanes7``), whose workload
       keeps ``prb_cycles`` at 224 with no lane stall. The bank pipeline
       model. ``test=sample_order``, the alternating sample order, misses
       224 at seven lanes (specification, Rates) and stays in as a listed
       miss.
   * - R6
     - A 12 um channel between two weight banks cannot hold the write rows,
       read registers and hold buffers of a bank pair.
     - medium
     - One write row per bank behind a shared assembly register, read
       registers at the crossbar root, 16 um channels, and SRAMs clocked
       early in place of hold buffers (see S5).
     - Placement report of cell density in each weight-bank channel and
       global-route overflow at the channel mouths. Hold at FF on every
       SRAM input in sign-off.
   * - R7
     - The longest interval between PRBs' last beats reads 274 cycles when a
       one-layer PRB is followed by a four-layer PRB.
     - medium
     - The sustained workload uses four-layer sections. Mixed layer counts
       are checked for correctness only.
     - ``test=workload``, figure ``prb_cycles``.
   * - R8
     - A flow session with ``scan_en`` held at 1 leaves every gated register
       unclocked, so shift paths get no hold repair.
     - medium
     - The flow reads one SDC with ``scan_en`` free and timed for hold
       against both clocks, and sign-off's ``shift`` mode leaves it free
       with its shift input delay against both clocks. Only ``func`` holds
       it, at 0, by case analysis.
     - Count of unclocked registers in the flow session after the clock
       tree, and on the final extraction with each sign-off mode's SDC,
       which must be 0 (shift: 0 of 9,590 in run 41). Sign-off timing in
       ``shift`` at SS and FF, which also times ``scan_en`` to every SE pin
       and clock gate test enable (run 42: setup +5,013 ps at SS; a session
       on run 41's final database: 9,768 endpoints, hold +20.4 ps at FF).
   * - R9
     - A cell ceiling of twice the estimate was thought impossible to set.
     - none
     - No change. The setting is 100,000 cells and the size check allows 1.5
       times that.
     - ``signoff validate`` on the limits file.
   * - S1
     - Without a slot number, samples of symbol 1 arriving while the head
       descriptor is at symbol 10 read as ahead and fill the slots, and
       samples of a slot without descriptors are combined with the next
       slot's weights.
     - high
     - A 2-bit slot number in the sample TUSER, the descriptor and the
       layer TUSER. Positions are compared on a ring of 5,096 entries, and
       the two streams are never more than half of it apart.
     - ``test=slots``, both cases.
   * - S2
     - After a core reset alone the head PRB's first packets are dropped,
       PRBs ahead of it fill the slots, and the block hangs.
     - high
     - A PRB is skipped, with an error count, once some group has started a
       later position while its part of that PRB is missing.
     - ``test=skip``, reset between packets and staggered groups, three
       core resets with the groups apart, one of which only dropped beats
       reveal, and PRBs skipped as the last of the only queued descriptor,
       whose slots must be freed and whose set must then take a new weight
       packet at once. The same after a last PRB skipped while the PRB
       before it is computed, and at each cycle around the end of the
       previous descriptor's rounds.
   * - S3
     - Handshake outputs that fall asynchronously with ``core_rst_n`` reach
       the neighbours' stream registers at an arbitrary point of the cycle.
     - high
     - ``s_sample_tready``, ``s_desc_tready`` and ``m_layer_tvalid`` are
       core flip-flops cleared by the synchronized reset on the first clock
       edge of the reset, together with the rest of the core.
     - ``test=core_reset`` checks them from the first edge. Static timing of
       those outputs in sign-off.
   * - S4
     - An AHB access in the first cycle after ``hresetn`` rises is
       acknowledged while the slave is still in reset, and is lost.
     - high
     - The address-phase registers have no reset, and the data phase is
       extended until the slave's internal reset has ended. The extension
       needs ``hresetn`` high at the port, so ``hreadyout`` is high from the
       first ``hclk`` edge of every AHB reset, power-up included, with
       ``hready`` fed back from ``hreadyout``.
     - ``test=ahb_reset``, write and read back in the first cycle, and an
       AHB reset in the extended data phase (``held read cut by hresetn``),
       on a bus whose ``hready`` is ``hreadyout``. Every run checks
       ``hreadyout`` from the first ``hclk`` edge of the power-up reset, and
       the four-state reset simulation checks that edge too.
   * - S5
     - Delaying the SRAM clock by 60 ps makes the SRAM input hold worse by
       the same amount on every one of the 990 macro inputs.
     - medium
     - The SRAMs are clocked about 60 ps before the registers that drive
       them, and the cost is charged to the input setup paths.
     - Clock tree stage. Hold at FF on every SRAM input in sign-off.
   * - S6
     - A core reset in the middle of an output packet leaves the compressor
       with an open packet that merges with the next one.
     - medium
     - After each core reset the first beat sent is a lone TLAST beat with
       the reserved symbol 15, and the compressor discards the packet it
       ends.
     - ``test=core_reset``, the sink frames on TLAST.

The first review also found these correct: the 22-bit term and 24-bit
accumulator widths, the 11-bit total shift to Q1.15, the sample and weight
address maps, the round counts, the macro sizes and the 240 x 120 um core, the
pin counts and the setup budgets of the SRAM, crossbar and accumulate paths.
The IR drop was not judged, because the plan leaves the M7 strap pitch to the
implementation.

Five lanes
----------

The default lane count was later changed from six to five, which moves the
rate from 256 to 320 cycles a PRB, inside the 392 cycles that the carrier
allows. The change was worked through the plan in the same way, and cases L1
to L5 below are the result. Runs named ``test=...`` are the bench runs of
``signoff/gordes_ulc.toml``, which builds the default of five lanes. The same
bench also runs at six lanes (``signoff/gordes_ulc_lanes6.toml``,
``make lanes6``) and at seven (``signoff/gordes_ulc_lanes7.toml``,
``make lanes7``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - Five lanes take ten rounds of 32 cycles, so the sustained workload
       reaches the specification's limit of 320 cycles a PRB only if the
       next PRB is issued in the cycle after the last round, every time. A
       single lost cycle between PRBs misses the limit.
     - high
     - None in the design. ``design.json`` claims 320, and the workload run
       fails when consecutive PRBs are more than 32 x ceil(48 / lanes)
       cycles apart.
     - ``test=workload``, figure ``bench_prb_cycles`` against the goal of
       at most 320. The bench runs of the three configurations gave 320,
       256 and 224 at five, six and seven lanes. ``test=sample_order`` holds
       320 at five lanes and misses at six and seven (specification, Rates),
       listed misses.
   * - L2
     - The outline was fixed at RTL freeze from the six-lane netlist. Five
       lanes remove one lane of about 640 um2, so that die would start at
       about 51% utilization instead of 53%.
     - medium
     - The outline is derived again from the five-lane netlist, 2:1 at 53%,
       and the sign-off goals hold the die to it.
     - ``make check-floorplan`` on the five-lane placement. The sign-off
       goals ``die_width_um``, ``die_height_um``, ``die_area_um2`` and
       ``die_aspect``, which passed in runs 12 and 13 (250.02 x 125.01 um,
       52.90% at the floorplan).
   * - L3
     - A lane count set anywhere but in the top level's default, such as a
       define left in a flow setting or a netlist from an older run, would
       harden six lanes while the bench runs five.
     - medium
     - The top level's default is the only setting. ``make check-lanes``
       counts the MAC lane instances of the top level in the synthesis
       report and fails unless they equal that default.
     - Synthesis report ``synth_stat.txt``, checked by
       ``make check-lanes``.
   * - L4
     - At five lanes the last round takes slots 45 to 47, which are layers
       1 to 3 of subcarrier 11, so a one-layer PRB enables no lane in it.
       An output half marked full only by an enabled lane's result would
       never drain, and the lanes would stop at the next PRB that needs
       that half.
     - high
     - None needed. The output unit marks the half full at the last step
       of the last round, whether or not a lane was enabled in that round.
     - ``test=vectors``: the model's cases, with one-layer PRBs back to back
       among sections of two, three and four layers, every beat compared
       with the model. Then sections of 1, 2, 3, 4, 1, 4, 1, 3 and 2
       layers at full rate, every beat compared with the scoreboard, whose
       first layer packets must leave at most 32 x ceil(48 / lanes) cycles
       apart. At five lanes they left 320 cycles apart.
   * - L5
     - Every PRB takes a quarter longer at five lanes than at six. The
       workload needed about 35,800 cycles of its 40,000-cycle wait for
       outputs, and the watchdogs of the mixed and reset runs were sized at
       six lanes, so a correct block could fail on a time-out.
     - medium
     - The bench takes the lane count from the define that sets the block's
       default (five lanes when a netlist carries no define). Each wait
       that spans PRBs, and each run's watchdog, is a fixed part plus the
       PRBs' time at 32 x ceil(48 / lanes) cycles a PRB, with a margin.
     - Every run at five, six and seven lanes. At five lanes the workload
       used 35,858 of at most 46,400 cycles, and no run used more than 66%
       of its watchdog.
