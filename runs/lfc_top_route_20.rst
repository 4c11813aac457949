lfc_top routing runs 20 and 21: the route repeats without a wall-clock limit
===========================================================================

Up to commit ee0c56c the flow gave the detailed router a wall-clock limit,
1,500 s at the top and 3,000 s in the bank. In the last quarter of that
limit the router leaves out its passes on nets at their slew or load limit,
so the top's route depended on how fast the machine ran. Release 1.0's route
(routing run 17) and the rebuild of routing run 19 lost those passes, and
release 1.1's (routing run 18) kept them. The same inputs then gave +12.0 ps
and +14.9 ps of setup on the router's extraction (``tools/README.rst``).

Fix
---

Commit ee0c56c takes the limit off every detailed routing of both levels'
route and ECO stages and of the macro pin trial. Each call, and the routing
inside the repair on extracted wires, now ends on ``-droute_end_iter``
alone, at ``route_iterations`` (64, the router's default), which replaces
``route_time_limit`` in both levels' settings. Nothing else in the flow is
bound by time: no deadline is set, and the global route's early end goes
by gain.

Runs
----

Routing runs 20 and 21 ran the top's route stage of commit ee0c56c again,
side by side, each on its own copy of routing run 19's build folder, so
both started from the same clock tree database. Each ran at four threads::

    make -o <copy>/lfc_top/cts.odb top-route BUILD=<copy> TOOL_THREADS=4 TOP_THREADS=4

Every stage's checksum covers the level's settings file and the build
folder's path, so without ``-o`` make would have redone the top from its
floorplan. With it, make redid the route stage, its extraction and the ECO
round only (``flow: inputs of lfc_top route changed``). ``TOP_THREADS=4``
holds the extraction at four threads as well. Other jobs ran on the machine
at the same time (load about 14 on 15 cores).

Both runs came out the same:

* ``route.def``, ``route.v`` and the route database are identical byte for
  byte. The DEF has no date line.
* The flow's extraction (``route.spef``) is identical apart from its
  ``*DATE`` line, and so are the stage reports (``route.rpt``,
  ``route.hold.rpt``, ``route_shift.hold.rpt``, the congestion report and
  the empty violation report).
* The logs match line for line once the router's progress lines, which it
  prints every 60 s of wall time, the run time lines and the build folder's
  path are taken out (2,275 lines each).
* Neither log reports the passes on nets at their limits as cut short.

Against routing run 19 the log is the same up to the end of the first
detailed routing. Where run 19 stopped with 32 nets at their limits left,
runs 20 and 21 ran one more pass on them, and from there the wire length
differs (1,688,210 um against 1,688,232 um after the first detailed
routing).

=========================================  ===========  ===========  ===========
Figure                                     Run 19       Run 20       Run 21
=========================================  ===========  ===========  ===========
Router's limit                             1,500 s      none         none
Passes on nets at their limits             cut short    to the end   to the end
Router violations                          0            0            0
Setup WNS, router's extraction             +12.0 ps     +14.9 ps     +14.9 ps
Hold WNS, functional and shift             +10.4 ps     +10.3 ps     +10.3 ps
Wire length at the end of the stage        1,694,729    1,692,714    1,692,714
                                           um           um           um
Design area                                48,331 um2   48,291 um2   48,291 um2
First detailed routing                     1,301 s      1,487 s      1,483 s
All detailed routing in the stage          1,861 s      2,099 s      2,096 s
Route stage                                2,369 s      2,628 s      2,630 s
=========================================  ===========  ===========  ===========

Runs 20 and 21 give the figures of release 1.1's route (run 18), whose
database was not at hand, so it was not compared byte for byte. On this
loaded machine the first detailed routing ended 13 s short of the old
limit, and the stage took about 4 minutes longer than run 19's.

The ECO round
-------------

The ECO round of both runs failed at once. Commit 63881c8 changed the top's
ECO script and its make file while the routes ran, and the new script read
an environment variable (``LIBS_BUDGET``) that the make file loaded at the
start did not set. The round was then run again on both routes with commit
7228d2f, with ``-o`` on the route database, its extraction and the bank's
slow view, at four threads each.

Both rounds came out the same: ``eco.def``, ``eco.v``, the ECO database
and the top's abstract are identical byte for byte, and the logs line for
line as above. Each round took about 2,425 s, of which 2,295 s went to four
detailed routings. The first left 12 violations after 16 rounds, the
round's own reroute of the nets of the violations left needed two more
attempts, and the check then found 0::

    eco: 1169 nets rerouted
    eco: route attempt 2 on the 17 nets of the violations left
    eco: route attempt 3 on the 29 nets of the violations left
    eco: 0 router violations
    flow: eco setup WNS -31.4 ps, TNS -536.1 ps
    flow: eco hold WNS 10.1 ps, TNS 0.0 ps
    eco: eco slow setup WNS 3.1 ps
    eco: eco budget setup WNS -31.4 ps
    eco: eco 73 endpoints miss setup on the budget view
    eco: 8 pins over the slew limit with scan_en free

The worst setup of -31.4 ps is on the budget view, which the round of
commit 63881c8 times as a third corner. On the slow corner itself it is
+3.1 ps. The two rounds are not recorded as ECO runs of their own, since
their script is newer than the route's commit.

The bank
--------

The bank's first detailed routing took 35.5 s of its 3,000 s limit in run
19's build, and its other routing calls in the stage about a second each,
so it never came near the limit. Its route stage was run twice more in the
same way (``make -o <copy>/lfc_bank/cts.odb bank-route``, four threads), as
lfc_bank_route_6 and 7, in 60 s and 59 s. The first detailed routing took
31.5 s and 31.9 s. ``route.def``, ``route.v``, the route database, the
abstract and the router's SPEF are identical between the two and to run
19's build: 0 router violations, 144,059 um of wire, +7.0 ps setup and
-0.8 ps hold on the router's extraction, as before.

Not checked
-----------

* The route repeats at four threads on this machine. At another thread
  count it is expected to differ, and that was not run. The flow's own
  count for the top is eight (``TOP_THREADS``).
* Without a limit a route that does not close runs up to 64 iterations,
  and a restart on more tracks counts anew, so nothing bounds a stage's
  time. The ECO rounds above spent 2,295 s on routing, more than the old
  limit of a single call.
* The macro pin trial was not run again.
* Sign-off did not run on the new route.
* The settings files are among every stage's checksummed inputs, so the
  next build of each level redoes every stage once, though only the route
  and ECO stages read the changed value.
