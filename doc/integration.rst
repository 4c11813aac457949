KALEMIE-LFC integration guide
=============================

KALEMIE-LFC is delivered to the chip as one hardened block, ``lfc_top``, in
ASAP7. It holds four copies of the bank partition ``lfc_bank`` and 38 SRAM
macros, and runs from one clock, ``clk``, at 1.0 GHz in functional mode and
100 MHz in scan shift. This guide tells you how to place the block, feed its
supply and clock, reset and test it, and which views you receive. What the
ports do cycle by cycle is given in the interface document, and the
structure, floorplan and clock tree behind them in the specification.

Release 1.3 (commit f8e6391) is signed off: from a clean checkout of that
commit, ``make signoff`` rebuilt both levels to GDS, both passed their whole
sign-off (SIGNOFF PASS, lfc_bank_signoff_17 and lfc_top_signoff_17), and
every check of the project's own passed in the same run, the scan shift of
both levels' final databases, the partition budgets in all four placements
and the whole-die DRC included (``runs/release_5.rst``). Its layout is
release 1.2's (commit f9bb8b0), whose route it rebuilt byte for byte, and
the release bars passed on its own build (lfc_bank_release_5 and
lfc_top_release_5). The items still open are listed under `Open items`_.
The clock and hand-off figures below were written by release 1.1's run at
commit ef2e290 and are named as such; release 1.3's run gave the same clock
figures in its flat timing (insertion 408.9 ps and skew 79.0 ps at SS,
lfc_top_flat_13), and its route is release 1.1's flow's with the router's
passes ended by count and the top's budget ECO round added.

Placing the block
-----------------

The block is a rectangle of 242.406 x 254.88 um (61,784 um2), within its
frozen outline goal of 62,000 um2. The four partitions, each 90.774 x
99.36 um (9,019 um2 against a goal of 9,100 um2), sit in a 2x2 around a
central cross that holds the top's own logic and its two macros. The
partitions route on M1 to M5, the top's signals use up to M7 in the cross
and M6 and M7 over the partitions, and the supply grid takes M8 and M9.
No layer is left free for your signals over the block, so route around it.

The pin edges follow the data flow, and you should place the block so that
each edge faces the unit that it serves: clusters 0 and 1 to the north,
clusters 2 and 3 to the south, the coherence hub to the east, and the
register, test, clock and reset sources to the west.

Pins by edge
~~~~~~~~~~~~

The positions below were measured on the abstract of routing run 15, in the
block's own frame, from its south-west corner. The floorplan and pin scripts
did not change up to release 1.1, whose abstract has the same 2,882 signal
pins.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 34 10 16 28

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position
   * - North
     - ``cl0_*``, ``cl1_*``
     - 1,268
     - M5 (742), M7 (526)
     - ``cl0_push_*`` x = 33.8 to 81.1 um, ``cl0_dlv_*`` 96.7 to 121.4 um,
       ``cl1_dlv_*`` 121.8 to 146.6 um, ``cl1_push_*`` 161.4 to 208.3 um
   * - South
     - ``cl2_*``, ``cl3_*``
     - 1,268
     - M5 (748), M7 (520)
     - As the north edge for clusters 2 and 3
   * - East
     - ``snp0_*`` to ``snp3_*``
     - 172
     - M4 (96), M6 (76)
     - y = 116.1 to 137.9 um, within the horizontal arm
   * - West
     - ``reg_*``, ``scan_*``, ``clk``, ``rst_n``
     - 174
     - M4 (98), M6 (76)
     - y = 110.7 to 144.2 um, ``clk`` at 126.4 um on M4

Each cluster's delivery channel lies next to the vertical arm and its push
channel beyond it, so the delivery pins of clusters 0 and 1 (and of 2 and 3)
meet at the middle of their edge.

Power
-----

The abstract gives the block's supply pins on M9 and M8. The M9 straps are
2 um wide every 6 um and run the full height of the block, VDD and VSS
alternating 3 um apart, with the first VSS strap centred at x = 2.6 um and
the first VDD strap at 5.6 um. The M8 straps are 1.6 um wide, a VDD and a
VSS strap 2.6 um apart in every 10.8 um, and run the full width, so that
they end as pins on the east and west edges (24 of each rail on each edge).
Note that the M9 straps reach 0.009 um beyond the north and south edges of
the abstract's outline. Below them the grid is built as follows.

