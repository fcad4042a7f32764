Gordes-ULC protocol models
==========================

Two Murphi models check the weight-set and staging-slot handover and the
scheduler's bank pipeline. Both were written before the scheduler RTL. They
are checked with Rumur (Debian package ``rumur``). Its generated C is built
with ``cc -O2 -mcx16`` and run on two threads. The models stand for the
rules of the interface document and the specification. Where those rules
left a choice open, the model takes one, and the choice is listed below.
Where the interface document adopts a choice, it states the rule, and the
list refers to it.

You run both models with ``make model``. The target is in ``model/model.mk``.
It builds each verifier in ``build/model``, runs it with a bound of 300
seconds, prints the state count and fails on any error, on a time-out and
when ``rumur`` is missing. The target does not run in CI.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time (2 threads)
     - Bound
     - Result
   * - ``model/handover.m``
     - 1,410,340
     - 7,014,750
     - 128 s
     - 300 s
     - no error
   * - ``model/bank_pipeline.m``
     - 6,012
     - 22,450
     - below 1 s
     - 300 s
     - no error

Handover model
--------------

The handover model is a model of messages. Each rule is one event at one
unit: an antenna group sends a sample beat, the fronthaul sends a weight
header, a weight row or a descriptor, staging takes a beat, the banks write a
row, the scheduler issues a PRB or finishes its reads, the output sends a
layer beat, or the core is reset. A message that the receiving state does not
expect is an error, for example a weight row outside a weight packet, a
sample beat for a slot that is not filling, a retire of a set whose count is
zero, or a layer packet that starts in the middle of a PRB.

It contains:

* the sample stream as one skid-buffer register that all groups use, so a
  first beat that finds no free slot holds every group behind it
* staging slots with a position tag, a done bit a group and a state (free,
  filling, complete, active), allocation of a free slot by a packet's first
  beat, and each group's last position for the skip rule
