lfc_top routing runs 6 and 7: a dense M8 mesh against the vertical arm
=======================================================================

Routing run 5 left 1,334 router violations, and the whole sign-off on run 4
read a static drop of 10.2% on VDD against the top's share of 1.8%. Both were
read before these runs.

Causes read on run 5 and run 4
------------------------------

Router violations. 483 of the 1,334 lay within 1 um of the descriptor macros'
pin edges, on M4, against the macros' supply strips and obstructions. The
macro comb's first M5 finger stood 0.1 um inside the pin edge, over the pins,
and was taken for the cause. Routing run 10 showed that it was not the whole
cause (``runs/lfc_top_route_10.rst``). Another 150 lay along the north and
south die edges, where M5 straps running out to the edge shorted the cluster
pins on M5 (``Short ... cl0_push_data[130] net:VSS``).

Static drop. Sign-off's drop analysis gives M8 and M9 the sheet resistance of
M5 (0.40 ohm a square), while the flow had planned them as thick layers. At
1.6 um every 21.6 um, each rail's M8 and M9 straps covered 7.4% of the layer.
The drop was about 20 mV at the die's centre and 45 to 71 mV along the north
and south edges, where VDD had no bump nearer than 40 um.

Changes
-------

* The comb's first finger moved to 0.58 um inside the pin edge
  (``flow/lfc_top/power.tcl``).
* The rows and so the M5 straps stopped two rows short of the north and south
  edges (``flow/lfc_top/floorplan.tcl``). Run 9 instead leaves the straps'
  positions out of pin placement.
* M8 and M9 became 2 um straps at a 6 um pitch, two thirds of each layer, with
  the stacks from M5 to M8 cut to eight rows of cuts.
* The bump map became a 21.6 um grid of 16 um pads centred on the die, VDD and
  VSS alternating, each pad meeting its rail's M9 straps along 14.4 um
  (``scripts/bump_map.py``, the ``[power]`` table of the top's sign-off
  configuration).
* ``rst_n`` gets a port buffer, and the scan enable's nets longer than 60 um
  (100 um from run 8) are split (``flow/lfc_top/route.tcl``).

The new grid was first tried on the database of run 4, by building it with
pdngen on that database and running the drop analysis with sign-off's layer
resistances and the instance powers of run lfc_top_signoff_2. These are
estimates on an old placement, not sign-off figures:

=====================================  ==============
Grid on the run 4 database             VDD worst drop
=====================================  ==============
Run 4 as built (sign-off)              10.16%
M8, M9 2 um at 6 um, 3 points a pad    2.01%
The same, 9 points a pad               1.96%
M8 at 12 um, four-row stacks           2.29%
M8 at 6 um, four-row stacks in cross   2.07%
=====================================  ==============

The worst point in every trial was a row of clock buffers beside the north
descriptor macro's north-east corner. The partitions' pins read 8.4 to 9.2 mV.

Run 6: dense M8
---------------

With the dense M8, the tree stage ended with hold met (+14.8 ps, 8,461 hold
buffers, 6.03%) and registers from 367.6 to 469.7 ps. The detailed router did
not converge::

    Number of violations = 82758, 87626, 31107, 16995, 14762, ..., 3919, 7494, 6852, 7279, 7280

and was stopped at 7,280. None of them touched a supply net or a macro, and
none lay at the macros' pin edges or the die's edges. All lay in the vertical
arm, most where it meets the north edge of the horizontal arm (2,800 in the
40 x 20 um there). The stacks from the cross's M5 straps up to the dense M8
close about a fifth of the M6 tracks in the arm.

Run 7: four-row stacks in the cross
-----------------------------------

With the cross's stacks cut to four rows, placement changed, and the tree
stage's hold repair found no room in the rows after 757 buffers::

    [WARNING RSZ-9913] No room was found in the rows for more hold cells.
    flow: cts hold WNS -150.5 ps, TNS -347641.4 ps

The routing stage then stopped in detailed placement, 39 sites short, after
the scan enable's split had added 116 buffers. Hold repair at the tree stage
is the first to run out of room in the port channels, where the beat slots'
hold buffers must stand, and small changes of placement decide it.

Run 8: M8 as in run 5, rows inset
---------------------------------

With M8 back at 1.6 um every 21.6 um and full stacks, and the wide M9 kept,
the tree stage again ran out of room (1,559 hold buffers, hold -126.7 ps), and
the run was stopped. The one change left that takes room is the inset of the
rows, which took two of the 40 rows of each port channel, where the beat
slots' hold buffers stand. Run 9 gives the rows back and keeps the cluster
pins off the straps by leaving out the strap positions in pin placement. Its
tree stage met hold (+7.7 ps, 8,774 hold buffers, 6.12%) and setup
(+42.7 ps).

The dense M8 waits for the top's gated registers to be clocked earlier, which
cuts the beat slots' hold buffers, and for a placement that keeps room for
them.
