Gordes-ULC interface
====================

This document gives everything that is seen at the ports and registers of
``gordes_ulc``. You can verify the block from it alone. The internal design is
in the specification.

Conventions
-----------

Every stream is AXI4-Stream and is synchronous to ``core_clk``. A beat is
transferred at a rising edge of ``core_clk`` where TVALID and TREADY are both
high. The AHB-Lite port is synchronous to ``hclk``. Both clocks are free
running and asynchronous to each other.

A position is a (slot, symbol, PRB) triple. Slot is a 2-bit slot number that
wraps, symbol is 0 to 13 and PRB is 0 to 90 within the instance's share of the
carrier. Positions are compared on the ring of 4 x 14 x 91 = 5,096 entries,
with index ``slot x 1274 + symbol x 91 + PRB``. Position B is ahead of
position A when ``(B - A) mod 5096`` lies in 1 to 2,547, and behind A when it
lies in 2,548 to 5,095. Descriptors and samples must never run more than 2,547
positions apart.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - core_clk
     - in
     - 1
     - Core clock, 1.0 GHz (100 MHz in scan shift)
   * - core_rst_n
     - in
     - 1
     - Core reset, active low, asynchronous assertion and release
   * - hclk
     - in
     - 1
     - AHB clock, 400 MHz (100 MHz in scan shift)
   * - hresetn
     - in
     - 1
     - AHB reset, active low, asynchronous assertion, release timed
       against ``hclk``
   * - s_sample_tdata
     - in
     - 128
     - Four antennas of one subcarrier. Antenna ``4g + i`` of group ``g`` is in
       bits ``[32i+31:32i]``, with I in the upper and Q in the lower 16 bits,
       Q1.15
   * - s_sample_tuser
     - in
     - 16
     - ``[2:0]`` antenna group, ``[9:3]`` PRB, ``[13:10]`` symbol, ``[15:14]``
       slot. Constant over a packet
   * - s_sample_tlast
     - in
     - 1
     - High on subcarrier 11, the twelfth beat of a group's PRB
   * - s_sample_tvalid
     - in
     - 1
     - Sample beat valid
   * - s_sample_tready
     - out
     - 1
     - Sample beat accepted
   * - s_desc_tdata
     - in
     - 64
     - Descriptor or weight beat
   * - s_desc_tdest
     - in
     - 1
     - 0 for a descriptor, 1 for a weight packet. Constant over a packet
   * - s_desc_tlast
     - in
     - 1
     - High on a descriptor beat and on the last beat of a weight packet
   * - s_desc_tvalid
     - in
     - 1
     - Descriptor stream beat valid
   * - s_desc_tready
     - out
     - 1
     - Descriptor stream beat accepted
   * - m_layer_tdata
     - out
     - 64
     - Two subcarriers of one layer. Subcarrier ``2b`` in bits ``[31:0]``,
       subcarrier ``2b + 1`` in ``[63:32]``, I upper and Q lower, Q1.15
   * - m_layer_tuser
     - out
     - 15
     - ``[1:0]`` layer, ``[8:2]`` PRB, ``[12:9]`` symbol, ``[14:13]`` slot
   * - m_layer_tlast
     - out
     - 1
     - High on the sixth beat of a layer
   * - m_layer_tvalid
     - out
     - 1
     - Layer beat valid
   * - m_layer_tready
     - in
     - 1
     - Layer beat accepted by the compressor
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata[31:0]
     - out
     -
     - AHB-Lite slave outputs
   * - scan_en
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate. Must be 0
       in functional operation
   * - scan_in[7:0]
     - in
     - 8
     - Scan chain inputs
   * - scan_out[7:0]
     - out
     - 8
     - Scan chain outputs. Driven low in the RTL, connected to the chains by
       the flow

Sample stream
-------------

Each of the eight antenna groups sends the 12 subcarriers of a PRB as one
packet of 12 beats, subcarrier 0 first, with TLAST on subcarrier 11. The
position and group in TUSER must be the same on every beat of a packet.
Packets of different groups may interleave beat by beat. Each group sends its
PRBs in increasing position order. The groups may be up to two PRBs apart.

