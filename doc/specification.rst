KALEMIE-LFC specification
=========================

KALEMIE-LFC is the cache line forwarding controller of a 16-core embedded
communications processor. A producer's forward instruction pushes a dirty
64-byte line from its L1 into a named consumer's L2. The line enters on the
producer cluster's push channel in two 256-bit beats, is staged with SEC-DED
check bits in one of four banks chosen by its address, and leaves on the
consumer cluster's delivery channel as two beats of 256 data and 32 check
bits, byte-identical to an ordinary memory fill. While a line is in flight
the controller owns it, and it answers the coherence hub's snoops from each
bank's address-match table.

The controller is built in ASAP7 and runs at 1.0 GHz. One bank partition,
``lfc_bank``, is placed four times under the top, ``lfc_top``. The design
holds about 115,000 cells and 38 SRAM macros. It sustains two lines per
cycle in each direction.

What you see at the pins, with every cycle rule that verification needs, is
given in the interface document. This specification gives the structure
behind it, the floorplan, the clock and the budgets. Figures marked planned
are design values, and figures marked estimate are hand calculations. Only
the figures that name a run were measured.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Bank partition, placed four times
     - ``lfc_bank``, instances ``u_bank0`` to ``u_bank3``
   * - Top module
     - ``lfc_top``
   * - Sign-off configurations
     - ``lfc_bank`` and ``lfc_top`` in ``signoff/``, each with its locked
       limits file
   * - Clock port and SDC clock, both levels
     - ``clk``
   * - Reset port
     - ``rst_n``, active low, asynchronous at the top's pin
   * - Modes
     - ``func`` (1.0 GHz, ``scan_en`` = 0) and ``shift`` (100 MHz,
       ``scan_en`` = 1)
   * - Staging entries per bank
     - ``STAGE_ENTRIES``, 32 to 64, planned 64, defined once in
       ``rtl/lfc_params.vh`` for both levels, because the hardened bank
       takes no parameter override
   * - Memory wrappers
     - ``lfc_sram_64x64`` (``fakeregfile_64x64``), ``lfc_sram_128x64``
       (``fakeregfile_128x64``)
   * - Other wrappers
     - ``lfc_clock_gate`` (ICG cell with test enable), ``lfc_reset_sync``

Addresses are 40 bits and a line address is ``addr[39:6]``. The bank is
``addr[7:6]``, so consecutive lines go to consecutive banks, and a bank
stores the tag ``addr[39:8]``. Core IDs are 4 bits, and the cluster of core
``k`` is ``k[3:2]``.

Data flow
---------

Push
~~~~

A push beat enters a three-beat buffer at its port, so ``clC_push_ready``
can be registered and the port still takes a beat every cycle. The ingress
arbiter at the centre grants a line once its beat 1 is in the buffer. It
grants round-robin among the producer ports, at most one line per bank and
one per consumer port in any two cycles, and only while the bank has a free
staging entry and the consumer port's queue has room. The grant takes the
lowest free entry from the bank's free list and writes a 50-bit descriptor
(bank, entry, ``addr[39:6]``, source, destination) into the consumer port's
queue.

The crossbar is split by destination. Each bank's ingress multiplexer and
stage register sit at that bank's port edge, and each delivery port's
egress multiplexer sits at its output buffer. The bank registers each beat
at its pins, encodes four Hsiao (72,64) words in the same cycle, applies the
error-injection field that the beat carries, and writes the beat with its
mask into the staging buffer.

Delivery
~~~~~~~~

Each delivery port's scheduler takes its lines in queue order and asks the
named bank for the entry. Read slots are arbitrated in the top. Each bank
has a round-robin arbiter among the ports whose next line it holds, and it
grants at most one read every two cycles. A port gets at most one grant
every two cycles. Every read returns after the same number of cycles, so
the lines of one port return in the order in which they were requested.

The bank reads all 576 bits of the entry in one cycle, registers them,
corrects single-bit errors and sends beat 0 and then beat 1 on its egress
bus, with the port, queue index and beat number. A word with a double-bit
error is sent as stored, so the L2 sees what a memory fill with that error
would give, and the bank counts it.

The delivery port has a two-beat output buffer. The scheduler does not wait
for room before it asks, because a buffer that covered the round trip of
about seven cycles would cost about 9,000 flops over the four ports. The
port keeps an accept pointer (queue index and beat). It takes only the beat
that matches the pointer and that fits in the buffer, and drops every other
beat. After a drop the scheduler waits until all of the port's earlier
requests have returned and the buffer has room, and then asks again from
the pointer. If beat 0 was already taken, it asks for beat 1 only. The entry
keeps its data until its last beat is taken, so a replay always finds it. A
consumer that never stalls never causes a drop.

When the consumer takes beat 1, the top sends a release on the bank's
release lane for that port, returns the entry to the bank's free list in the
same cycle and pops the queue slot. Each bank has four release lanes, one
per delivery port, so four lines of one bank can end in one cycle. The entry
can be given to a new line no earlier than the cycle in which its release is
sent, so its new beat 0 is written after the bank has freed it.

``clC_dlv_ready`` drives the hold select of the output register directly.
It is the only port input that is not registered at the pins, because a
registered ready would halve the delivery rate.

Snoop
~~~~~

A snoop is registered at the east pins. Each channel holds at most one snoop
that has not yet been sent, and ``snpC_ready`` is low while it holds one.
Because ``snpC_ready`` is registered, it is also never shown in two
consecutive cycles, so a channel takes at most one snoop every two cycles.
The snoop router arbitrates round-robin for each bank and sends one snoop a
cycle to each bank. In the cycle in which it sends a snoop, the router
compares it with the headers of the lines whose beat 0 is in a push port
buffer and passes a hit, split into same destination and other destination,
with the snoop. This covers the cycles in which a line is owned by the
controller but not yet in a bank. The bank compares the snoop with every
staging entry that is not free and with its own input register, decides,
and registers the response. The top registers the response at the east
pins.

