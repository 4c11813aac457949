KALEMIE-LFC interface
=====================

KALEMIE-LFC forwards dirty 64-byte lines from a producer core's L1 into a
named consumer core's L2. Each of the four clusters has a push channel, on
which its producers send lines, and a delivery channel, on which its L2
receives them. The coherence hub has one snoop channel per cluster, and
software reaches the counters and the error injection through a
request/acknowledge register port.

This document gives what you see at the pins of ``lfc_top``, and is written
so that you can build a checking testbench from it. The internal structure is
described in the specification.

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``,
which may change at any time. A transfer on a valid/ready channel takes
place at a rising edge at which valid and ready are both high. In this
document the cycle of a transfer is the clock period that ends with that
edge, and a latency of N cycles is the difference between the cycle numbers
of two transfers or of a transfer and the cycle in which an output is first
seen.

Ports
-----

Cluster ports
~~~~~~~~~~~~~

Each cluster C (0 to 3) has the ports below. Clusters 0 and 1 are on the
north edge of the die and clusters 2 and 3 on the south edge.

.. list-table:: Push channel of cluster C
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clC_push_valid``
     - in
     - 1
     - A push beat is offered
   * - ``clC_push_ready``
     - out
     - 1
     - The controller can take a beat
   * - ``clC_push_addr[39:6]``
     - in
     - 34
     - Line address
   * - ``clC_push_src[3:0]``
     - in
     - 4
     - Producer core
   * - ``clC_push_dst[3:0]``
     - in
     - 4
     - Consumer core, whose cluster ``dst[3:2]`` selects the delivery channel
   * - ``clC_push_last``
     - in
     - 1
     - 0 for beat 0, 1 for beat 1
   * - ``clC_push_data[255:0]``
     - in
     - 256
     - Beat data

.. list-table:: Delivery channel of cluster C
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clC_dlv_valid``
     - out
     - 1
     - A delivery beat is offered
   * - ``clC_dlv_ready``
     - in
     - 1
     - The L2 takes the beat
   * - ``clC_dlv_addr[39:6]``
     - out
     - 34
     - Line address, on both beats
   * - ``clC_dlv_src[3:0]``
     - out
     - 4
     - Producer core, on both beats
   * - ``clC_dlv_dst[3:0]``
     - out
     - 4
     - Consumer core in cluster C, on both beats
   * - ``clC_dlv_last``
     - out
     - 1
     - 0 for beat 0, 1 for beat 1
   * - ``clC_dlv_data[255:0]``
     - out
     - 256
     - Beat data
   * - ``clC_dlv_check[31:0]``
     - out
     - 32
     - Check bits, bits ``[8w+7:8w]`` for data word ``w`` (``data[64w+63:64w]``)

Snoop channels
~~~~~~~~~~~~~~

The four snoop channels (C = 0 to 3) are on the east edge.

.. list-table:: Snoop channel C
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``snpC_valid``
     - in
     - 1
     - A snoop is offered
   * - ``snpC_ready``
     - out
     - 1
     - The channel can take a snoop
   * - ``snpC_addr[39:6]``
     - in
     - 34
     - Line address
   * - ``snpC_core[3:0]``
     - in
     - 4
     - Core on whose behalf the hub snoops
   * - ``snpC_rsp_valid``
     - out
     - 1
     - A response, taken by the hub in the cycle it is shown
   * - ``snpC_rsp_code[1:0]``
     - out
     - 2
     - Response code (table below), valid with ``snpC_rsp_valid``

Register port, clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These ports are on the west edge.

.. list-table:: Register, clock, reset and scan ports
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - One-cycle request pulse
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read, valid with ``reg_req``
   * - ``reg_addr[7:0]``
     - in
     - 8
     - Word address, valid with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - Write data, valid with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - One-cycle acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - Read data, valid with ``reg_ack``
   * - ``clk``
     - in
     - 1
     - Clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, held at 0 in functional mode
   * - ``scan_in[47:0]``
     - in
     - 48
     - Chain inputs
   * - ``scan_out[47:0]``
     - out
     - 48
     - Chain outputs