A PRB is complete when all eight groups have delivered all 12 beats. Five PRBs
can be held at once. When all five are occupied and a packet for a sixth
position starts, ``s_sample_tready`` falls until a PRB is released. While no
descriptor is queued, no packet lies behind a head, so staging keeps every
packet, and a sixth position holds ``s_sample_tready`` low until a descriptor
arrives. Keep a valid descriptor queued ahead of the samples. TREADY is also
low while ``enable`` is 0, and while the core is in reset.

A sample packet is dropped, and still accepted at full rate, in these cases:

* its position is behind the head descriptor's next PRB (see below)
* it is the first packet of its group after a core reset, because the FFT
  bank is not reset with the core and may resume in the middle of a packet.
  Its length is not checked, and it sets no flag
* TLAST arrives on a beat other than subcarrier 11, or subcarrier 11 comes
  without TLAST. The packet is discarded up to and including its TLAST, the
  group's part of that PRB is not delivered, and the ``sample_length`` error
  flag is set

A held PRB is released when its last round has been read, and dropped when it
falls behind the head descriptor's next PRB or is skipped.

Descriptor stream
-----------------

``s_desc_tdest`` selects the packet type. A descriptor is a single beat with
TLAST high:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Valid values
   * - [8:0]
     - start PRB, numbered across the carrier
     - ``first_prb`` to ``first_prb + 90``
   * - [15:9]
     - PRB count
     - 1 to 91, with start minus ``first_prb`` plus count at most 91
   * - [19:16]
     - symbol
     - 0 to 13
   * - [22:20]
     - layer count
     - 1 to 4
   * - [27:23]
     - weight set
     - 0 to 31, loaded or being loaded
   * - [29:28]
     - slot
     - any
   * - [63:30]
     - reserved
     - ignored

A descriptor that breaks any of these rules, or has TLAST low, is dropped when
it is received. It sets the ``descriptor`` error flag and increments
``DESC_ERROR_COUNT``. A valid descriptor enters a 64-entry queue. Once the
queue holds 64 descriptors, the port takes at most five more descriptors,
valid or not, and then holds ``s_desc_tready`` low until the queue has room.
Those descriptors wait in the input pipeline and are then checked and queued
in order, so none is lost. ``s_desc_tready`` is low while ``enable`` is 0 and
while the core is in reset.

A weight packet is 65 beats with TLAST on the last: a header beat with the set
number in bits ``[4:0]``, then two beats for each antenna from 0 to 31. The
first beat of antenna ``a`` carries layers 0 (bits ``[31:0]``) and 1
(``[63:32]``), and the second layers 2 and 3. Each 32-bit field holds I in
bits ``[27:16]`` and Q in bits ``[11:0]``, both Q1.11; the other bits are
ignored.

Each set has a loaded flag and a count of the queued and active descriptors
that name it. The header beat of a weight packet is held in the input buffer
while its set is loaded and its count is not zero, or while the set's previous
packet is still being written. The input buffer holds three beats, so
``s_desc_tready`` falls a few beats after the held header. Each cycle held adds
one to ``SET_CONFLICT_COUNT``. A set that is neither loaded nor loading, such
as one whose last packet had the wrong length, is never read, so its header is
taken at once even while queued descriptors wait for it. When the header is accepted, the set
is marked not loaded. It is marked loaded once the last row is written into
the weight memory, a few cycles after the last beat. A weight packet whose
TLAST does not fall on beat 65 leaves its set not loaded and sets the
``weight_length`` error flag. Beats after a TLAST that came early start a new
packet, and missing TLAST makes the packet end at beat 65, with the following
beats up to TLAST dropped.

The order of a weight packet and a descriptor that names the same set is the
order on the stream. A descriptor that arrives before its set's packet fails
the check and is dropped. A packet that arrives for a set that queued
descriptors still name waits for them.

Operation
---------

The head descriptor is the oldest one in the queue. Its next PRB starts at its
start PRB and advances by one after each PRB has been issued or skipped. The
head descriptor leaves the queue after its last PRB.

A PRB is issued when it is complete, its set is loaded, the output half it
writes is free, and ``enable`` is 1. Each PRB then takes ``ceil(48/LANES)``
rounds of 32 cycles. The next PRB is issued in the cycle after the last round
of the previous one, whatever weight set it uses. Cycles in which the head's
next PRB is complete but waits for its set add one to ``SET_STALL_COUNT``, and
cycles in which it waits for the output half add one to ``OUTPUT_STALL_COUNT``.
Either adds one to ``LANE_STALL_COUNT``.