Cycle tables
~~~~~~~~~~~~

The forward path, counted from the transfer of push beat 1 in cycle H, with
no other line at the same bank or consumer port:

.. list-table:: Forward path
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - H
     - Push beat 1 is taken at the pins
   * - H+1
     - Beat 1 is in the port buffer. The line is granted, its entry is
       allocated and its descriptor goes straight into the free head register
       of the consumer port
   * - H+2
     - Beat 0 is in the bank-edge stage register
   * - H+3
     - Beat 0 is in the bank's input register, encoded and written (entry
       FILLING). Beat 1 is in the stage register. The scheduler decides to
       request the line
   * - H+4
     - Beat 1 is encoded and written (entry STAGED). The request is in the
       top's request register at the bank edge
   * - H+5
     - The request is in the bank's input register and the macros are read
       (entry DELIVERING)
   * - H+6
     - The read data is loaded into the 576-bit read register
   * - H+7
     - Beat 0 is corrected and loaded into the bank's output register
   * - H+8
     - Beat 0 is on the egress bus. Beat 1 is corrected
   * - H+9
     - Beat 0 is shown at the delivery pins and taken. Beat 1 is on the
       egress bus
   * - H+10
     - Beat 1 is shown and taken

The snoop path, counted from the transfer of the snoop in cycle 0:

.. list-table:: Snoop path
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - The snoop is taken at the east pins
   * - 1
     - The snoop is in the east input register. It wins its bank's
       round-robin, is compared with the push buffers and is sent
   * - 2
     - The snoop is in the bank's input register. The bank matches it with
       all entries, decides and registers the response
   * - 3
     - The response is on the bank's output and is loaded into the east
       output register
   * - 4
     - The response is shown at the pins

Latency
~~~~~~~

.. list-table:: Latency derivation
   :header-rows: 1
   :widths: 40 30 15 15

   * - Path
     - Derivation
     - Planned
     - Required
   * - Last push beat to last delivery beat, alone
     - forward path table
     - 10
     - 16
   * - The same, four lines meeting at one bank or one consumer port
     - 10 plus three lines ahead at two cycles each
     - 16
     - 16
   * - Snoop to response, alone
     - snoop path table
     - 4
     - 7
   * - Snoop to response, four snoops to one bank
     - 4 plus three snoops ahead at one cycle each
     - 7
     - 7

The bound of 16 cycles is met only because the bank encodes in its input
cycle and a new descriptor bypasses the queue macro. Each of those steps
saves one cycle. Without them four lines meeting would take 17 to 18 cycles
(design review, finding R5).

A descriptor queue macro holds two ports, and its reads are time-shared,
port ``2m+i`` reading in cycles of parity ``i``. A new descriptor goes
straight into the port's head register when nothing older waits in the
macro, so an uncontended line never waits for its read parity.

Rate
~~~~

Each bank writes one beat a cycle and reads one line for every two beats
delivered. When the four producer ports address four different banks and
four different consumer ports, the four banks carry two lines per cycle
each way. The ingress arbiter grants at most one line per consumer port in
two cycles, which is that port's delivery rate, so a one-entry write buffer
per descriptor macro is enough.

The bank
--------

.. list-table:: Bank units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Staging buffer
     - Nine ``lfc_sram_64x64``, one 64-bit word per entry
   * - Match table
     - ``STAGE_ENTRIES`` entries in flops, each with a 2-bit state, the
       32-bit tag and the 4-bit destination
   * - Ownership controller
     - Snoop match, decision and response in one cycle
   * - ECC
     - Encoder on the push path, corrector on the delivery path
   * - Port registers
     - Every input and output of the partition is registered inside it

Staging buffer
~~~~~~~~~~~~~~

An encoded beat is 288 bits, the 256 data bits in bits 0 to 255 and the 32
check bits in bits 256 to 287. Macro ``k`` (0 to 8) holds bits ``32k`` to
``32k+31`` of the encoded beat 0 in the low half of the entry's word and
the same bits of beat 1 in the high half. Each beat is therefore one masked
write to all nine macros, and one read of all nine returns the whole line.
Macros 0 to 7 hold data and macro 8 holds the check bits.

The macro model is synchronous with a one-cycle read. A read of a word
written at the same edge returns the old data, so the top requests a line
no earlier than one edge after its beat 1 was written. The macros are not
cleared by reset.

Match table and states
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Entry states
   :header-rows: 1
   :widths: 20 80

   * - State
     - Entered when
   * - FREE
     - Reset, or the release of the entry is in the bank's input register
   * - FILLING
     - Beat 0 is written. The tag and destination are recorded
   * - STAGED
     - Beat 1 is written
   * - DELIVERING
     - A read request for the entry is in the bank's input register. A
       replay reads a DELIVERING entry again

Beat 0 to an entry that is not FREE, beat 1 to an entry that is not
FILLING, a request for an entry that is not STAGED or DELIVERING, and a
release of an entry that is not DELIVERING are protocol errors. The bank
pulses ``ev_protocol`` in the cycle after any of them and still takes the
action, so that the testbench sees its effect. A request for an entry that
is not STAGED or DELIVERING leaves its state alone and is served with
whatever the entry holds. When actions meet on one entry in one cycle, a
beat takes precedence over a request and a request over a release. The top
counts the pulses in PROTOCOL_ERRORS, which stays 0 in correct operation.

Ownership decision
~~~~~~~~~~~~~~~~~~

A snoop in the bank's input register in cycle S carries its tag, the
snooping core, and the router's two hit flags. It matches an entry that is
not FREE with the same tag, and the beat in the bank's input register if
that beat is valid and has the same tag. The bank decides as follows:

* RETRY if a match has a destination other than the snooping core, or the
  router found such a line.
* Otherwise INFLIGHT if there is a match, or the router found a line to the
  snooping core.
* Otherwise MISS.