* the drop rule (slots and new packets behind the head descriptor's next PRB)
  and the skip rule
* the descriptor stream with weight headers, rows and descriptors, the check
  that a descriptor's set is loaded or loading, the header hold while the
  set's count is not zero, the row-assembly register and the loaded pulse
* the descriptor queue, the head descriptor's next PRB, the retire of a
  descriptor after its last PRB's reads or at once after a skip
* the two output halves, the post-reset beat and an uplink compressor that
  discards the packet that the post-reset beat ends
* one core reset at any point, which clears the core and starts the drop to
  TLAST on each input while the FFT bank, the fronthaul and the compressor
  carry on

Positions are compared on a ring of 32 with the half-ring rule of the
interface document. Every state is rotated so that the slowest group sits at
position 0, and an invariant checks that all compared positions stay within
half the ring. Idle fields are undefined.

.. list-table:: Handover model sizes
   :header-rows: 1

   * - Item
     - Block
     - Model
   * - Antenna groups, skew
     - 8, up to two PRBs apart
     - 2, one PRB apart
   * - Staging slots
     - 5
     - 3 (2 x skew + 1)
   * - Weight sets
     - 32
     - 2
   * - Descriptor queue
     - 64
     - 2 (head and one more)
   * - PRBs a descriptor
     - 1 to 91
     - 1 or 2, gaps of 0 or 1 uncovered PRB
   * - Sample packet, layer packet
     - 12 beats, 6 beats a layer
     - 2 beats, one layer
   * - Weight packet
     - header and 64 beats
     - header and one row
   * - Ring of positions
     - 5,096
     - 32
   * - Core resets a run
     - any
     - one

The model leaves out the AHB side, the counters and error flags, the
``enable`` bit, the layer count, the range checks of a descriptor other than
its set, wrong-length sample packets other than those cut by a reset, and all
cycle timing (the validity delay of ``head_ready`` and ``head_skip``, the
second skid-buffer entry, the overlap of a slot's release with the next
issue). It takes any free slot where the RTL takes the lowest. The staging
drop and the scheduler's skip are applied at once after every event. The
sources obey these rules, which the model adds to those of the interface
document:

* a group starts a PRB only when it is at most one PRB ahead of the
  slowest group's current or next PRB
* descriptors come in position order and end no later than the leading
  group's next PRB, and up to three PRBs ahead of the slowest group while
  the queue is empty, with a set that the block holds
* after each core reset the fronthaul names a set that the block does not
  hold at most once, because its software sees the descriptor error and
  resends the set

What it checks:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - A weight header is never accepted while a queued descriptor or a PRB
       being read names its set, a weight row is never written into a set
       that a PRB reads, no two held slots have one tag, and a sample beat is
       never written into a slot whose tag is not its position. The set
       count always equals the queued descriptors that name the set plus a
       PRB being read whose descriptor has left.
   * - Data
     - At issue and again after the last read, every group's words in the
       slot were written since the slot was allocated, in order and for the
       slot's position, and the set's memory holds all of the packet of its
       last accepted header.
   * - Order
     - Layer packets leave whole, one PRB each, in the order that the PRBs
       were issued since the last reset.
   * - Deadlock
     - From every reachable state some path of the sources leads to another
       PRB issue and to another complete layer packet (two liveness
       properties). The reset is used once a run, so a state cannot escape a
       hang through a second reset.

A run without resets gives no separate state set, because the reset can be
taken in the first step. A separate run that adds weight packets of the wrong
length after the reset (1,875,182 states, 176 s) also passed. A descriptor
cannot enter while a packet is on the stream, and the loading flag falls at
the wrong TLAST, so no queued descriptor is left waiting for that set.

Bank pipeline model
-------------------

The bank pipeline model takes one rule firing as one ``core_clk`` cycle. In
each cycle the macros perform the accesses registered in the previous cycle,
the write rows drain, the row-assembly register moves to its bank's write
row, the descriptor stream delivers at most one beat, and the scheduler
issues one antenna. The stalls and bypasses are only those that the
specification states: a weight read of antenna ``a`` in bank ``a mod 4`` in
the cycle of antenna ``a``, reads always win, one write row a bank that
drains in the bank's next cycle without a read, staging reads of each word
once in the even cycle of its antenna pair, a sample beat written when both
of its banks are free, and the next PRB issued in the cycle after the last
read of the previous one.

The staging banks and the weight banks share only the issue schedule, so
each side is explored from its own start states with the other side idle.

.. list-table:: Bank pipeline model sizes
   :header-rows: 1

   * - Item
     - Block
     - Model
   * - Staging schedule
     - 32 antennas, ``ceil(48 / LANES)`` rounds
     - the same, at 5, 6 and 7 lanes
   * - Sample skid buffer
     - two beats, arrivals from the FFT bank
     - never empty, any pair of adjacent banks for each beat
   * - Weight schedule
     - 32 antennas a round
     - antenna modulo 4, a PRB may end after any fourth antenna
   * - Weight packet, sets
     - 32 rows, 32 sets
     - 4 rows, 2 sets
   * - Descriptors
     - 64 queued
     - head and one more

Ending a PRB after any fourth antenna covers every PRB length and every
position of a weight packet against the read pattern, with weight packets
that are shorter than the reads of one round. The model leaves out slot and
row addresses, the sample data, the crossbar, the lanes and the output.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - No lane waits
     - A read is performed in every cycle after its issue. Staging reads of
       one cycle fall in different banks.
   * - Write-row bound
     - A write row waits at most one cycle for its bank, and the
       row-assembly register always finds its bank's write row free, so the
       weight stream is never held by the banks.
   * - Staging rate
     - The oldest beat in the skid buffer waits at most one cycle for its two
       banks, at 5, 6 and 7 lanes. That gives at least one beat in two cycles,
       above the 96 beats in 224 cycles (0.43 a cycle) that seven lanes need.
   * - Set ownership
     - No weight row is written into a set while a PRB reads it or a read of
       it is in flight, no set is read while one of its rows is still on its
       way, and a set is marked loaded only after all its rows are written.

Decisions for the specification
-------------------------------

The specification did not settle the following. The models take them as
stated here.

#. A weight header is also held while a row of an earlier packet has not
   been written into the banks. The model holds it for a row of any set.
   The block's rule, for the set's own previous packet, and its count in
   ``SET_CONFLICT_COUNT`` are given in the interface document (Descriptor
   stream).
#. A descriptor accepted while its set is loading waits for the loaded flag.
   The rows of that packet are written while it is queued. Ownership is
   therefore defined against the descriptors that were queued before the
   header was accepted.
#. The beats that count as started for the skip rule are given in the
   interface document (Operation). The model records a group's position
   when its beat leaves the skid buffer, so a beat still waiting there does
   not count, and a core reset clears the record.
#. When a slot is dropped while a group is in the middle of a packet for it,
   the rest of that packet is discarded without an error flag. Every beat
   after the first must either check that its slot still holds its position
   or be stopped by a per-group discard flag set by the drop.
#. Staging needs at least 2 x skew + 1 slots. With a skew of two PRBs the
   five slots are exactly the minimum, and a larger skew can hold the sample
   stream for good after a core reset.
#. A first beat that finds no free slot waits at the head of the skid buffer,
   and beats of other groups behind it wait too. The buffer is never
   reordered, and a beat's two words are written in one cycle.
#. After every core reset, power-on included, each input drops its first
   packet even when the upstream block was idle. A testbench or upstream
   block that starts cleanly must send a leading packet (for example one
   descriptor) that it expects to be lost.
#. Staging while no descriptor is queued, and the fronthaul's duty to keep
   a valid descriptor ahead of the samples, are given in the interface
   document (Sample stream).
#. ``retire_valid`` may pulse as early as the cycle of the last weight read
   issue. The model accepts the held header in the next cycle, and its first
   row still reaches the banks four cycles after the last read.
#. A skip of the head's remaining PRBs while one of its PRBs is still being
   read retires the descriptor after that PRB's last read issue, not at the
   skip.
#. A write row that waits for a read is written in the bank's next cycle, so
   ``BANK_CONFLICT_COUNT`` rises by at most one a row.

Counterexamples
---------------

The checker found these faults while the models were written. Each led to a
decision above, and each has a case for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Case
     - Trace
     - Outcome
   * - Two weight packets for one set back to back
     - The last row of packet 1 waits in the row path while the header of
       packet 2 is accepted. Its loaded pulse then marks the set loaded while
       packet 2 is loading, and a descriptor for packet 2 issues with
       packet 1's rows.
     - Header also held while a row is pending (decision 1)
   * - Group position taken only from kept first beats
     - A core reset hits while one group is in a packet. The other group
       fills all three slots with PRBs that the first group sent before the
       reset, then waits with a new PRB at the skid buffer. The first group's
       dropped beats were the only sign that it had moved on, so no skip
       comes and both streams stop.
     - Position from every beat (decision 3)
   * - Two slots at a skew of one PRB
     - The same reset case with one slot fewer. Two orphaned PRBs fill the
       slots, and the beat that would trigger the skip sits behind a waiting
       first beat. The same holds at a skew of two with four slots (148,140
       states), and five slots pass (367,782 states).
     - 2 x skew + 1 slots (decision 5)
   * - Fronthaul held back by the first source rules
     - With the queue empty after dropped descriptors, uncovered PRBs fill
       the slots, and no descriptor may be sent. This was a fault of the
       first source rules, not of the block, and shows decision 8.
     - Source rule added for an empty queue
   * - Ownership check against a loading set
     - The first version flagged the rows of a packet written while a
       descriptor accepted during its loading was queued.
     - Rule restated (decision 2)

Each check was also seen to fail once. Each row below is a copy of a model
with one rule removed or changed, built and run the same way and then
deleted. None of them is left in the files.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Change
     - Error reported
     - States
   * - Skip rule removed
     - deadlock (head PRB lost to a reset, later PRBs fill the slots)
     - 124,382
   * - Header hold by the set count removed
     - weight set reloaded while a queued descriptor names it
     - 955
   * - Header hold for a pending row removed
     - weight row for a set that is not loading
     - 3,068
   * - Rest of a packet not discarded when its slot is dropped
     - sample beat written into a slot that is not filling
     - 3,897
   * - Group position only from kept first beats
     - deadlock
     - 236,844
   * - Three slots cut to two
     - deadlock
     - 210,139
   * - No post-reset beat on the layer stream
     - layer packet mixes two PRBs
     - 741,783
   * - No drop to TLAST on the sample input
     - sample packet length does not match TLAST
     - 27
   * - No drop to TLAST on the descriptor input
     - weight row outside a weight packet
     - 41
   * - Descriptor check of loaded or loading removed
     - deadlock (held header waits for a descriptor whose set never loads)
     - 36,801
   * - Staging words read in both cycles of a pair (bank pipeline)
     - sample beat waited longer than its bound for its banks
     - 32
   * - Retire at the skip while a PRB still reads (bank pipeline)
     - weight set read before all of its rows are written
     - 3,525
   * - Header hold by the set count removed (bank pipeline)
     - weight set read before all of its rows are written
     - 3,274
   * - Header hold for a pending row removed (bank pipeline)
     - loaded pulse for a set that is not loading
     - 5,179

With reads in both cycles of each pair, the oldest beat waits up to 31
cycles at five and six lanes. At seven lanes it waits a whole round in the
rounds that read three subcarriers, because only one bank is free in every
cycle of those rounds (design review, finding R5).

Cases for the testbench
-----------------------

Each case below comes from a counterexample or from one of the failing
changes. Positions are written as (slot, symbol, PRB) within the instance.
"Expected" gives what the testbench must see at the ports and registers.
Every case starts after a core reset of minimum length, enables the block,
then sends one descriptor that is expected to be dropped (decision 7).

#. **Back-to-back weight packets for one set.** Load set 4 with weights W1
   and start a descriptor for set 9 over (0, 1, 0) to (0, 1, 20) with all
   eight groups sending at full rate, so that the weight banks are read in
   every cycle. While PRBs of set 9 are issued, send a packet for set 4 with
   W2 and, with no idle cycle, a second packet for set 4 with W3, then at
   once a descriptor for set 4 over (0, 1, 21) to (0, 1, 23). Expected: all
   three PRBs are combined with W3, bit 4 of ``LOADED`` is 1 only after the
   last beat of the second packet, ``SET_CONFLICT_COUNT`` rises only while
   the second header waits for the first packet's last rows, and no error
   flag is set.
#. **Slot dropped in the middle of a packet.** With no descriptor queued,
   let group 3 send subcarriers 0 to 5 of (0, 2, 10) and stop. Send a
   descriptor for a loaded set over (0, 2, 11) to (0, 2, 12) and wait
   20 cycles. Let groups 0 to 2 and 4 to 7 send (0, 2, 11) in full, so its
   slot is taken while group 3 is still in its packet. Then let group 3 send
   subcarriers 6 to 11 of (0, 2, 10), followed by (0, 2, 11) and (0, 2, 12),
   and the other groups (0, 2, 12). Expected: outputs of (0, 2, 11) and
   (0, 2, 12) match the reference model, no output for (0, 2, 10), no
   ``sample_length`` flag, ``PRB_SKIP_COUNT`` unchanged.
#. **Core reset with the groups apart.** Run a descriptor over (0, 3, 0) to
   (0, 3, 90). Assert ``core_rst_n`` for its minimum length when group 7 is
   at subcarrier 6 of (0, 3, p) and groups 0 to 6 have just finished
   (0, 3, p), then let every group carry on in order at full rate. After the
   reset send the leading descriptor, the set and a descriptor over
   (0, 3, p) to (0, 3, p + 8). Expected: group 7 loses the rest of p, groups
   0 to 6 lose p + 1, PRBs p and p + 1 are skipped (``PRB_SKIP_COUNT`` = 2,
   ``prb_skipped`` set), p + 2 to p + 8 are issued and match the model, and
   once the descriptor has been accepted ``s_sample_tready`` is never low
   for more than one PRB time (224 cycles at seven lanes). Repeat with
   groups 0 to 6 having just finished (0, 3, p + 1), two PRBs ahead of
   group 7. Then groups 0 to 6 lose p + 2, and PRBs p to p + 2 are skipped
   (``PRB_SKIP_COUNT`` = 3).
#. **Set loaded before a reset.** Load set 6, reset the core, then send a
   descriptor for set 6 before resending it. Expected: the descriptor is
   dropped, ``descriptor`` flag set, ``DESC_ERROR_COUNT`` = 1 (not counting
   the leading descriptor, which is dropped without a flag), the resent
   packet is accepted with no set conflict cycle, and a later descriptor
   for set 6 runs.
#. **First packet after reset.** After the reset, send a weight packet for
   set 2 first and a descriptor for set 2 next. Expected: the packet is
   dropped with no ``weight_length`` flag, bit 2 of ``LOADED`` stays 0, and
   the descriptor is dropped with the ``descriptor`` flag.
#. **Reset in the middle of a layer packet.** Let the compressor take three
   beats of a layer packet, then assert ``core_rst_n``. Expected: the first
   beat after the reset has TLAST high, symbol 15 and every other TUSER and
   data field zero, and every later packet is six beats of one PRB and
   layer.
#. **Set reloaded right behind its last read.** Run a descriptor for set 3
   over (0, 4, 10) and (0, 4, 11). Let group 2 end (0, 4, 11) with TLAST on
   subcarrier 5 and then start (0, 4, 12), so that (0, 4, 11) is skipped
   while (0, 4, 10) is still being read, and send a packet for set 3 with
   new weights at once. Expected: the output of (0, 4, 10) uses the old
   weights, the header waits until the last read of (0, 4, 10) has been
   issued, and the new set is used by the next descriptor.
#. **Weight writes during reads.** Load a set while PRBs of another set run
   back to back. Expected: ``BANK_CONFLICT_COUNT`` rises by at most 32 for
   the packet (one a row), and ``s_desc_tready`` stays high from the header
   to the last beat.
#. **Staging rate at seven lanes.** At ``LANES`` = 7, with PRBs issued back
   to back, offer the 96 beats of each PRB in every cycle that the block
   accepts. Expected: once the first beat of a PRB has been accepted, its
   other 95 beats are accepted within 196 cycles (one beat in two cycles,
   plus the input registers), and ``FIGURE prb_cycles`` of the sustained
   workload is 224. Other sample orders can miss that rate (specification,
   Rates).