Chains ``8b`` to ``8b+7`` run through bank ``b`` and chains 32 to 47 through
the top's own logic. In the RTL the chains are not stitched, so
``scan_out`` is 0 and ``scan_in`` is not used. Scan hookup is described in
the integration guide.

Transfers
---------

A push or snoop channel takes an input only in a cycle in which its ready is
high. The controller does not require you to hold valid until ready, and it
does not look at the other inputs of a channel in a cycle without a
transfer. ``clC_push_ready`` and ``snpC_ready`` are registered outputs and do
not depend on valid in the same cycle.

On a delivery channel, once ``clC_dlv_valid`` is high the controller holds
the beat and all its fields unchanged until the L2 takes it. The one
exception is reset (see `Reset`_). ``clC_dlv_ready`` may change in any
cycle, and it acts in the cycle in which it is seen. No output depends on an
input in the same cycle.

A snoop response has no ready. The hub must take a response in every cycle
in which ``snpC_rsp_valid`` is high.

Lines and beats
---------------

A line is two beats, beat 0 (``last`` = 0) followed by beat 1 (``last`` =
1). Beat 0 carries bytes 0 to 31 of the line and beat 1 bytes 32 to 63, in
the order of an ordinary fill, with byte ``i`` of a beat on
``data[8i+7:8i]``. The controller takes ``clC_push_addr``, ``clC_push_src``
and ``clC_push_dst`` with beat 0. A producer may leave any number of idle
cycles between the two beats of a line and between lines.

A beat with ``clC_push_last`` = 1 that arrives where a beat 0 is expected is
taken, dropped and counted in STRAY_BEATS. A beat with ``clC_push_last`` = 0
that arrives there starts a line. Where a beat 1 is expected, the next beat
is taken as beat 1 whatever its ``last`` bit. The controller makes no other
check on the beat sequence.

A delivered line is byte-identical to an ordinary memory fill, check bits
included, because a sender that stands in for memory must give the L2 the
fill's format (*What the software stack wants from the next silicon*,
section 1). Delivery beat ``b`` carries the data of push beat ``b`` of the
same line. Each 64-bit word ``w`` of a beat carries eight check bits on
``clC_dlv_check[8w+7:8w]``, computed with the Hsiao (72,64) SEC-DED code of
the specification's ECC section. For a line pushed without an injected
error, the check bits are the code of the delivered data. A single-bit error
in a stored word, in a data or a check bit, is corrected before delivery. A
stored word with a double-bit error is delivered as stored, data and check
bits, so the L2 sees what a memory fill with that error would give it.

On every delivery channel a beat with ``clC_dlv_last`` = 0 starts a new
line. If the L2 holds beat 0 of a line and then sees another beat 0, it must
discard the half-received line. This happens only across a reset.

Forwarding
----------

The controller owns a line from the transfer of its beat 0 on the push
channel until the transfer of its beat 1 on the delivery channel of the
consumer's cluster (``dst[3:2]``).

With every ``clC_dlv_ready`` held high, the latency from the transfer of
push beat 1 to the transfer of delivery beat 1 is the following.

.. list-table:: Forward latency
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Cycles
     - Requirement
   * - No other line meets this one at its bank or its delivery channel
     - 10
     - 16
   * - Up to four lines meet: the controller holds no other line from the
       first one's push beat 1 until the last one's delivery beat 1 (for
       example, four producers push to one bank in the same cycle)
     - at most 16
     - 16

The first row holds whenever the line's own ``clC_dlv_ready`` is held
high, whatever the other channels do. Beat 0 of a delivered line is shown
one cycle before beat 1 when the L2 is ready. When the L2 stalls, no latency bound applies.

Delivery order
~~~~~~~~~~~~~~

The rules below are all the order that the controller keeps. Any order that
they do not fix is free, and your scoreboard must accept it.

* Lines that one producer channel pushes to one delivery channel are
  delivered in the order in which they were pushed.
* Lines on one delivery channel are delivered in the order in which they
  were granted. Lines pushed by different producer channels are granted in
  an order that depends on bank and queue space, so their delivery order is
  free, even when their pushes were several cycles apart.
* Lines on different delivery channels are not ordered.
* Every line that is pushed outside a reset is delivered once, with both
  beats, and beat 0 before beat 1.