The response is registered at the end of cycle S. The match sees every table
update made at the end of cycle S-1, and a snoop never changes the table.
Because a match must see the update of the cycle before, the match of all
64 entries and the decision cannot be pipelined. The path is estimated at
about 830 ps of the 960 ps available at SS (estimate from the plan review).

The router compare covers a line while its beat 0 is in the push port
buffer, up to the cycle of its grant. A snoop sent in the cycle after the
grant reaches the bank together with beat 0 in the bank's input register,
and a snoop sent later finds the entry FILLING. A line is therefore seen
without a gap from its first beat until its release.

ECC
~~~

Each 64-bit data word is protected by eight check bits of a Hsiao (72,64)
SEC-DED code, the code of an ordinary memory fill. A codeword is 72 bits,
the data word in bits 0 to 63 and its check bits in bits 64 to 71. In a
beat, word ``w`` is ``data[64w+63:64w]`` and its check bits are
``check[8w+7:8w]``.

Every column of the check matrix has odd weight. The column of data bit
``i`` is, for ``i`` from 0 to 55, the ``i``-th set of three rows in
lexicographic order ({0,1,2}, {0,1,3}, and so on to {5,6,7}). For ``i``
from 56 to 63 it is 0x1F rotated left by ``i-56`` bits (0x1F, 0x3E, 0x7C,
0xF8, 0xF1, 0xE3, 0xC7, 0x8F). The column of check bit ``j`` has row ``j``
alone. Check bit ``j`` is therefore the parity of the data bits in row
``j``, and every row covers 26 data bits.

.. list-table:: Check matrix rows (bit ``i`` of the mask is data bit ``i``)
   :header-rows: 1
   :widths: 20 40 40

   * - Check bit
     - Data mask
     - Data bits
   * - 0
     - 0xF1000000001FFFFF
     - 26
   * - 1
     - 0xE300000FFFE0003F
     - 26
   * - 2
     - 0xC7003FF003E007C1
     - 26
   * - 3
     - 0x8F0FC0F03C207842
     - 26
   * - 4
     - 0x1F71C711C4438884
     - 26
   * - 5
     - 0x3EB65926488C9108
     - 26
   * - 6
     - 0x7CDAAA4A91152210
     - 26
   * - 7
     - 0xF8ED348D221A4420
     - 26

The corrector recomputes the check bits and forms the syndrome. A syndrome
that equals a column names a single-bit error, and that bit, data or check,
is flipped. A nonzero syndrome that equals no column, which every
double-bit error gives, marks the word uncorrectable, and the word is sent
as stored. The bank pulses ``ev_sbe`` for a beat with a corrected word and
``ev_dbe`` for a beat with an uncorrectable word.

The error-injection field of a push beat (mode, word and bit) flips codeword
bit ``bit`` of word ``word``, and for a double error also bit
``(bit+1) mod 72``, after encoding and before the write. Mode 3 and a bit
position above 71 flip nothing. The top fills the field from the INJECT
register for the next line granted.

Partition ports
~~~~~~~~~~~~~~~

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 22 10 68

   * - Group
     - Dir
     - Contents
   * - ``in_*``
     - in
     - Push beat: valid, last, entry, tag, destination, 256 data bits and
       the injection field (mode, word, bit)
   * - ``rq_*``
     - in
     - Read request: valid, entry, port, queue index and first beat
   * - ``out_*``
     - out
     - Delivery beat: valid, port, queue index, beat number, 256 data and
       32 check bits
   * - ``done_*``
     - in
     - Four release lanes, one valid and one entry per delivery port
   * - ``sq_*``
     - in
     - Snoop: valid, channel, tag, core and the router's two hit flags
   * - ``sr_*``
     - out
     - Response: valid, channel and code
   * - ``ev_*``
     - out
     - One-cycle pulses for the top's counters (corrected beat,
       uncorrectable beat, protocol error)
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``clk``, ``rst_n``
     - in and out
     - Scan, clock and the pipelined reset

The ``sq_*`` inputs are driven by the router's arbitration and compare
without a top register, which is why they have the largest input budget.

The top
-------

.. list-table:: Top units
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Contents and place
   * - Cluster port registers
     - Three-beat push buffers and two-beat delivery output buffers, at the
       north and south ends of the vertical arm
   * - Ingress arbiter
     - Grants, free lists of the four banks, at the centre
   * - Bank-edge stages
     - Each bank's ingress multiplexer, stage register and request
       register, at that bank's port edge
   * - Descriptor queues
     - Two ``lfc_sram_128x64``, macro ``m`` holding ports ``2m`` and
       ``2m+1`` (address bit 6 selects the port), 64 descriptors each, with
       head registers and a one-entry write buffer per macro
   * - Delivery schedulers
     - Per port, queue order, read-slot arbitration per bank, a small FIFO
       of lines issued but not fully taken, accept pointer and replay
   * - Egress multiplexers
     - Per port, at its output buffer
   * - Snoop router
     - East registers, round-robin per bank, compare against the push
       buffers, response registers
   * - Register block
     - Register port, counters and the INJECT register
   * - Reset
     - ``lfc_reset_sync``, the quiesce sequencer and the reset pipeline to
       each bank
   * - Clock
     - The H-tree

The first synthesis of the top, with the banks as black boxes, gave 38,876
cells, 11,954 of them flops (SS corner, RVT only). That is the corrected
planned size of the top's own logic, against 15,000 in the first estimate
and 20,000 in the plan. The flops alone explain most of it: about 3,600 in
the three-beat push buffers, 4,100 in the delivery output buffers and
registers, and 1,300 in the bank-edge stages. The rest is mostly the
multiplexers of the crossbars.

Clock, reset and test
---------------------

There is one clock, ``clk``, and one clock domain. Every flop has a
synchronous reset or none, because the ASAP7 scan flops have no
asynchronous reset. ``lfc_clock_gate`` ORs the local reset into its enable,
so the flops behind a gate see the reset.

