lfc_top routing run 10: gate trees by script, 1,464 router violations
=====================================================================

Run 10 is the flow at commit a7f896b, the first with the clock gates' trees
built by the clock-tree script. The same commit was built again from a clean
checkout by ``make signoff``, and its router gave the same violation count at
every iteration, since every top stage runs at eight threads.

Clock stage
-----------

::

    cts: top registers from 359.1 to 410.1 ps at SS
    cts: macros' clock pins from 383.0 to 384.2 ps at SS
    cts: taps at the slow corner from 179.1 to 181.4 ps
    cts: 4832 hold buffers, 357.7 um2, 3.50% of 10234 um2 of cells
    flow: cts setup WNS 28.3 ps, TNS 0.0 ps
    flow: cts hold WNS 13.7 ps, TNS 0.0 ps

=====================================  ==============  ==============
Figure (placement estimate)            Clock run 27    Clock run 28
=====================================  ==============  ==============
Top registers at SS                    about 368-470   359.1-410.1 ps
Hold buffers                           8,774, 6.12%    4,832, 3.50%
Setup and hold after the stage         +42.7, +7.7     +28.3, +13.7
=====================================  ==============  ==============

With the partitions' registers at about 341 ps, the spread across both
levels comes to about 70 ps on this estimate, against about 130 ps before.

Routing
-------

Global routing had no overflow, and after repair on the global routes setup
was -23.8 ps and hold +1.8 ps. The detailed router oscillated and stopped at
its time limit::

    Number of violations = 50466, 16411, 4024, 2733, 1728, 1832, 773, 1464, 1464
    route: 1464 router violations

=======================================  =====
Where                                     Count
=======================================  =====
M4 at the 128x64 macros' pin edges        522
Elsewhere in the vertical arm's west half  ~780
Elsewhere                                 ~160
=======================================  =====

Shorts are 371 of them, 144 between a macro input and VDD or VSS at the pin
edges, the rest between signal nets in the arm.

The faults at the pin edges come from the macro's abstract. In
``fakeregfile_128x64`` the M4 supply strips start 0.048 um from the pin edge,
0.024 um beyond the east end of the 0.024 um pins, and some pins lie level
with a strip. A wire or a V4 cut that reaches such a pin cannot keep the M4
spacing to the strip, so the router reports a short or an end-of-line fault
there however it connects. ``fakeregfile_64x64``, which the bank routes
cleanly, starts its strips at 0.096 um. The register file has no layout, so
these strips are in no GDS, and the kit's DRC deck cannot see them, but the
flow's extraction refuses the layout because of them.

The other faults lie where the partitions' east edge pins, the macros' pins
and the buses meet in the west half of the vertical arm, most of them north
of the horizontal arm beside the partition u_bank0.

The flow's extraction refuses this route, so the route stage saved it
untimed, the ECO round kept it unrepaired, and the top's Liberty views were
not written. Sign-off times it with its own extraction.

Routing run 11
--------------

Run 11 widened the vertical arm from 56 to 60 um (die 246.3 um wide), with
the macros still on the arm's centre line. The tree stage was as good (top
registers 362.6 to 418.6 ps, 5,082 hold buffers), but the wider arm
lengthened the paths across it, and global routing read setup -300.0 ps
(-23.8 ps after repair in run 10 against -290.1 ps here). The router left
1,292 violations. A first try that also moved the macros 2 um east stopped
in placement, because a tap column then fell under the macros' pin-side
density blockage. The arm stays at 56 um.

Trials on the router
--------------------

Two trials looked for a router setting that closes the arm, and neither was
kept:

* The 935 nets named in run 10's 1,464 violations were unrouted and routed
  again on run 10's database (lfc_top_reroute_1). The router oscillated as
  before (``21532, 5469, 3841, 3573, 2517, 3050, 1321, 1978``) and was
  stopped.
* Off-track spreading (``-spread_off_track``) gave the same counts as run 10
  at each of the first five iterations (``50466, 16411, 4024, 2733, 1728``), so
  it changes nothing here (lfc_top_route_12), and it was stopped.

Routing run 13
--------------

Run 13 (commit 0730a76) kept the 56 um arm and put M8 every 10.8 um, with
stacks of four rows of cuts in the cross and eight into the partitions. The
stacks of four rows close fewer M6 tracks than the full stacks under M8 every
21.6 um did::

    cts: 4846 hold buffers, 365.8 um2, 3.58% of 10214 um2 of cells
    flow: repaired_route setup WNS -35.6 ps, TNS -35.6 ps
    flow: repaired_route hold WNS 12.3 ps, TNS 0.0 ps
    Number of violations = 48721, 19944, 3206, 2102, 1581, 665, 1229, 540, 1043, 1043

=====================  ==========  ==========
Figure                 Run 10      Run 13
=====================  ==========  ==========
Router violations      1,464       1,043
of them on M4          687         609
LVS shorts (sign-off)  175         78
Drop, VDD and VSS      2.93/2.72%  1.97/2.06%
=====================  ==========  ==========

Most of the M4 violations are still at the 128x64 macros' pins. The sign-off
figures of run 13 are in ``runs/lfc_top_signoff_5.rst``.
