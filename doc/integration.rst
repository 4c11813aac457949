KALEMIE-LFC integration notes
=============================

KALEMIE-LFC is delivered to chip integration as one hardened block,
``lfc_top``, with its four bank partitions and 38 SRAM macros inside. It
runs from one clock, ``clk``, at 1.0 GHz in functional mode and 100 MHz in
scan shift. Its outline is near square, 242.4 x 254.9 um. The
ports and their cycle rules are given in the interface document, and the
structure, floorplan and clock tree in the specification.

Hand-off
--------

The Makefile builds every view below from a clean checkout. Which tool runs
each step is listed in ``tools/README.rst``.

.. list-table:: Hand-off items
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Content
     - Status
   * - H-tree script
     - The script that builds the top's clock tree from the die centre to
       its six taps
     - built (``flow/lfc_top/htree.tcl``), taps within 5.9 ps at SS and 5.5 ps at FF (lfc_top_signoff_5)
   * - Tap and insertion report
     - Arrival at each of the six taps and insertion delay from ``clk`` to
       the earliest and latest flop or macro, at SS and FF
     - written by ``make targets`` from flat timing, on routing run 13
   * - Partition abstract
     - LEF of ``lfc_bank`` with its pins, blockages on M1 to M5 and supply
       pins
     - built by ``make bank-handoff`` from the signed-off bank
   * - Top GDS
     - ``lfc_top`` with the four partitions merged
     - merged by ``make top-gds`` from routing run 13, which still has 1,043 router violations, so not for hand-off
   * - LEF
     - Abstract of ``lfc_top`` for the chip floorplan
     - written by the ECO stage of ``make top-route`` (``views/lfc_top.lef``)
   * - Liberty
     - Timing model of ``lfc_top``, one per sign-off corner (SS at 0.63 V
       and 100 C, and FF)
     - built for ``lfc_bank`` (one session a corner); for ``lfc_top`` by ``make top-handoff`` on sign-off's parasitics of the routed top, since the flow's extraction refuses it while it has shorts
   * - Netlist
     - Verilog netlist of both levels, with scan chains stitched
     - built for both levels, with the chains stitched
   * - SPEF
     - Extracted parasitics of both levels
     - extracted by the sign-off for both levels; the top's from routing run 13
   * - SDC
     - One per mode, ``func`` and ``shift``, for ``lfc_top`` and for
       ``lfc_bank``
     - built (``constraints/``)

The timing of the SRAM macros rests on a typical-only model. Any figure
that you read through a macro, in the Liberty or in a timing report, is an
estimate.

Clock
-----

``clk`` enters on the west edge. A trunk on M6 carries it to the root buffer
at the die centre, and an H-tree on M6 and M7 carries it from there to the
four partitions and to two taps of the top's own tree. The block's targets
are the following.

.. list-table:: Clock at the pin
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - Functional clock
     - 1.0 GHz, ``scan_en`` = 0
   * - Shift clock
     - 100 MHz, ``scan_en`` = 1
   * - Setup and hold uncertainty
     - 30 ps and 10 ps
   * - Insertion from ``clk`` to any flop or macro, SS
     - at most 590 ps, to match the clusters' trees
   * - Skew across both levels
     - at most 100 ps
   * - Tap arrival match, SS and FF
     - within 15 ps

Because the block's insertion matches the clusters' trees, you should
deliver ``clk`` to the block's pin with the same arrival as to the roots of
the cluster trees. Use the tap and insertion report as the block's clock
latency in chip timing. The port budgets below assume that the chip clock
arrives at the other end of every port path at the same mean time as at the
block's registers.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. Inside the block it is
synchronized by two flops, so you can drive it from any source. Every flop
in the block has a synchronous reset, so ``clk`` must run while ``rst_n``
is low. Hold ``rst_n`` low for at least two cycles. The block then quiesces
its ports for eight cycles, resets its logic, and releases its ports ten
cycles after the synchronizer takes ``rst_n`` high, at the earliest 13
cycles after it took it low. The interface document gives the port
behaviour cycle by cycle.