.. list-table:: Supply grid of the top
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Straps
   * - M9 (pins)
     - 2 um wide every 6 um, VDD and VSS alternating
   * - M8 (pins at the east and west edges)
     - 1.6 um wide every 10.8 um, stacked to the M5 straps of the cross
       with four rows of cuts and to those of the partitions with eight
   * - M5
     - 0.12 um wide every 5.4 um in the cross, on the M1 and M2 rails
   * - Partitions
     - Their own grid up to M5, with an M5 comb over each macro's M4 supply
       strips

Feed the block from your bumps through its M9 straps. The M8 pins let your
own M8 grid beside the block join it at the east and west edges, but the
block's static drop was computed with the grid fed at the bumps alone. The
bump map has 16 um pads on a 21.6 um grid, 11 columns by 12 rows centred on
the block, VDD and VSS alternating along rows and columns. Each rail thus has a pad every 43.2 um along a row,
and each pad meets the M9 straps of its rail under it along 14.4 um.
``scripts/bump_map.py`` writes those feed points. If your package cannot
feed the block at these points, compute the drop again with your own bump
map, because the figures below hold only for this one.

Static IR drop is limited to 2.5% of the supply per rail under the sustained
workload. Because the drops of the two levels add, the limit is shared out
as below. The macros are taken at 1.2 mW for each of the 36 64x64 macros
and 1.5 mW for each of the two 128x64 macros. The drop of your own grid down
to the block's M9 straps is not part of these figures.

.. list-table:: Static IR drop by level
   :header-rows: 1
   :widths: 22 14 40 24

   * - Level
     - Share
     - Measured
     - Run
   * - Partition
     - 0.5%
     - 0.41% on VDD, 0.32% on VSS
     - lfc_bank_signoff_14
   * - Top
     - 2.0%
     - 1.89% on VDD, 1.97% on VSS, each at a partition's supply pins
     - lfc_top_signoff_12
   * - Sum
     - 2.5%
     - 2.297% on VDD, 2.287% on VSS
     - lfc_top_flat_8 (the target script)

Clock
-----

``clk`` enters on the west edge. A trunk on M6 carries it to a root buffer
at the centre of the die, and an H-tree on M6 and M7 carries it from there
through two branch buffers in the horizontal arm to six taps: the ``clk``
pins of the four partitions and the inputs of the top's two tap buffers,
``clock_tap_west`` and ``clock_tap_east``. Below the taps each partition's
own tree and the top's trees reach the flops and macros. The H-tree is built
by ``flow/lfc_top/htree.tcl``.

The block is timed at 1.0 GHz with ``scan_en`` = 0 (mode ``func``) and at
100 MHz with ``scan_en`` = 1 (mode ``shift``), with 30 ps of setup and 10 ps
of hold uncertainty and 5% OCV derates on cells and nets.

The block's insertion delay is set to match the clusters' own clock trees,
so you should deliver ``clk`` to the block's pin with the same arrival as to
the roots of the cluster trees. Use the latencies of the H-tree report
(``htree_report.txt``, see `Views`_) as the block's clock latency in chip
timing. The figures below are those of that report, written by ``make
handoff`` in release 1.1's run at commit ef2e290, in the functional mode on
routing run 18 with ECO round lfc_top_eco_24 and the bank's ECO round, with
the flow's extraction of the top and sign-off's of the bank (the two are the
same extraction). Flat timing of the same layouts (lfc_top_flat_8) reads the
same insertion, 408.6 ps, and skew, 79.0 ps, at SS.

.. list-table:: Clock figures of the hand-off
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - SS
     - FF
   * - Tap arrivals, spread over the six taps
     - 15 ps
     - 5.7 ps
     - 5.2 ps
   * - Insertion from ``clk`` to the latest flop or macro clock pin
     - 590 ps at SS
     - 408.6 ps
     - 256.5 ps
   * - Insertion to the earliest flop or macro clock pin
     -
     - 329.6 ps
     - 194.5 ps
   * - Skew across both levels
     - 100 ps
     - 79.0 ps
     - 62.0 ps

At SS the six taps are reached 184.3 to 190.0 ps after ``clk``. The
earliest pin is a clock pin of a partition macro (in ``u_bank1``), the
latest a partition macro's at SS and a top flop's at FF, and the top's own
flops lie at 341.8 to 404.8 ps at SS. The report lists the earliest and
latest pin of each level and kind. Figures at the macros' clock pins rest on
their typical-only Liberty, so they are estimates.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. Inside the block it is
synchronized by two flops, so you can drive it from any source. Every flop
has a synchronous reset, so ``clk`` must run while ``rst_n`` is low. Hold
``rst_n`` low for at least two cycles, so that the synchronizer is sure to
take it. A reset always covers the whole block, since it has one clock
domain.