Stalls and replay
~~~~~~~~~~~~~~~~~

A consumer that holds ``clC_dlv_ready`` high never causes a replay, and the
REPLAYS counter then stays at 0.

When the L2 stalls, the delivery channel can run out of room for a beat
that is already on its way from a bank. The channel drops that beat and
later asks the bank again, from the first beat that the L2 has not taken.
At the pins you see only a gap of several cycles with ``clC_dlv_valid`` low
after ``clC_dlv_ready`` returns. No beat is repeated, skipped or reordered,
and REPLAYS counts each replay. How many replays a stall causes is free.

Snoops
------

The hub snoops one line address on behalf of one core. The response codes
are the following.

.. list-table:: Snoop response codes
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Name
     - Meaning
   * - 0
     - MISS
     - No line of this address is in flight
   * - 1
     - INFLIGHT
     - Every line of this address in flight goes to the snooping core, which
       takes the delivery as its fill
   * - 2
     - RETRY
     - A line of this address is in flight to another core, so the hub must
       snoop again after the delivery
   * - 3
     -
     - Not used

A snoop is answered from the lines in flight at one point in time. If the
response is shown in cycle ``r``, a line counts as in flight when its push
beat 0 was taken in cycle ``r-4`` or earlier and its delivery beat 1 was not
taken before cycle ``r-4``. A snoop never changes the state of a line.

Snoop timing and order
~~~~~~~~~~~~~~~~~~~~~~

The response to a snoop taken in cycle ``h`` is shown in cycle ``h+4`` when
no other snoop waits for the same bank, and no later than cycle ``h+7``.
The bank is ``snpC_addr[7:6]``. Each bank answers one snoop per cycle, and
snoops from the four channels to one bank are served in round-robin order,
starting with the first waiting channel after the one served last.

Each channel holds at most one snoop that has not yet been sent to its
bank. ``snpC_ready`` is low from the cycle after a transfer up to the cycle
in which the snoop is sent, and high again in the cycle after, two cycles
before its response. It is also never high in two consecutive cycles, even
on an idle channel, because a registered ready cannot see a snoop taken in
its own cycle. On an idle channel ``snpC_ready`` is high in every other
cycle. A channel
therefore takes at most one snoop every two cycles. Because every bank
answers after the same number of cycles, the responses on one channel come
back in the order of the snoops, and you can match them by count.

Where requests meet
-------------------

Push and snoop of one line
~~~~~~~~~~~~~~~~~~~~~~~~~~

The snoop sees a push when the push beat 0 was taken in cycle ``r-4`` or
earlier. A push beat 0 taken in the same cycle as the snoop, or before it,
is always seen, because ``r`` is at least ``h+4``. For a push beat 0 taken
after the snoop, whether it is seen depends on how long the snoop waited
for its bank, and you can tell it from ``r``.

Snoop at the end of a delivery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A snoop whose response is shown up to four cycles after the transfer of
delivery beat 1 still sees the line, so the consumer's own miss can be
answered INFLIGHT after its fill has arrived. A snoop answered five or more
cycles after that transfer gets MISS, unless another line of the address is
in flight.

The L2 and the hub must therefore follow one rule. A delivery of a line to
a core that has a miss outstanding on that line is the fill for the miss
and closes it. An INFLIGHT response that arrives after the delivery refers
to that delivery. If a snoop for that miss got MISS and the hub fetched the
line from memory, the L2 must discard the memory fill that arrives for the
closed miss, because the delivered line is newer.

Entry reuse
~~~~~~~~~~~

A staging entry freed by a delivery can be given to a new line in the cycle
after the delivery. Snoops compare line addresses, so the reuse is not
visible at the pins. A snoop of the old address follows the rule above, and
a snoop of the new address follows the push rule.

Two pushes of one address
~~~~~~~~~~~~~~~~~~~~~~~~~

Two pushes of one line address are two lines. The controller neither merges
nor drops either of them. Both are delivered under the order rules above,
and while both are in flight a snoop sees both. It gets RETRY if either goes
to another core.

Snoops meeting at one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~