There is one clock domain in the block and no reset of a part of it alone.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers. An
input delay is the time that your logic and wires take to reach the block's
pin, and an output delay the time that they need after it. The minimum delay
is 0 on every port, and the block closes hold with it. In the SDC every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF.

.. list-table:: Top port budgets, both modes
   :header-rows: 1
   :widths: 30 15 15 40

   * - Ports
     - Edge
     - Input and output delay
     - Note
   * - ``clC_push_*``, ``clC_dlv_*``
     - north (0, 1), south (2, 3)
     - 500 ps
     -
   * - ``snpC_*``
     - east
     - 550 ps
     - The coherence hub is across the die
   * - ``reg_*``
     - west
     - 400 ps
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 40% of the period
     - 400 ps in ``func``, 4 ns in ``shift``
   * - ``rst_n``
     - west
     - asynchronous
     - Synchronized inside the block

Every port is registered next to its pins, except in the cases below.

* ``clC_dlv_ready`` drives the hold select of the delivery output register
  directly and must meet 500 ps as it is, so drive it from a flop close to
  the L2's edge.
* ``scan_en`` is buffered to every scan enable and clock-gate test pin. The
  SDC sets it to a constant in each mode.
* ``rst_n`` enters the reset synchronizer.

Power
-----

The block's power grid is on M8 and M9, and you connect the chip grid to
its straps on those layers. The partitions route on M1 to M5 and the top's
signals use up to M7, so the block leaves no layer free for chip signals
over it.

.. list-table:: Top grid
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Straps
   * - M9 (pins)
     - 2 um wide every 6 um, VDD and VSS alternating 3 um apart, VSS first at x = 2.6 um
   * - M8
     - 1.6 um wide every 10.8 um, stacked to the M5 straps of the cross (four rows of cuts) and the partitions (eight rows)
   * - M5
     - 0.12 um wide every 5.4 um in the cross, on the M1 and M2 rails

The drop is computed with the grid fed at a bump map of 16 um pads on a
21.6 um grid centred on the die, VDD and VSS alternating along rows and
columns, so that each rail has a pad every 43.2 um along a row. Each pad meets
the M9 straps of its rail under it along 14.4 um. The chip's package must
feed the block at these points, or the drop must be computed again with the
chip's own bump map (``scripts/bump_map.py`` writes the points).

Static IR drop inside the block is held to 2.5% per rail under the
sustained workload, 0.7% in each partition and 1.8% in the top. The drop
of the chip's own grid to the block's straps is not part of that figure.
The macros are taken at 1.2 mW for each of the 36 64x64 macros and 1.5 mW
for each of the two 128x64 macros.

Scan
----

The block has 48 scan chains: eight in each partition (bank ``b`` on
``scan_in[8b+7:8b]`` and ``scan_out[8b+7:8b]``) and sixteen in the top, on
``scan_in[47:32]`` and ``scan_out[47:32]``. The chains are stitched by
location in the layout, so they exist only in the netlist and not in the
RTL. Each bank chain holds 467 or 468 flops (run lfc_bank_place_1), which
is 4.7 us a load at 100 MHz. The top's chains are expected to be of similar
length, and their lengths will be listed with the netlist.

Shift with ``scan_en`` = 1 at up to 100 MHz. The clock gates are
transparent while ``scan_en`` is 1. Capture with ``scan_en`` = 0. The
macros are not on a chain.

Status
------

The bank partition is signed off (lfc_bank_signoff_10). The top is routed
but not signed off: routing run 13 leaves 1,043 router violations, about half
of them at the 128x64 register files' pins, the static drop of the top is
1.97% and 2.06% against its 1.8% share, and flat timing misses hold by 4.4 ps
at FF. Sign-off timing of the top and every clock target are met
(lfc_top_signoff_5). The views of the top are therefore not ready for
hand-off, and ``signoff/pending`` lists each miss with its figure.