The block first quiesces its ports for eight cycles, then resets its logic,
and works again ten cycles after the synchronizer takes ``rst_n`` high, and
no earlier than cycle 13.
Counting cycle 0 as the one that ends with the edge at which the first
synchronizer flop takes ``rst_n`` low, and cycle ``k`` as the one that ends
with the edge at which it takes it high, the ports behave as follows. The
interface document gives the rules in full.

.. list-table:: Ports during reset
   :header-rows: 1
   :widths: 22 78

   * - Cycles
     - Ports
   * - 3 to 10, quiesce
     - ``snpC_ready`` and ``clC_push_ready`` are low, except that a push
       channel waiting for beat 1 takes it and discards it. Every snoop
       response shown is RETRY. A delivery line whose beat 0 was shown
       before cycle 3 is offered to its end, and no new line starts.
       Register requests from cycle 1 on are dropped
   * - 11 to ``max(k+9, 12)``, reset
     - Every ready and valid output and ``reg_ack`` are low, and every
       request is dropped. An unfinished delivery line is cut off
   * - ``max(k+10, 13)``
     - Every port takes a transfer again

Lines in flight are lost. An L2 that holds beat 0 of a cut-off line must
discard it when the next beat 0 arrives on its channel. Reset the controller
only together with the cores and the coherence hub, because the lines in
flight are the only copies of their data and the misses that they would
fill stay open.

Scan
----

The block has 48 scan chains. Chains ``8b`` to ``8b+7`` run through
partition ``u_bankb`` on ``scan_in[8b+7:8b]`` and ``scan_out[8b+7:8b]``,
and chains 32 to 47 through the top's own flops. The chains are stitched by
location in the layout, so they exist in the netlist only. The lengths below
are those of the final databases of both levels, the bank after its ECO
round and the top after its ECO round, traced by ``scripts/scan_chains.tcl``
in release 1.3's ``make signoff`` (``runs/release_5.rst``), which found
26,938 scan flops in all. The same run's ``make bank-scan-shift`` and ``make
top-scan-shift`` shifted every chain of the netlists written from those
databases, all 48 at the top with the bank's final netlist in each
partition. An inverting chain shifts out the complement of the data shifted
into it.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Flops
     - Inverting
   * - ``8b`` to ``8b+7``, each partition
     - 467 or 468
     - the chains of 467 flops (``8b``, ``8b+2``, ``8b+4``, ``8b+6``)
   * - 32 to 47, top
     - 748 or 749
     - the chains of 749 flops (33, 35, 36, 38, 39, 41, 43, 44, 46, 47)

Shift with ``scan_en`` = 1 at up to 100 MHz, so a load of the longest chain
takes 7.49 us. The clock gates are transparent while ``scan_en`` is 1.
Capture with ``scan_en`` = 0. After a scan load, reset the block before
functional use. ``scan_en`` is not registered at the pin. It is buffered
to every scan enable and clock-gate test pin, and the constraints set it to
a constant in each mode. The macros are not on a chain.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers,
and assumes that your clock arrives at the other end of every port path at
that same mean time. An input delay is the time that your logic and wires
take to reach the block's pin, and an output delay the time that they need
after it. The minimum delay
is 0 on every port, and the block closes hold with it. In the constraints
every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF.

.. list-table:: Top port budgets, both modes
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Input and output delay
     - Note
   * - ``clC_push_*``, ``clC_dlv_*``
     - 500 ps
     -
   * - ``snpC_*``
     - 550 ps
     - The coherence hub is across the die
   * - ``reg_*``
     - 400 ps
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of the period
     - 400 ps in ``func``, 4 ns in ``shift``
   * - ``rst_n``
     - at most one period of wire
     - Asynchronous, no hold check

Every port is registered next to its pins except ``clC_dlv_ready``,
``scan_en`` and ``rst_n``. ``clC_dlv_ready`` drives the hold select of the
delivery output register directly and must meet 500 ps as it is, so drive
it from a flop close to the L2's edge.

The partitions' own port budgets count from the mean clock arrival at the
partition's registers: 600 ps on ``in_*``, ``rq_*``, ``done_*`` and
``rst_n``, 800 ps on ``sq_*``, 650 ps on ``out_*``, ``sr_*`` and ``ev_*``,
and 5 ns on the scan ports in ``shift``, where alone they carry data. Every
minimum delay is 0, which the specification's Timing budgets derives for all
four placements from flat timing of the routed top. They concern you only if
you time the partitions apart from the top.