``rst_n`` enters ``lfc_reset_sync``, two scan flops in the top. The
synchronized level drives an 8-cycle quiesce sequencer. The readies drop, a
push whose beat 0 was taken has its beat 1 taken and discarded, accepted
snoops are answered RETRY, and a delivery line whose beat 0 was shown is
offered until its end. After eight cycles the internal reset is applied
whether or not those lines were taken. It is registered at the top's bank
edge and again at each bank's pins, and the top's own reset is delayed by
the same two cycles, so both levels enter and leave reset in the same
cycle. A low pulse of any length that the synchronizer takes from a running
state runs the whole sequence, and the logic leaves reset eight cycles after the synchronized
``rst_n`` is high again, but never before the reset has lasted two
cycles. Because there is one clock domain, a
reset always covers the whole controller. No port takes a transfer while the
logic behind it is quiescing or in reset, and lines in flight are lost. The
cycle-level sequence is given in the interface document.

Scan uses eight chains in each partition and sixteen in the top, stitched by
location, 48 in all. A bank holds 3,740 flops (the match table with 2,432,
the input, read and output registers with about 1,300), and its chains
hold 467 or 468 flops each, and the top's own chains 748 or 749, so a load
of the longest chain at 100 MHz takes 7.49 us (final databases of release
1.3, ``runs/release_5.rst``). The clock gates
are ICG cells behind ``lfc_clock_gate``, with the test enable on
``scan_en``. ``scan_en`` is not registered at the pins. It is buffered to
every scan enable and clock-gate test pin, and is set as a constant at the
ports of both levels in each mode.

Floorplan
---------

The die is near square, with the four partitions in a 2x2 around a central
cross that holds the top's logic and macros.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Size
     - Derivation
   * - Partition core
     - 88.6 x 97.2 um
     - Cells, scan flops and macros, with 4% for taps and repair, at 54%
       utilization: (2,366 + 2,107) um2 x 1.04 / 0.54 = 8,615 um2. The
       height is at least the west macro stack, 3 x 28 + 13 = 97 um, and is
       rounded to an even number of rows (360). The width is the remaining
       area over the height, 88.6 um, and at least the north row, 84.2 um
   * - Partition outline
     - 90.8 x 99.4 um
     - Core plus a 1.08 um margin on each side
   * - Vertical arm
     - 56 um, built 56.16 um
     - Bus wires along the arm, widened for detailed routing (see `Cross
       and die`_)
   * - Horizontal arm
     - 34 um, built 34.56 um
     - Snoop and register paths and the H-tree branches, widened with the
       vertical arm
   * - Die edge channels
     - 2.16 um east and west, 10.8 um north and south
     - Plain channels of at most 12 um. The north and south ones hold the
       push buffers along their pins
   * - Die
     - 242.406 x 254.88 um
     - Partitions, arms and channels on the track grids (see `Cross and
       die`_)

The cell area in the partition row is that of run lfc_bank_place_1, in
which synthesis gave 12,427 cells, 3,740 of them flops and 9.5% of them
SLVT. The bank is about half the 25,000 cells of the first plan, which had
sized the partition at 105 x 105 um and the die at 254 x 238 um. That
corrected planned size of the partition is about 12,400 cells at
synthesis and 16,100 as placed. Run lfc_bank_place_1 placed the bank in a
104.3 x 104.2 um core set by wider macro channels, at 42.6% utilization,
which missed the 54% target. The floorplan was then compacted to the sizes
above, which placed at 53.8% (lfc_bank_place_5) and signed off at 56.1%
with the repair and hold buffers in (lfc_bank_signoff_9). The arm widths
and the die are those of the top's placement 19.

Cross and die
~~~~~~~~~~~~~

The top's own cells take about 6,800 um2 at synthesis and 9,700 um2 once
placed and repaired. Four fifths of that area lies in the vertical arm, in
the cluster port buffers, the bank-edge stages and the descriptor queues.

The arms are sized by the wires along them. Each half of the vertical arm
carries about 2,400 bus wires: the four banks' delivery beats to the output
buffers at the arm's end, and the two push ports' beats to the four
bank-edge stages. Beside a descriptor macro, which takes 8.4 um and a 2 um
keep-out, a 48 um arm keeps 37.6 um, or about 2,400 tracks on M3, M5 and M7
at full use. The buses therefore also take the M7 tracks over the
partitions. The horizontal arm carries about 500 snoop, register, reset and
event wires, for which 24 um gives about 1,300 tracks on M2, M4 and M6, and
it holds the H-tree branches.

Both arms are built wider than these counts ask, at 56 and 34 um. With the
clock tree, its hold buffers and scan, a 48 x 26 um cross routed globally
only with no reserve on any layer, and detailed routing was stopped at
221,836 violations where the two arms cross and beside the descriptor
macros (lfc_top_route_3).

The north and south channels are 40 rows (10.8 um) high, so that each
cluster's push buffers lie along its pins. The east and west channels hold
no logic and are 8 rows (2.16 um). Every partition and arm edge is rounded
up to a 0.432 um grid in x and a 2.16 um grid in y, where the sites and rows
meet the M5 and M4 tracks, so that the partitions' pins land on tracks in
every orientation. The die edges are rounded up to a site and a row.

.. list-table:: Cross and die as built, partition 90.774 x 99.36 um
   :header-rows: 1
   :widths: 30 48 22

   * - Edge or size
     - Derivation
     - Built
   * - West edge of the vertical arm
     - 2.16 + 90.774, up to 0.432 um
     - 93.312 um
   * - Vertical arm
     - 56, east edge up to 0.432 um
     - 56.16 um
   * - Die width
     - 93.312 + 56.16 + 90.774 + 2.16, up to a site (0.054 um)
     - 242.406 um
   * - South edge of the horizontal arm
     - 10.8 + 99.36, up to a row (0.27 um)
     - 110.16 um
   * - Horizontal arm
     - 34, north edge up to 2.16 um
     - 34.56 um
   * - Die height
     - 110.16 + 34.56 + 99.36 + 10.8
     - 254.88 um