A PRB is skipped when some antenna group has started a packet at a position
ahead of it while that group's part of it is not held. The group sends in
order, so that part will never arrive. Its held samples are dropped, the
``prb_skipped`` error flag is set, ``PRB_SKIP_COUNT`` is incremented and no
output is sent for it. A group has started a position once a beat of its
packet for that position has been taken, whether the packet is kept or
dropped.

Combining
---------

For each subcarrier ``k`` and layer ``l`` below the descriptor's layer count,
the block computes

.. math::

   y_{k,l} = \mathrm{sat}_{16}\left(\left(\mathrm{acc}_{31} + 8\right) \gg 4\right), \quad
   \mathrm{acc}_{n} = \mathrm{sat}_{24}\left(\mathrm{acc}_{n-1} + t_n\right), \quad
   \mathrm{acc}_{0} = t_0

where ``t_a`` is the product of the sample of antenna ``a`` and the weight of
antenna ``a`` and layer ``l``, with real and imaginary parts each rounded as
``(x + 64) >> 7``. For sample ``s = sI + j sQ`` and weight ``w = wI + j wQ``
the product is ``(sI wI - sQ wQ) + j (sI wQ + sQ wI)``. Shifts are arithmetic,
``sat_N`` clamps to the N-bit two's complement range, and antennas are added
in order 0 to 31.

Layer stream
------------

Each issued PRB sends its layers in order 0 to layer count minus one. A layer
is 6 beats, subcarriers 0 and 1 first, with TLAST on the sixth beat and TUSER
holding the slot, symbol, PRB and layer. PRB is numbered within the instance
(start PRB minus ``first_prb`` plus the offset in the descriptor). PRBs leave
in the order that they were issued.

After every core reset, the first beat sent is a single beat with TLAST high,
symbol 15 in TUSER and all other fields zero. It closes any packet that the
reset cut short, and the compressor must discard the packet that it ends. It
is offered as soon as the core leaves reset, whatever the value of
``enable``.

``m_layer_tvalid`` stays high until the beat is taken, as AXI4-Stream requires.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - core_rst_n
     - 16 ``core_clk`` cycles and 4 ``hclk`` cycles, whichever is longer
     - Every register of the core clock domain, the core half of the AHB
       bridge and the queue, set flags and staging
   * - hresetn
     - 4 ``hclk`` cycles and 4 ``core_clk`` cycles, whichever is longer
     - The AHB slave and the hclk half of the bridge

Both clocks must run during a reset of minimum length. The outputs
``s_sample_tready``, ``s_desc_tready`` and ``m_layer_tvalid`` are low from the
first rising edge of ``core_clk`` after ``core_rst_n`` falls until the core
leaves reset. An input beat transferred on that edge is lost with the reset,
and if it carried TLAST, the drop after the reset (below) takes the next
packet whole. A layer beat transferred on that edge has been sent. No stream
beat is accepted or sent while the core is in reset.
The core leaves reset on the second rising edge of ``core_clk`` after
``core_rst_n`` rises, and the stream handshakes can go high one cycle later.

A core reset alone clears the queue, the loaded flags, the staging buffer, the
output buffer, the counters, the error flags and the configuration. The
upstream blocks are not reset with it, so each input then drops beats up to
and including its next TLAST, for each antenna group on the sample stream.
While the core is in reset, every AHB access gets an ERROR response.

A core reset can also cut an access that is waiting in the bridge for the
core. The core serves a register access at the third rising edge of
``core_clk`` after the bridge request, and a core reset ends the acknowledge
at the first ``core_clk`` edge after ``core_rst_n`` falls. The access ends
with OKAY if an ``hclk`` edge samples the acknowledge, which is certain when
``core_rst_n`` falls one ``hclk`` cycle or more after the access was served.
A read answered OKAY returns the register's value from before the reset.
Otherwise the access gets an ERROR response, and ``hreadyout`` is high again
by the fifth rising edge of ``hclk`` after ``core_rst_n`` falls. A write that
gets ERROR may still have been performed, but the core reset clears every
register that a write can change, so after the core leaves reset every
register reads its reset value whatever the response was. No AHB reset is
needed to recover: once the slave has seen the core leave reset, the next
access is served normally.