When all four channels snoop lines of one bank in the same cycle, the
responses are shown 4, 5, 6 and 7 cycles after their transfers. Which
channel is served first is set by the round-robin pointer and is free for
your testbench. Snoops to different banks do not wait for each other.

Lines meeting at one bank or one delivery channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank takes one new line and starts one delivery every two cycles, and a
delivery channel carries one line every two cycles. Lines that meet are
served in turn within the latency bound above. A line waits in its push
port's buffer while its bank has no free staging entry or its delivery
channel's queue is full, and ``clC_push_ready`` drops once that buffer
cannot take two more beats. Staging entries are freed only by
deliveries, so a consumer that stalls for a long time can hold back pushes
to every bank that holds its lines.

A write to INJECT and a grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to INJECT requested in cycle ``n`` takes effect at the end of cycle
``n+1``. A line granted in cycle ``n+1`` or earlier takes the setting from
before the write, and the first line granted after it takes the new one.
When a line is granted in cycle ``n+1`` while the old setting is armed, that
line takes the old setting and the written one stays armed, because the
write takes precedence over the return of the mode field to 0. A line is granted
at the earliest in the cycle after its push beat 1 is taken, so a line whose
beat 1 is taken in cycle ``n+1`` or later never takes the old setting.

Registers
---------

A register access is one ``reg_req`` pulse with ``reg_write``,
``reg_addr`` and, for a write, ``reg_wdata``. You must wait for
``reg_ack`` before the next request. The next request can be made in the
cycle of ``reg_ack``. For a request in cycle ``n``,
``reg_ack`` is a one-cycle pulse in cycle ``n+2``, with ``reg_rdata`` valid
in the same cycle (0 for a write). A write takes effect at the end of cycle
``n+1``. A read requested in cycle ``n`` returns the register's value at the
end of cycle ``n``. A read of an address that is not in the table returns 0, and a
write to it is acknowledged and ignored. A write to a read-only register is
acknowledged and has no effect. Bits that the table does not name read as 0
and are ignored on a write. A request whose acknowledge would
fall in the quiesce window or in the reset is dropped without an
acknowledge (see `Reset`_), so you must stop waiting for it at a reset and
give it again afterwards.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 22 20 48

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - read only
     - 0x4C464301
   * - 0x01
     - CONFIG
     - read only
     - ``[7:0]`` staging entries per bank (``STAGE_ENTRIES``)
   * - 0x02
     - INJECT
     - read and write
     - ``[1:0]`` mode (0 off, 1 single-bit, 2 double-bit, 3 off),
       ``[3:2]`` word of the beat, ``[10:4]`` bit of the 72-bit codeword
       (0 to 71, a larger value flips nothing), ``[11]`` beat
   * - 0x03
     - STATUS
     - read only
     - ``[0]`` quiesce or reset in progress, ``[1]`` a delivery queue holds a
       line
   * - 0x10
     - PUSH_LINES
     - read, write clears
     - Lines granted
   * - 0x11
     - DLV_LINES
     - read, write clears
     - Lines whose delivery beat 1 was taken
   * - 0x12
     - STRAY_BEATS
     - read, write clears
     - Push beats dropped, either beat 1 where beat 0 was expected or beat 1
       discarded while quiescing
   * - 0x13
     - ECC_CORRECTED
     - read, write clears
     - Beats read out of a bank with a corrected word
   * - 0x14
     - ECC_UNCORRECTABLE
     - read, write clears
     - Beats read out of a bank with an uncorrectable word
   * - 0x15
     - SNOOPS
     - read, write clears
     - Snoops answered
   * - 0x16
     - SNOOP_INFLIGHT
     - read, write clears
     - INFLIGHT responses
   * - 0x17
     - SNOOP_RETRY
     - read, write clears
     - RETRY responses
   * - 0x18
     - REPLAYS
     - read, write clears
     - Delivery replays
   * - 0x19
     - PROTOCOL_ERRORS
     - read, write clears
     - Requests that a staging entry's state does not allow (never seen in
       correct operation)