The die is 61,784 um2, within the frozen outline goal of 62,000 um2, and the
partition 9,019 um2, within its goal of 9,100 um2. The built sizes are
those that the floorplan stage prints and the abstracts of routing run 13
give.

The partitions are placed so that every copy's port edges face the cross:

.. list-table:: Partition placement
   :header-rows: 1
   :widths: 20 15 20 45

   * - Instance
     - Corner
     - Orientation
     - Port edges
   * - ``u_bank0``
     - NW
     - R0
     - east and south
   * - ``u_bank1``
     - NE
     - MY
     - west and south
   * - ``u_bank2``
     - SW
     - MX
     - east and north
   * - ``u_bank3``
     - SE
     - R180
     - west and north

The cluster ports are on the north edge (clusters 0 and 1) and the south
edge (clusters 2 and 3), 1,268 pins on each edge. At a pin on every second
M7 track a 242 um edge holds about 1,890 pins. The four snoop channels (172
pins) are on the east edge. The register port, scan, clock and reset (174
pins) are on the west edge.

Partition macros
~~~~~~~~~~~~~~~~

A ``fakeregfile_64x64`` is 8.36 x 28 um, with all its signal pins on one
28 um side on M4 (the west side in R0). Nine in one row would need 105 to
114 um of macros and channels, with no room for hold buffers. The macros
are therefore placed along the two outer edges of the partition (north and
west in the R0 frame), five along the north edge and four in a column on
the west edge. They stand upright in pairs, back to back (R0 and MY), so
that each pin edge faces a channel that carries its nets and hold buffers.

The west column is two pairs, one above the other, 10 um in from the west
edge. The west channel serves the two west-facing macros, and opens south
onto a 13 um exit under the column that takes their nets east. A soft
placement blockage keeps logic out of the west channel and the corner above
it, because nets from there would have to cross the north row. The first
north macro stands alone above the east half of the column and faces east.
The other four follow in two pairs, with an 8 um channel east of the lone
macro, between the pairs and at the east end. The north row thus needs
10 + 6 x 8.36 + 3 x 8 = 84.2 um, and the west stack 97 um. The corner
between the two port edges holds the port registers and the match table.
The macros nearest the north-east corner, which is nearest the ingress
pins, take the first macro indices. The placement stage runs a trial route
to check pin access.

The partition pins are on the east edge on M4 (``out_*``, ``done_*``,
``rq_*`` and ``in_*``) and on the south edge on M5 (``clk`` at the middle,
the snoop inputs, reset and scan inputs west of it, and the responses,
events and scan outputs east of it). The east pins stay below the north
row. Each bus keeps its bit order along the edge.

Top macros
~~~~~~~~~~

The two ``fakeregfile_128x64`` (8.36 x 33.6 um) stand in the vertical arm,
macro 0 north of the centre and macro 1 south of it, unrotated, so each
takes 8.36 um of the arm's 56 um width.

Note that the kit's abstract of ``fakeregfile_128x64`` starts its M4 supply
strips 0.048 um from the pin edge, 0.024 um beyond the 0.024 um pins, and
about a third of the pins lie level with a strip. No wire or V4 cut can reach
those pins within the M4 end-of-line keep-out, so the router reports faults
there however it connects them. ``fakeregfile_64x64`` starts its strips at
0.096 um, and the bank routes cleanly.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Level
     - Layers
   * - Partition
     - Signals on M1 to M5, pins on M4 and M5, supply up to M5
   * - Top, in the cross
     - Signals on M1 to M7
   * - Top, over the partitions
     - Signals on M6 and M7
   * - Power
     - M8 and M9

The H-tree keeps its own corridor on M6 and M7 at the root.

Clock tree
----------

The clock is distributed by a scripted H-tree on M6 and M7. A trunk runs
from ``clk`` on the west edge along the horizontal arm to the root buffer at
the centre of the die. The root drives two branch buffers in the horizontal
arm, one above the middle of each partition column, about 65 um from the
root in the die derived above. Each branch buffer drives short stubs to
three taps: the ``clk`` pins of the two partitions on its side and one tap
of the top's own clock tree.

