Gordes-ULC micro-architecture
=============================

This document gives the signals between the units of ``gordes_ulc`` and their
timing, cycle by cycle. The top level ``rtl/gordes_ulc.v`` connects the units
exactly as listed here. Every core unit runs on ``core_clk`` with the
synchronous active-low reset ``rst_n`` from the core reset synchronizer, and
every register bank behind an enable of 16 bits or more is clocked through a
``ulc_clock_gate`` whose enable is forced on while ``rst_n`` is low and whose
test enable is ``scan_en``.

Cycle offsets
-------------

A read of antenna ``a`` in some round is issued by the scheduler in cycle
``t`` (offset 0). Every unit keeps to these offsets.

.. list-table::
   :header-rows: 1

   * - Offset
     - Registers
   * - 0
     - Scheduler issue registers: ``rd_*``, ``wt_rd_*``
   * - 1
     - Address, enable and write-enable registers at each macro's pins. The
       macro takes them at the end of this cycle
   * - 2
     - Macro read data on ``rd_out``
   * - 3
     - Read data registers beside each macro
   * - 4
     - ``samp_data`` and ``wt_row`` at the staging and crossbar roots, and the
       lane token ``lane_valid``, ``lane_first``, ``lane_last``,
       ``lane_round``, ``lane_en`` from the scheduler
   * - 5
     - Lane operand registers
   * - 6, 7
     - Lane multiplier pipeline registers
   * - 8
     - Lane term register
   * - 9
     - Lane accumulator, holding the sum up to and including antenna ``a``

For antenna 31 of a round, the accumulators hold the round's result in the
cycle of offset 9, and the scheduler's ``rnd_valid`` is high in that same
cycle. The output unit captures the accumulators at the end of that cycle.
The next round's antenna 0 loads them at the same edge, one cycle behind.

Positions
---------

``head_pos`` and staging tags are ring indices ``slot x 1274 + symbol x 91 +
PRB`` from 0 to 5,095. Index ``b`` is behind index ``a`` when
``(b - a) mod 5096`` is 2,548 or more, and ahead when it is 1 to 2,547.

Scheduler and staging
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Signal
     - From
     - Meaning
   * - head_valid, head_pos
     - scheduler
     - A head descriptor exists, and the ring index of its next PRB
   * - head_ready, head_slot
     - staging
     - The slot with tag ``head_pos`` is complete, and its number (0 to 4).
       Registered. Valid two cycles after ``head_valid`` or ``head_pos``
       last changed
   * - head_skip
     - staging
     - Some group has started a packet ahead of ``head_pos`` while its done
       bit for ``head_pos`` is clear (or no slot holds ``head_pos``).
       Registered, with the same validity
   * - take_valid, take_slot
     - scheduler
     - One-cycle pulse when the head PRB is issued. The slot turns active and
       is protected from dropping from the next cycle on. ``head_pos``
       advances no earlier than the cycle after the pulse
   * - rd_valid, rd_slot, rd_ant, rd_sc_lo, rd_sc_mask
     - scheduler
     - Offset 0 of one antenna of a round. On even ``rd_ant`` staging reads,
       for each set bit ``i`` of ``rd_sc_mask``, subcarrier ``rd_sc_lo + i``,
       pair ``rd_ant / 2``. On odd ``rd_ant`` it reads nothing and reuses the
       held words
   * - rd_release
     - scheduler
     - With ``rd_valid`` on the last antenna of the PRB's last round. Staging
       frees the slot after that token's reads have taken place
   * - samp_data
     - staging
     - Offset 4. Bits ``[32i+31:32i]`` are the sample of antenna ``rd_ant``
       for subcarrier ``rd_sc_lo + i``
   * - slot_held
     - staging
     - One bit a staging slot that is not free
   * - ev_sample_length
     - staging
     - One-cycle pulse for a sample packet of the wrong length

Staging drops every slot that is neither free nor active and whose tag is
behind ``head_pos`` while ``head_valid`` is high, and every new packet whose
position is behind it. It also drops the slot whose tag is ``head_pos`` when
the head leaves that position, because ``head_pos`` changes or ``head_valid``
falls. An issued slot is active by then, so this drop takes only a skipped
PRB, whether or not another descriptor follows. Staging stays free of the
scheduler's timing otherwise.

