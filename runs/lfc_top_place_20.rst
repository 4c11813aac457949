lfc_top placement 20: global placement without its kept buffers
================================================================

Global placement in its timing mode keeps the buffers that its own
``repair_design`` passes put in, and 12,501 of them stay in the top to the
end (``runs/lfc_top_cells_1.rst``). This trial placed the top once as the flow
does (a) and once with ``-keep_resize_below_overflow 0`` on
``global_placement`` (b), so that the timing passes only weight nets and the
buffering is left to the ``repair_design`` that follows. Both started from
the floorplan and power grid of routing run 17 (commit 0b751c8), in scratch
builds at four threads.

At placement:

====================================  ==============  ==============
Figure                                (a) flow         (b) no kept buffers
====================================  ==============  ==============
Top cells placed                      69,558          64,330
Placer's own buffer area              +55.97%         +0.00%
Buffers from the repair after it      3,253           12,239
Setup WNS at SS (estimate)            +59.0 ps        +50.1 ps
Trial global route, edges over        0               0
====================================  ==============  ==============

Variant (b) saved 5,228 cells, and was carried on through the tree and the
route stage. The flow's own figures there are those of routing run 17, the
same placement made at eight threads:

====================================  ==============  ==============
Figure                                Routing run 17  (b)
====================================  ==============  ==============
Hold buffers after the tree           5,488           6,251
Cell area after the tree              10,299 um2      9,948 um2
Global route at the route stage       19 edges over   9,769 edges over (18,743 tracks)
Setup after repair at global route    -30.9 ps        -150.4 ps
Router violations at the end          0               92,748
====================================  ==============  ==============

The route stage's global route reserves part of M2 to M5, which the
placement's trial route does not, and on (b) it overflowed along the arms,
so (b) was rejected at global route; its detailed route is shown only
because it had been started. The placer's kept buffers spread the cells
along the long delivery nets before legalization, where the later repair
puts the same buffers into a placement that has no room made for them.

A third placement (c) set the threshold to 0.3, so that only the timing
passes below 30% overflow would keep their buffers. It gave the flow's
placement exactly (69,558 cells, the same buffer area, and at the route
stage the same 19 edges over and -30.9 ps): all five timing passes still ran
as real ones, the first of them at 34.7% overflow. It was stopped at
detailed routing.

What was not run: a placement that keeps the placer's buffers on long nets
only, and (b) with a lower density target to make that room.