Each partition's ``clk`` pin is at the middle of its edge that faces the
horizontal arm (the south edge in the partition's own frame). In all four
orientations that point lies 12 um from the branch buffer, so the four
partition taps are symmetric.

Below each of the top's two taps, the ungated registers and the macros hang
on a tree from the tree builder. The clock gates are split into one
``ICGx8DC`` copy for each group of at most 24 registers within 30 um, and each
copy drives its group directly. The copies in each port channel hang on a
tree of their own, built by the clock-tree script from a gate root buffer
beside the tap: one wire over the partitions, then three levels of
``BUFx16f`` over groups of at most 4 buffers within 60 um and 8 gates within
30 um. A gated register then comes about 15 ps after an ungated one, where
the tree builder's own gate trees put it about 64 ps later.

.. list-table:: Clock targets
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Limit
     - Planned
   * - Tap arrival match, SS and FF
     - 15 ps
     - symmetric stubs
   * - Insertion from ``clk`` to any flop or macro, SS
     - 590 ps
     - about 430 to 510 ps (estimate)
   * - Skew across both levels
     - 100 ps
     -

The insertion limit matches the clusters' own trees. The partition port
registers are at the leaves and the top flops that face them are near the
trunk, so they share little clock path and OCV applies at both ends. The
plan review estimates about 40 ps for this at SS in setup and 20 ps at FF in
hold.

Timing budgets
--------------

The top port budgets are given in the integration guide. Every top port is
registered next to its pins, so a port path holds a flop, wires and buffers
and no logic, except ``clC_dlv_ready``, ``scan_en`` and ``rst_n``.

The partition budgets below apply in both modes, and in shift mode to a
10 ns clock. They count from the mean clock arrival at the registers, as the
sign-off does. Hold uses a minimum delay of 0 on every port, which the hold
budgets below derive for all four placements. Bank inputs are driven by ``BUFx4_ASAP7_75t_R`` and
bank outputs carry 10 fF.

.. list-table:: Partition budgets
   :header-rows: 1
   :widths: 25 15 15 45

   * - Ports
     - Input delay
     - Output delay
     - Reason
   * - ``in_*``, ``rq_*``
     - 600 ps
     -
     - Top bank-edge register and a wire across the channel
   * - ``done_*``
     - 600 ps
     -
     - Release lanes from the delivery ports at both ends of the vertical arm
   * - ``sq_*``
     - 800 ps
     -
     - Router arbitration and compare drive these directly
   * - ``rst_n``
     - 600 ps
     -
     - Top reset pipeline register
   * - ``out_*``, ``sr_*``, ``ev_*``
     -
     - 650 ps
     - Long wires to the delivery ports, east pins and counters
   * - ``scan_in``, ``scan_out``
     - 5,000 ps in shift
     - 5,000 ps in shift
     - The top's 40% and up to 1 ns of its wiring; no data in the functional mode
   * - ``scan_en``
     - 40%
     -
     - Constant in each mode

With 30 ps of setup uncertainty, an input with 600 ps leaves about 370 ps
inside the bank and an output with 650 ps leaves about 320 ps. The ``sq_*``
inputs leave about 170 ps, so their input registers must stand at the pins.

One timing of the partition serves all four placements. The pins sit on the
two edges that face the cross in the partition's frame, and R0, MY, MX and
R180 map those edges onto the edges that face the cross. The four
orientations are mirror images that keep each layer's routing direction, so
every copy has the same parasitics.

Maximum budgets from the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each maximum budget is set by the longest top segment of its port class over
the four placements, against what the partition needs on its own side. The
longest segments are not at the channel. Every bank feeds all four delivery
ports and answers all four snoop channels, so each copy has a delivery port
at the far end of the vertical arm and a snoop channel at the far end of the
horizontal arm. The segments are therefore the same length in every
placement to within a few microns, and one budget holds for all four.

The lengths below are Manhattan distances on the floorplan as built, from
the partition's pins to the centre of the top registers that end or start the
path (routing run 19). The top's side is counted as follows:

* wire at 0.8 ps/um, the buffered wire delay at SS on that layout (stages of
  ``BUFx5`` to ``BUFx16f`` over 50 to 59 um took 0.77 to 0.85 ps/um);
* the gates of the worst path of the class on that layout, with a
  single-strength cell over 90 ps counted at 50 ps, the delay of its
  two-strength version;
* for an output, the capturing register's setup time (34 ps) and its clock,
  9 ps ahead of the partition's mean clock M; for an input, the launching
  register's clock-to-output delay (90 ps) and its clock, 34 ps after M;
* 5% OCV on the data path, and 22 ps of OCV on the clock paths that the two
  registers do not share (5% of about 220 ps at each end);
* the setup uncertainty of 30 ps for an output, whose budget check measures
  the top's side at the capturing register. For an input the partition's own
  timing applies it.

.. list-table:: Top side of the longest segment of each class at SS (routing run 19)
   :header-rows: 1
   :widths: 16 26 10 9 9 11 9 10

   * - Ports
     - Top end of the path
     - Length
     - Wire
     - Gates
     - Other
     - Top side
     - Budget
   * - ``out_*``
     - compare, accept and output registers of the far delivery port
     - 206 um
     - 165 ps
     - 262 ps
     - 116 ps
     - 543 ps
     - 650 ps
   * - ``sr_*``
     - response registers of the far snoop channel
     - 192 um
     - 154 ps
     - 248 ps
     - 115 ps
     - 517 ps
     - 650 ps
   * - ``ev_*``
     - event counters at the west end of the horizontal arm
     - 188 um
     - 150 ps
     - 46 ps
     - 105 ps
     - 301 ps
     - 650 ps
   * - ``in_*``, ``rq_*``
     - bank-edge stage registers
     - 31 um
     - 25 ps
     - 40 ps
     - 152 ps
     - 217 ps
     - 600 ps
   * - ``done_*``
     - release lanes of the far delivery port
     - 201 um
     - 161 ps
     - 136 ps
     - 165 ps
     - 462 ps
     - 600 ps
   * - ``sq_*``
     - snoop request registers through arbitration and compare
     - 208 um
     - 166 ps
     - 452 ps
     - 181 ps
     - 799 ps
     - 800 ps

On the partition's side, an output budget B leaves 1000 - 30 - B ps from M
to the pin, and an input budget leaves the same from the pin to the
capturing register's setup. The flat check of routing run 19 measures what
each class takes there: outputs reach their pins 146 to 159 ps after M
(``out_*``), 151 to 184 ps (``sr_*``) and 164 to 221 ps (``ev_*``), against
320 ps, and the inputs' worst paths take about 200 ps (``in_*``, ``rq_*``,
``done_*``) against 370 ps and 143 ps (``sq_*``) against 170 ps.

Every class therefore fits at its budget on both sides, and the budgets stay
as they are. ``sq_*`` is at its limit on both sides. The top's compare and
arbitration logic drives those pins with no register between, and the bank
registers them at the pins, so no share can move from one side to the other.
The other classes leave the top 100 ps or more, which is what its layout
must keep. Flat timing of the release 1.1 layout missed 39 ``out_*`` budgets
by up to 139 ps, because the top's flow timed the partitions by their real
views and spent the rest on single-strength select gates, ``BUFx2`` chains
and hold buffers at the delivery registers' D pins. The top's ECO round
therefore times its side of every port against the budget view of the bank
and closes it there (see the integration guide, Port budgets).

Hold budgets
~~~~~~~~~~~~

The minimum input and output delays of the partition are its hold budgets.
Like the maximum delays, they count from the mean clock arrival at the
partition's flops, called M below. A hold budget is safe when the
partition's own timing with it is never more optimistic than flat timing of
the routed top, in each of the four placements and at both corners.