The counters are 32 bits wide and wrap. A write of any value clears a
counter, and an event that meets the clearing write is counted after the
clear, so no event is lost. A count reaches its register at most two cycles
after its event is seen at the pins, so read the counters once the traffic has
stopped. Every register except ID and CONFIG, INJECT included, is 0 after
reset. STATUS bit 0 is
never seen set, because no request is acknowledged while it is.

The ECC counters count beats as they leave the bank, so a beat that a
replay reads again is counted again. To relate the counters to delivered
beats, keep ``clC_dlv_ready`` high during an ECC test.

Error injection
~~~~~~~~~~~~~~~

A nonzero INJECT mode applies to the next line granted. If several lines
are granted in one cycle, the line to the lowest-numbered bank takes it.
The selected bit of
the selected codeword of the selected beat (one bit, or that bit and bit
``(bit+1) mod 72`` for mode 2) is flipped after encoding, as the line is
written into its staging entry, and the mode field then returns to 0, and
the word, bit and beat fields keep their values. A
single-bit injection gives an unchanged delivery and one count in
ECC_CORRECTED. A double-bit injection gives a delivery with those two bits
flipped and one count in ECC_UNCORRECTABLE. The codeword's bit order is
given in the specification's ECC section. Mode 3 flips nothing, but the
next line granted takes it as it takes modes 1 and 2, and the mode field
then returns to 0. To know which line takes the error, write INJECT while no
push is waiting and then push one line.

Reset
-----

``rst_n`` is synchronized in the top by two flops. Number the cycles so that
cycle 0 ends with the first rising edge at which the first synchronizer
flop takes ``rst_n`` low, and cycle ``k`` ends with the first edge at which
it takes ``rst_n`` high again. Any low pulse that the synchronizer takes
from a running state runs the whole sequence below. To be sure that it is
taken, hold ``rst_n`` low for at least two cycles. Lines in flight are lost.
Reset the controller only together with the cores and the coherence hub,
because the lines in flight are the only copies of their data and the
misses that they would fill stay open.

.. list-table:: Reset sequence
   :header-rows: 1
   :widths: 26 74

   * - Cycles
     - What the ports do
   * - 3 to 10, quiesce
     - ``snpC_ready`` is low. ``clC_push_ready`` is low, except on a push
       channel that has taken beat 0 and waits for beat 1, where it is high
       in alternate cycles until that beat 1 is taken. The beat is
       discarded. Every snoop response shown is RETRY. On a delivery channel
       a line whose beat 0 was shown before cycle 3 is offered until its
       beat 1 is taken, and no new line starts. A register request made from
       cycle 1 on is dropped.
   * - 11 to ``max(k+9, 12)``, reset
     - Every ready and valid output is low, ``reg_ack`` is low, and every
       request is dropped. A delivery line that is not finished is cut off.
   * - ``max(k+10, 13)``, the first cycle after reset
     - Every port works. ``clC_push_ready`` and ``snpC_ready`` are high, and
       a push beat, a snoop and a register request are taken in this cycle.
       A delivery follows as soon as a line is staged.

Both levels leave reset in the same cycle. When ``rst_n`` is held low for
at least three cycles, the first cycle after reset is cycle ``k+10``.
After power-up, the first cycle after reset is between ``k+10`` and
``max(k+10, 13)``. Call the first cycle after reset F. A low pulse taken
before cycle F-2 extends the reset: the ports stay in quiesce or reset,
and the first cycle after reset is between ``k+10`` and ``max(k+10, 13)``
of that pulse. A pulse taken later runs the whole sequence after cycle F.

The reset is applied in cycle 11 whether or not the L2s have taken the
lines that were shown. A delivery channel can therefore stop after beat 0,
and the next beat on that channel will be beat 0 of a new line, so the L2
discards the half-received line (see `Lines and beats`_). A producer that
sends its beat 1 after the quiesce window sends a stray beat 1. It is taken
once ready returns, dropped and counted in STRAY_BEATS. The beats discarded
in the quiesce window are counted in STRAY_BEATS as well, but the reset
that follows clears the counter.

Every snoop taken before cycle 3 is answered by cycle 9, with RETRY if its
response falls in cycles 3 to 10. After the reset the responses on a
channel therefore belong to snoops taken after it. A snoop taken in the
first cycle after reset sees no line from before the reset.