The top's layout flow times the partitions by their real views, which leave
the top whatever of the cycle a partition does not use. Its ECO round
therefore adds a third corner: the slow libraries with a budget view of the
bank (``scripts/budget_view.py``), in which every port arc takes the
partition's whole share. Setup repair then closes the top's side of each
port to its budget, and hold buffers at the ends of paths that miss their
budget are taken off before it, so that hold repair puts delay back only on
the short paths that need it. Every other cell stays in place, and only the
touched nets are routed again.

Views
-----

``make handoff`` gathers every view of both levels into ``build/handoff/``
from the final databases, once ``make signoff`` has built both levels and
run their sign-offs. The tools that run each step are listed in
``tools/README.rst``. ``build/handoff/MANIFEST.txt`` names, for each file,
the stage and commit that made it and whether its timing rests on the
register files' typical-only Liberty, which makes those figures estimates.
The hand-off described here was built by release 1.1's run at commit
ef2e290 from routing run 18 with ECO round lfc_top_eco_24 and the bank's
ECO round, and its manifest names the commit of each database and file.
The
H-tree script itself, ``flow/lfc_top/htree.tcl``, is part of the
repository.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Content and how it is made
     - Timing basis
   * - ``lfc_top.gds``
     - Routed top with the cell layouts and the routed partitions' GDS
       merged in (``make top-gds``). The register files have no layout in
       the kit and stay empty cells
     -
   * - ``lfc_top.lef``
     - Abstract of the top for the chip floorplan, written from the top's
       final database with every used layer blocked
     -
   * - ``lfc_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of the top, one session a corner (``make
       top-handoff``)
     - Sign-off's parasitics of the routed top, since the flow's own
       extraction refuses a route with shorts. Estimates
   * - ``lfc_top.v``
     - Netlist of the top's final database, with the scan chains stitched
       and the partitions as instances
     -
   * - ``lfc_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - The parasitics that the top's views were timed on
     -
   * - ``lfc_top_func.sdc``, ``lfc_top_shift.sdc``
     - Constraints of each mode, as in ``constraints/``
     -
   * - ``lfc_bank.lef``
     - Abstract of the partition, written from its final database
     -
   * - ``lfc_bank_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of the partition, one session a corner (``make
       bank-handoff``)
     - The flow's extraction. Estimates
   * - ``lfc_bank.gds``, ``lfc_bank.v``
     - Routed partition and its netlist
     -
   * - ``lfc_bank_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Sign-off's parasitics of the routed partition, checked to be of the
       same layout
     -
   * - ``lfc_bank_func.sdc``, ``lfc_bank_shift.sdc``
     - Constraints of the partition in each mode
     -
   * - ``htree_report.txt``
     - H-tree taps, insertion and skew at SS and FF against their limits,
       timed flat on the netlists and parasitics above
       (``scripts/htree_report.tcl``)
     - Estimates at the macro clock pins

Each level's timing views are made on the flow's extraction of its last
stage, which uses the kit's extraction rules and cut resistances as
sign-off does. The bank's SPEF is taken from the bank's sign-off
folder (``BANK_SIGNOFF_DIR``), and ``make handoff`` stops when that layout
is not the bank's final one. The manifest says which parasitics each view
was timed on. The H-tree report fails, and with it ``make handoff``, when a
figure cannot be measured or misses its limit.

Open items
----------

Each item below is open in ``signoff/pending`` with the figure of the run
named. None of them fails a sign-off check, and the views above will change
where the layout changes to close them.

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 70

   * - Item in ``signoff/pending``
     - Figure
   * - ``drc.whole_layout``
     - Sign-off's deck checks 130 of the block's 650 windows of 10 um a run,
       and has no setting for the whole die. On release 1.3's own top GDS
       the project's run of the deck over all 169 tiles of the die (``make
       drc-whole``, a step of ``make signoff``) passes (lfc_top_drc_8). It
       matches each of the 634 markers inside the two descriptor macros to a
       marker of the register file's LEF pins drawn alone, and finds nothing
       of the top's own. The router's own rule check covers the whole die's
       wiring
   * - ``top.placement_buffers``
     - Global placement's timing mode keeps about 12,500 buffers in the top;
       two settings that drop them were tried and rejected (lfc_top_place_20,
       lfc_top_place_21), and a lower density overflowed the global route
       (lfc_top_budgets_4)
   * - ``bench.mutant_survivors``
     - Four mutants of the top's draw survive the bench; one is reached by no
       stored word, two change nothing seen at the pins and one needs 2^21
       events (bench_mutants_1, lfc_top_signoff_12)