The figures come from flat timing of the routed top with its four
partitions on sign-off parasitics, one session for each mode and corner (run
lfc_bank_budgets_1, on routing run 13 of the top). For every partition pin
the budget check takes the worst hold path through the pin and gives the
largest minimum delay that the pin could carry. For an input this is the
earliest arrival at the pin's first loads less M. For an output it is M plus
the hold uncertainty less the hold required time at the pin's driver. The
check splits each figure into two parts:

* the clock part, which is the arrival at the top's register on that path
  against M, taken early where the register launches an input and late
  where it captures an output;
* the path part, which is the rest. For an input it is the top register's
  clock-to-output delay and its wire to the pin. For an output it is the
  wire from the partition's driver to the top register, less that
  register's hold time.

.. list-table:: Clock arrivals on the hold paths through the partition pins, over the four placements
   :header-rows: 1
   :widths: 52 24 24

   * - Arrival
     - FF
     - SS
   * - Mean flop arrival M
     - 195.6 to 197.9 ps
     - 340.4 to 343.0 ps
   * - Tap at the partition's ``clk`` pin (T)
     - 102.1 to 104.5 ps
     - 179.5 to 182.1 ps
   * - Top registers that capture outputs, late, against M
     - +24.0 to +67.7 ps
     - +35.3 to +83.3 ps
   * - Partition registers that launch outputs, early, against M
     - -18.8 to -11.2 ps
     - -33.7 to -23.3 ps
   * - Top registers that launch inputs, early, against M
     - -9.3 to +28.4 ps
     - -17.6 to +19.9 ps
   * - Partition registers that capture inputs, late, against M
     - +12.9 to +22.5 ps
     - +22.4 to +31.6 ps

The top registers that capture the partition's outputs sit near the trunk
and the partition's output registers at its leaves, so they share little
clock path. With both derates, a top register captures up to 85.1 ps after
the partition register that launches the same path at FF (``out_data[177]``
of u_bank3), and up to 115.6 ps after it at SS. The wire and buffers from
the partition's drivers to those registers are longer still, at least
69.7 ps at FF and 142.9 ps at SS after the capturing register's hold time,
so every output figure is positive. On the input side the top's launching
registers and the partition's capturing registers are at most 25.6 ps apart
at FF and 45.3 ps at SS, against a path part of at least 44.3 ps and
88.0 ps.

On-chip variation is counted at both ends. Flat timing derates cells and
nets by 5% early and late on both levels, as the constraints set it, so the
top's end of every figure carries its derate. The partition's own timing
derates its end, from its reference register at M to the register that
launches or captures. Neither sees 5% of the difference between the tap
latency T and the partition's own latency M - T, because the partition's
own timing starts at its ``clk`` pin. That leaves the partition's own check
optimistic by 0.05 (T - (M - T)): 0.6 ps at FF (T = 104.5 ps, M - T =
93.4 ps) and 1.1 ps at SS (182.1 ps and 160.9 ps). The output figures keep
the clock reconvergence credit of the trunk that both ends share, and the
input figures take none.

The hold uncertainty of 10 ps is applied once on every path, at the
capturing end. The partition's own timing applies it to an input. For an
output, the figure adds back the 10 ps that flat timing applies at the top
register, because the partition's own timing applies it at the output.

The margin is 10 ps, one hold uncertainty. It covers the 1.1 ps above and
leaves about 9 ps for changes of the top's wires and buffers at the
partition pins until the top is signed off. The budget check runs again on
every routed top, so a figure that falls below its budget shows there.

.. list-table:: Hold budgets (run lfc_bank_budgets_1)
   :header-rows: 1
   :widths: 20 10 22 22 12 14

   * - Ports
     - Modes
     - Least figure, FF
     - Least figure, SS
     - FF less margin
     - Minimum delay
   * - ``in_*``, ``rq_*``, ``done_*``
     - both
     - 51.7 ps (MX, ``in_tag[7]``)
     - 90.4 ps (MX, ``rq_port[1]``)
     - 41.7 ps
     - 0
   * - ``sq_*``
     - both
     - 81.0 ps (R180, ``sq_tag[8]``)
     - 141.1 ps (MY, ``sq_tag[7]``)
     - 71.0 ps
     - 0
   * - ``rst_n``
     - both
     - 81.9 ps (MX)
     - 156.8 ps (MX)
     - 71.9 ps
     - 0
   * - ``out_*``, ``sr_*``, ``ev_*``
     - both
     - 33.4 ps (MX, ``out_data[50]``)
     - 92.1 ps (MX, ``ev_sbe``)
     - 23.4 ps
     - 0
   * - ``scan_in*``
     - shift
     - 14.6 ps (R0, ``scan_in[1]``)
     - 20.4 ps (R0, ``scan_in[1]``)
     - 4.6 ps
     - 0
   * - ``scan_out*``
     - shift
     - 40.8 ps (R0, ``scan_out[0]``)
     - 96.0 ps (MY, ``scan_out[1]``)
     - 30.8 ps
     - 0

Every bound is above 0, and the partition's sign-off allows no minimum delay
above 0, so every minimum delay stays at 0. FF sets each bound. The
functional ports give the same figures in both modes, because their hold
paths do not change with the period.

The scan ports carry data only while ``scan_en`` is high, so their budgets
are those of the shift mode. In the functional mode, where ``scan_en`` is
held low, the budget check leaves them out and says so. Their functional
delays only keep the ports constrained and the scan links padded for hold.
In the shift mode their maximum delays are 5,000 ps: 40% of the period for
the top's own scan ports and up to 1 ns for the top's wires to the partition
pins. The top takes up to 4,328.3 ps of it at SS. ``scan_en`` is held constant in each
mode and has no hold budget.

The scan inputs have the least room. They are driven straight from the
top's ``scan_in`` ports, with no register in between, so their figure rests
on the top's own minimum input delay of 0 at those ports.

Power and IR drop
-----------------

