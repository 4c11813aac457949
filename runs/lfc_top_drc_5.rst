Whole-die DRC: black box markers judged one by one
===================================================

Run lfc_top_drc_5 judges the 169 tiles of lfc_top_drc_4 again with the
changed check, and two runs over the register files' tiles show it failing
on a wire of the top's own beside a register file pin. All three read the
rebuilt top of ``runs/lfc_top_drc_4.rst``, the layout of routing run 19 and
ECO round lfc_top_eco_25.

Cause
-----

lfc_top_drc_4 failed on 264 markers, 208 in M4.S.2 and 56 in M4.W.5, all
inside the two ``fakeregfile_128x64`` outlines. Each was a marker of the
macro's LEF pins drawn alone, so none came from the top's wiring. The check
judged rules against its lists, not markers, and could not tell them apart.

Change
------

``make drc-whole`` (commits d8e9b69 and ba8f734) now draws the LEF pins of
every black box macro alone, once for each orientation in which the die
places it, and runs the same deck on that drawing. The result is kept in
the output folder and used again while the pins, the orientation, the deck
and the script stay the same. A marker that lies inside a placement's
outline, in a rule that the pins alone break, passes only if the pins alone
give a marker of the same rule whose box, moved to the placement, is within
1 nm of it. Such markers are counted and listed with their reason in
``black_box_markers.txt`` and in the log. Any other marker of those rules
inside the outline counts as the top's own and fails the check, whatever
the rule lists hold. Markers outside every outline, and markers inside one
in rules that the pins alone do not break, are judged by rule as before.

The deck's grid section is off, so none of its rules depends on where a
shape lies, and the pins are drawn at the origin and moved to each
placement. The pins alone gave, in 9 s to 13 s each:

==================  ============  ====================================
Macro               Orientation   Markers of the pins alone
==================  ============  ====================================
fakeregfile_128x64  N             104 M4.S.2, 185 M4.S.3, 420 M4.W.5
fakeregfile_64x64   N, S, FN, FS  416 M4.W.5 in each
==================  ============  ====================================

The signal pins are 24 nm squares at the west edge, 24 nm from the west
ends of the supply strips, which gives the spacing and tip-to-tip markers.

The check fails on a bad input
------------------------------

``make drc-whole DRC_INJECT=macro`` adds an M4 wire of the top's own, 200 nm
by 24 nm, 30 nm east of the first register file pin that has room beside
it. ``DRC_TILES_OVER=fakeregfile_128x64`` runs only the 10 tiles whose tile
and halo touch a ``fakeregfile_128x64``. Both runs used the stock block's
rules and lfc_top_drc_3's list, with ``DRC_JOBS=2`` each on cores of their
own, side by side:

==================  ===========  =======  ==========================  =======
Run                 Markers      Verdict  Of the top's own            Time
==================  ===========  =======  ==========================  =======
without the wire    43,679       PASS     none                        1,984 s
with the wire       43,681       FAIL     2 M4.S.2 (both wire edges)  1,984 s
==================  ===========  =======  ==========================  =======