An AHB reset alone resets the slave and the hclk half of the bridge.
``hreadyout`` is high and ``hresp`` is OKAY from the first rising edge of
``hclk`` after ``hresetn`` falls until ``hresetn`` rises, at power-up as well.
This holds whatever ``hready`` does, so ``hready`` may be the slave's own
``hreadyout``, as in a bus with one slave. The core completes any bridge
access in flight and ignores the bridge until the hclk side has left reset. An access may start in the first cycle after ``hresetn``
rises. Its address phase is captured in that cycle, because the address-phase
registers need no reset (the AHB master drives IDLE while it is in reset), and
its data phase is extended with ``hreadyout`` low until the slave's internal
reset has ended. The slave samples ``hresetn`` at the edge that ends that
address phase, so ``hresetn`` must rise with the timing of an AHB input
(Gordes-ULC integration, Port timing), as it does when it is released
synchronously to ``hclk``.

A transfer whose data phase is cut by ``hresetn`` gets no response, and a cut
read changes nothing. A cut write is performed when ``hresetn`` falls at or
after the first rising edge of ``core_clk`` that follows the bridge request,
because the core has then seen the request before it sees the reset. When
``hresetn`` falls before that edge, the write is dropped and the register
keeps its old value. The bridge raises the request at the ``hclk`` edge that
ends the write's first data cycle, provided that the write's address phase
ends at least three ``hclk`` cycles after the last data cycle of the previous
transfer and that the write is not the first access after an AHB reset.
Otherwise the bridge is still completing the previous handshake, and it raises
the request up to three ``hclk`` cycles later. A fall of ``hresetn`` within
the synchronizer's setup and hold window of that ``core_clk`` edge can give
either outcome.

AHB-Lite registers
------------------

Every register is 32 bits wide and word aligned. Accesses of other sizes act
on the whole word. IDLE and BUSY transfers get a zero-wait OKAY response. Each
read or write of a register takes a handshake into the core clock domain, with
``hreadyout`` low for about six ``hclk`` cycles. An access to an unmapped
address returns an ERROR response. Two accesses in a row are served in order,
and a read after a write to the same register returns the written value.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - ``[0]`` enable, reset 0. ``[1]`` clear counters, write 1 to clear every
       counter, reads 0. ``[2]`` clear error flags, write 1, reads 0
   * - 0x004
     - FIRST_PRB
     - RW
     - ``[8:0]`` first carrier PRB of this instance, reset 0
   * - 0x008
     - STATUS
     - RO
     - ``[6:0]`` queue level, the descriptors queued or active, 0 to 64.
       ``[12:8]`` staging slots held, one bit a slot. ``[13]`` a descriptor is
       active. It is 1 while a descriptor that was queued five or more
       ``core_clk`` cycles ago is queued or active, including while the head
       waits for samples. ``[14]`` the layer stream is sending
   * - 0x00C
     - LOADED
     - RO
     - Bit ``n`` set when weight set ``n`` is loaded
   * - 0x010
     - ERROR
     - RO
     - ``[0]`` descriptor, ``[1]`` prb_skipped, ``[2]`` sample_length,
       ``[3]`` weight_length. Sticky until cleared through CTRL
   * - 0x020
     - PRB_COUNT
     - RO
     - PRBs issued
   * - 0x024
     - LANE_STALL_COUNT
     - RO
     - Cycles in which a complete head PRB waited for its set or its output half
   * - 0x028
     - SET_STALL_COUNT
     - RO
     - Cycles in which a complete head PRB waited for its set
   * - 0x02C
     - OUTPUT_STALL_COUNT
     - RO
     - Cycles in which a complete head PRB waited for its output half
   * - 0x030
     - SET_CONFLICT_COUNT
     - RO
     - Cycles in which a weight packet header was held
   * - 0x034
     - BANK_CONFLICT_COUNT
     - RO
     - Cycles in which a weight row write waited for a read of its bank
   * - 0x038
     - DESC_ERROR_COUNT
     - RO
     - Descriptors dropped by the check
   * - 0x03C
     - PRB_SKIP_COUNT
     - RO
     - PRBs skipped

Every counter saturates at 0xFFFFFFFF. A clear through CTRL wins over an
increment, and over a new error, in the same cycle. Events reach the counters
one cycle after they happen. A write to a read-only register is ignored with
an OKAY response. Bits that the table does not list read 0, and writes to them
are ignored.