Static IR drop must stay within 2.5% per rail under the sustained workload.
Because the drops of the two levels add, the limit is shared out: 0.5% in
each partition and 2.0% in the top. A 64x64 macro takes 1.2 mW and a
128x64 macro 1.5 mW, so the partitions' macros take 10.8 mW each and the
top's 3.0 mW.

A macro's supply enters through one M4 strip. At 0.7 V a 64x64 macro draws
1.71 mA. With the stock strap pitch three or four V4 cuts of 11.8 ohm carry
it and drop 5.1 to 6.7 mV, 0.72 to 0.96%, more than the partition's whole
share. Each macro's M4 strips therefore get a dense M5 comb of at least 12
cuts a rail, which drops about 1.7 mV (0.24%) and leaves about 0.26% for
the rest of the partition grid (estimate).

Sustained workload
------------------

Producer port ``p`` sends its ``k``-th line to bank ``(p + k) mod 4`` and to
a consumer core in cluster ``(p + k + 1) mod 4``. In every step the four
producers address four different banks and four different consumer ports,
so the design can carry two lines per cycle each way. The testbench runs the
pattern for at least 2,000 steady cycles and prints four figures, which
sign-off compares with the targets.

.. list-table:: Workload figures
   :header-rows: 1
   :widths: 32 38 15 15

   * - Figure
     - Meaning
     - Target
     - Measured
   * - ``push_lines_per_cycle``
     - Lines pushed per cycle, steady state
     - at least 2.0
     - not run
   * - ``delivery_lines_per_cycle``
     - Lines delivered per cycle, steady state
     - at least 2.0
     - not run
   * - ``forward_latency_cycles``
     - Worst forward latency of the run
     - at most 16
     - not run
   * - ``snoop_latency_cycles``
     - Worst snoop latency, printed by every run
     - at most 7
     - not run

The workload also gives the switching activity for the power and IR-drop
runs.

Protocol model
--------------

Coherence is a main job of the controller, so the ownership protocol is
model-checked in Murphi with rumur (``make model``). Two models are kept in
``model/``:

* The message model follows a producer, a consumer, a third core, the hub
  and the controller at one address. A message that a state does not
  expect is an error. It checks ownership of the line, that every core
  reads the newest data (including the rule that a delivery closes the
  consumer's outstanding miss), and that no state deadlocks.
* The pipeline model follows the bank and the top cycle by cycle at the
  smallest size at which requests collide, with their tables and only the
  stalls and bypasses given here. It checks ownership, data, the delivery
  order and deadlock.

Each counterexample becomes a testbench case in ``tests/cases/``.

Results
~~~~~~~

Both models were run with ``make model`` at four threads (commit 7697a76).
The message model has 251 states and proves its liveness property. The
pipeline model, cut down to two producer ports, two delivery ports, one snoop
channel, one bank of two entries and three lines between resets, has 397,124
states, checks in 108 s and finds no error. What each model leaves out is
listed in ``model/README.rst``. Note that with one snoop channel the order of
responses on a channel and the 7-cycle bound under contention are not
exercised by the model, so the testbench run ``snoop_hot`` covers them.

With one rule removed at a time, the message model failed in three ways, and
each failure is a testbench case in ``tests/cases/``:

* a delivery must close the consumer's outstanding miss even when the miss
  was issued between the two delivery beats;
* the L2 must discard every later fill for a miss that a delivery closed,
  from memory or from a cache (a fill from the producer's L1 taken before the
  push started can otherwise arrive after the delivery);
* the release must follow the handshake of the last beat, never its first
  showing, or a third core reads stale data while the consumer stalls.

The models fixed these rules, which the interface states:

* For a snoop taken in cycle N, a push whose beat 0 was taken by cycle N is
  always seen and one taken in N+4 or later never is. A line whose last
  delivery beat was taken by N-1 is always released for it, and one taken in
  N+3 or later is always in flight. Between these, the order is free.
* The producer's L1 gives up the line at the beat 0 handshake. The hub must
  not combine a MISS from the controller with a lookup of the producer's L1
  that straddles that handshake.
* After a drop, a delivery port restarts only when none of its requests is
  in the top's request register, in the bank or on the egress bus.
* ``rq_first`` is not needed for correctness. A replay from beat 0 of a
  half-taken line is also safe, but costs a second replay.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Status
   * - Partition floorplan and placement
     - compacted floorplan, core 88.6 x 97.2 um, 56.1% utilization
       (lfc_bank_place_5, lfc_bank_signoff_9)
   * - Partition layout
     - routed, SIGNOFF PASS in release 1.1: setup +6.6 ps at SS, hold
       +8.2 ps at FF, static drop 0.41% (lfc_bank_signoff_14)
   * - Arm widths and die
     - vertical arm 56 um, horizontal arm 34 um, die 242.4 x 254.9 um
       (lfc_top_place_19). The 48 x 24 um cross of the first top
       floorplan did not route (lfc_top_route_3)
   * - Top clock
     - taps within 5.7 ps at SS and 5.2 ps at FF, insertion 408.6 ps at SS,
       skew across both levels 79.0 ps at SS (release 1.1, lfc_top_flat_8
       and its H-tree report)
   * - Top routing and timing
     - routing run 18 with ECO round lfc_top_eco_24: no router violation,
       LVS clean, SIGNOFF PASS in release 1.1 (lfc_top_signoff_12): setup
       +20.6 ps at SS, hold +4.2 ps at FF, static drop 1.89% and 1.97%.
       Flat timing meets at SS and FF (lfc_top_flat_8). Open on 39 of the
       partitions' maximum output budgets
   * - Workload figures
     - push and delivery 2.000 lines per cycle, forward latency 10 cycles,
       worst snoop latency 7 cycles (bench, in lfc_top_signoff_12)
   * - Match path, router path, OCV at the port registers
     - met in the bank's sign-off and estimated at the top (the macro
       figures rest on the typical-only SRAM model)
   * - Protocol models
     - run, no error (commit 7697a76)

Measured figures are entered from the run records in ``runs/``.