Descriptor input, scheduler and weight banks
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Signal
     - From
     - Meaning
   * - desc_valid, desc_data, desc_ready
     - desc input
     - A checked descriptor for the queue, taken when both are high.
       ``desc_data`` is ``{slot[1:0], symbol[3:0], start[6:0], count[6:0],
       layers[2:0], set[4:0]}`` from bit 27 down, with ``start`` within the
       instance (0 to 90) and ``layers`` 1 to 4
   * - retire_valid, retire_set
     - scheduler
     - One-cycle pulse when a descriptor leaves: its last PRB has been issued
       or skipped, and every weight read of its PRBs has been issued. The set
       count falls by one
   * - set_loaded
     - desc input
     - One bit a set, high when the set is loaded
   * - row_valid, row_set, row_ant, row_last, row_data, row_ready
     - desc input
     - A weight row for the banks, taken when both valid and ready are high.
       ``row_last`` marks antenna 31 of a packet of the right length
   * - loaded_valid, loaded_set
     - weight banks
     - One-cycle pulse when a row with ``row_last`` has been written into its
       macro
   * - wt_rd_valid, wt_rd_set, wt_rd_ant
     - scheduler
     - Offset 0 read of row (set, antenna) from bank ``antenna mod 4`` at
       address ``8 set + antenna / 4``
   * - wt_row
     - weight banks
     - Offset 4. The 128-bit row. Layer ``l`` is in bits ``[32l+31:32l]``,
       with I in ``[32l+27:32l+16]`` and Q in ``[32l+11:32l]``
   * - ev_bank_conflict
     - weight banks
     - High in each cycle in which a pending write row waits for a read of
       its bank

Lanes and output
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Signal
     - From
     - Meaning
   * - lane_valid, lane_first, lane_last, lane_round, lane_en
     - scheduler
     - Offset 4 token. ``lane_first`` on antenna 0 and ``lane_last`` on
       antenna 31. ``lane_en[j]`` is high when slot ``n = lane_round x LANES
       + j`` is below 48 and layer ``n mod 4`` is below the layer count
   * - acc_i_all, acc_q_all
     - lanes
     - Lane ``j``'s accumulators in bits ``[24j+23:24j]``. A lane whose
       ``lane_en`` is low keeps its registers unchanged for the round
   * - prb_valid, prb_half, prb_slot, prb_symbol, prb_index, prb_layers
     - scheduler
     - One-cycle pulse at the issue of a PRB, with its output half, slot,
       symbol, PRB within the instance and layer count. Halves alternate
   * - half_free
     - output
     - One bit a half. It falls in the cycle after ``prb_valid`` names the
       half and rises after the last beat of that PRB has been taken
   * - rnd_valid, rnd_half, rnd_round, rnd_last, rnd_lane_en
     - scheduler
     - Offset 9 after antenna 31 of a round: the round's results are in the
       accumulators of the lanes set in ``rnd_lane_en``. ``rnd_last`` marks
       the PRB's last round
   * - out_sending
     - output
     - The layer stream holds a beat or a half is draining

The scheduler issues the head PRB only when ``half_free`` shows its half free,
and issues it in the cycle after the previous PRB's last issue when it is
ready by then.

Events and status
-----------------

Every ``ev_*`` signal is a registered one-cycle pulse, or is high for one
cycle per counted cycle. ``ev_prb_done`` pulses when a PRB is issued,
``ev_prb_skip`` when one is skipped, ``ev_set_stall`` and ``ev_output_stall``
in each cycle in which the scheduler would issue a complete head PRB but its
set is not loaded or its output half is not free (the set takes precedence).
``ev_set_conflict`` is high in each cycle in which a weight header is held,
whether by its set's count or because the set's previous packet is still
being written. ``ev_desc_error`` pulses for each dropped descriptor, and
``ev_weight_length`` for each weight packet of the wrong length.

AHB bridge
----------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Signal
     - From
     - Meaning
   * - br_req
     - AHB slave
     - hclk register, raised once ``br_addr``, ``br_write`` and ``br_wdata``
       are stable, and lowered after ``br_ack`` has been seen high
   * - br_addr, br_write, br_wdata
     - AHB slave
     - Word address (``haddr[11:2]``), write flag and write data, stable while
       ``br_req`` is high
   * - br_ack
     - registers
     - core register, raised after the access has been performed and
       ``br_rdata`` loaded, lowered after ``br_req`` has been seen low
   * - br_rdata
     - registers
     - Read data, stable while ``br_ack`` is high

The AHB slave decodes the address map itself and answers an unmapped address
with ERROR without a request. It synchronizes ``br_ack`` and the core's reset
state, and the register unit synchronizes ``br_req`` and the AHB reset state,
each in a ``ulc_sync`` instance. After its own reset the register unit takes
no request until it has seen ``br_req`` low.

In its own reset the AHB slave extends the data phase of an access whose
address phase falls in the reset's last cycles, after ``hresetn`` has risen,
and goes on extending it while ``hready`` is low. The registers behind that
choice have no reset, and ``hready`` can be the slave's own ``hreadyout``, so
the extension also needs ``hresetn`` high at the port. ``hresetn`` is released
synchronously to ``hclk`` and is timed as an AHB input. From the first
``hclk`` edge after it falls, the slave drives ``hreadyout`` high whatever
those registers and ``hready`` hold.