::

    drc_whole: injected M4 wire (117.126,60.288;117.326,60.312) beside the pin (117.072,60.288;117.096,60.312) of fakeregfile_128x64 N at (117.072, 43.200)
    drc_whole: rule M4.S.2 210 markers (208 the black boxes' own, 2 OWN)
    drc_whole: OWN M4.S.2 at 117.1260 60.2880 117.1260 60.3120 inside fakeregfile_128x64 N at (117.072, 43.200), not given by its pins alone
    drc_whole: OWN M4.S.2 at 117.0960 60.2880 117.0960 60.3120 inside fakeregfile_128x64 N at (117.072, 43.200), not given by its pins alone
    drc_whole: FAIL

The old check failed on these tiles with or without the wire, since
M4.S.2 is on none of its lists. Now the same rule passes on the 208 markers
of the pins and fails on the 2 of the wire. The 10 tiles without the wire gave exactly the
markers of the same tiles in lfc_top_drc_4.

lfc_top_drc_5: the top's whole die judged again
-----------------------------------------------

The tile results of lfc_top_drc_4 hold every marker's box, so a copy of
them was judged with ``DRC_RESUME=1`` and no tile was run again
(``DRC_JOBS=4``, 47 s with the pins alone drawn afresh), against the same
lists as lfc_top_drc_4: the stock block's rules and lfc_top_drc_3's
``drc/violations.txt``::

    drc_whole: 208 markers: the kit's own abstract of macro fakeregfile_128x64, orientation N, rule M4.S.2
    drc_whole: 370 markers: the kit's own abstract of macro fakeregfile_128x64, orientation N, rule M4.S.3
    drc_whole: 56 markers: the kit's own abstract of macro fakeregfile_128x64, orientation N, rule M4.W.5
    drc_whole: judged by rule, inside black boxes in rules that their pins alone do not break: M4.S.4 4, M5.S.5 42, V4.M5.AUX.2 24556, V5.M6.AUX.2 21738, V6.M7.AUX.2 596, V7.M8.AUX.2 19656
    drc_whole: 169 tiles, 0 failed, 431780 markers, 634 of the black boxes' own pins, 0 in 0 rules of the design's own (0 inside black boxes), 28 s
    drc_whole: PASS

=====================================  ================  ================
Figure                                 lfc_top_drc_4     lfc_top_drc_5
=====================================  ================  ================
Markers on the die                     431,780           431,780
Held by the register file's own pins   not judged        634
M4.S.2 / M4.S.3 / M4.W.5 of the pins   208 / - / 56      208 / 370 / 56
Of the top's own                       264               0
Verdict                                FAIL              PASS
=====================================  ================  ================

Every marker of the three rules inside the two ``fakeregfile_128x64``
outlines is a marker of the pins alone: all 104 M4.S.2 and all 185 M4.S.3
of each macro, and 56 of the M4.W.5, the rest being covered by the top's
wires on the pins. The 370 M4.S.3 markers passed before only because
lfc_top_drc_3's list holds the rule. No marker inside the 36
``fakeregfile_64x64`` lies in M4.W.5, the one rule their pins alone break.

In sign-off
-----------

``make signoff`` now runs ``make drc-whole`` as the step ``top_drc_whole``
on the top GDS that the same run built, beside the top's sign-off, on
``DRC_JOBS`` cores (6 by default) pinned from ``DRC_FIRST_CORE`` (by default
``SIGNOFF_CORES``, since sign-off's own jobs are not pinned). The tiles run
first without a verdict. When the top's sign-off has ended, the tiles are
judged against that run's own ``drc/violations.txt``, since sign-off empties
its folder when it starts. If the top's sign-off did not pass, the step is
not judged and fails. The tiles of lfc_top_drc_4 add up to 66,899 s on one
core, about 3.1 hours on six, against 2 hours 41 minutes for the top's
sign-off in release 1.1. The step's order and its failure paths were run
with stand-ins for sign-off and make; a whole ``make signoff`` with it was
not run.

What was not done, and weaknesses
---------------------------------

* The whole die was not run again. lfc_top_drc_5 reuses the tile results of
  lfc_top_drc_4 on the rebuilt layout, not on release 1.1's top.
* Inside an outline, markers in rules that the pins alone do not break are
  judged by rule, as on the rest of the die: 66,592 markers of six rules on
  the lists above, among them 4 M4.S.4 from the top's wires near the
  register file pins. A wire of the top's own inside a register file that
  breaks such a rule is not told apart from a stock block's.
* A shape of the top's own that gives exactly a marker of the pins alone
  (same rule and the same edges within 1 nm) passes with it.
* Drawing the pins at the origin depends on the deck's grid section staying
  off. With it on, the pins would have to be drawn at each placement's grid
  phase.
* A marker of the pins cut by a tile's halo would differ from the pins
  alone and fail the check. None was seen.
