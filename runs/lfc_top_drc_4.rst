Whole-die DRC: the flow's deck over every tile of the bank and the top
=======================================================================

Runs lfc_bank_drc_2 and lfc_top_drc_4 (``make drc-whole``), with the
fourth sign-off draw on the same top layout, lfc_top_drc_3.

Why
---

Sign-off's DRC check runs the flow's KLayout deck on 36 of a die's 10 um
windows or a fifth of them, whichever is more: 130 of the top's 650. It has
no setting for the whole die, so ``drc.whole_layout`` stands in
``signoff/pending`` as a ``tool:`` row. The deck run whole on the bank's GDS
stalled on one front-end rule and was stopped after 72 minutes
(``runs/lfc_bank_drc_1.rst``), and until now what stood in for the rest of
the top's die was the router's own rule check.

Method
------

``scripts/drc_whole.py`` (run by ``make drc-whole``) cuts the die into
square tiles of 20 um, each with a halo of 2 um. For each tile it clips the
GDS to the tile and its halo, flattens the clip, writes it as a GDS and runs
the flow's deck on it unchanged::

    klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc \
        -rd in_gds=TILE.gds -rd report_file=TILE.lyrdb

A macro that has no layout in the GDS, a black box such as the kit's register
files, is drawn as the pin shapes of its LEF, as sign-off takes it. Each
tile runs on one core (``taskset``), with as many tiles side by side as
``DRC_JOBS`` says. A marker is kept when it touches the tile's own square,
so that the cut edges in the halo are not counted, and a marker that two
tiles share is counted once. A tile that does not run, or whose report
cannot be read, fails the check.

The deck's distances are at most 1.2 um, except ACTIVE.LUP.1 (a tap within
30 um of each device) and the maximum width of M8 and M9 (2 um). On a clip,
ACTIVE.LUP.1 can only find more markers than on the whole die, since taps
beyond the halo are cut away, never fewer. A marker of any rule whose shapes
reach further than the halo into a neighbouring tile is judged on the part
that the tile holds.

A rule counts as the design's own unless one of two lists holds it:

* the rules that the stock flow's own example block breaks: the flow's
  ``gcd`` design for the kit, built by ``make drc-whole`` with the flow's
  own configuration and checked by the same script (7 rules: GATE.S.1,
  LIG.S.4-5, M1.S.2, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2);
* the rules of the markers of a sign-off DRC draw that passed on a sample
  of the same design's windows (its ``drc/violations.txt``), that is,
  rules that sign-off judged a stock block's.

Three faults were found and fixed in the script on the way. The
deck reads its report path from the GDS's folder, so the paths are made
whole. And the first, hierarchical, version counted each marker inside a
cell once for the cell, since a hierarchical report names only one of the
cell's placements: on the bank it counted 84 LIG.S.4-5 markers on the whole
die, where sign-off counted 2,167 on 36 windows. Flattening each tile fixed
that, and made the slowest bank tile faster (634 s against 779 s). The
third is told under lfc_top_drc_4 below: without the black boxes' pins, the
grid's via landings on them stood alone.

The check fails on a bad input
------------------------------

``make drc-whole DRC_INJECT=1`` adds one M2 rectangle 10 nm wide in the
middle of the first tile, against the deck's 18 nm (M2.W.1). On the bank's
first tile, with the bank's whole-die result as the list of rules already
judged, the run failed on it::

    drc_whole: rule M2.W.1 1 markers (OWN)
    drc_whole: 1 tiles, 0 failed, 1542 markers, 1 in 1 rules beyond the stock block's, 286 s
    drc_whole: FAIL

Without the rectangle the same tile gave 1,541 markers, all in rules judged
before.

The layouts
-----------

Both GDS files were rebuilt from commit d7de39f, whose flow is release
1.1's (commit ef2e290), with ``make bank-route bank-gds bank-handoff
top-route top-gds`` at four threads.

* lfc_bank: sign-off's DRC and LVS (``--only drc,lvs``, run lfc_bank_drc_3) passed on it with
  17,677 markers in 8 rules that stock blocks break, the count of release
  1.1's bank.
* lfc_top: routing run 19 came out with the figures of routing run 17
  (release 1.0): 0 router violations, +12.0 ps setup and +10.4 ps hold on
  the router's extraction; the detailed router's passes on nets at their
  slew or load limit ended on the router's wall-clock budget, as in run 17
  and not as in run 18 (``tools/README.rst``). Its ECO round, lfc_top_eco_25,
  gave the figures of the trial round lfc_top_eco_23 on run 17: 11 output
  port buffers sized up, 621 buffers on the scan enable, 970 nets routed
  again, 0 router violations, +10.9 ps setup and +10.3 ps hold, and no pin
  over the slew limit with ``scan_en`` free. So this layout is release
  1.1's flow on release 1.0's route, not release 1.1's own layout, which
  this session could not rebuild exactly. It was not signed off whole.

lfc_top_drc_3: a fourth sign-off draw
-------------------------------------

``signoff run signoff/lfc_top.toml --only drc --seed 5 -j 4`` on the rebuilt
top passed in 3,442 s::

    PASS  drc          3 of 3 items passed, 3442 s
            note: the deck ran on 130 of the die's 650 windows; --seed draws others
            note: 101944 markers lie in 14 rules that stock blocks break too, and are not judged

Its markers lie in GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4,
M4.S.5, M5.S.5, V0.S.1, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and
V7.M8.AUX.2.

lfc_bank_drc_2: the bank's whole die
------------------------------------

``make drc-whole DRC_GDS=build/lfc_bank/final.gds DRC_JOBS=2`` ran the 25
tiles in 4,386 s on two cores (tiles took 62 s to 822 s, 348 s on average),
and found 39,813 markers in 9 rules:

============  =======  ==========================================
Rule          Markers  Held by
============  =======  ==========================================
LIG.LISD.S.7        4  lfc_top_drc_3's draw
LIG.S.4-5       3,740  gcd, the bank's sign-off draw
M1.S.2          3,773  gcd, the bank's sign-off draw
M4.S.3             44  the bank's sign-off draw
M4.S.4             30  the bank's sign-off draw
M4.S.5          1,684  the bank's sign-off draw
V0.S.1             67  the bank's sign-off draw
V2.M3.AUX.2     8,492  gcd, the bank's sign-off draw
V4.M5.AUX.2    21,979  gcd, the bank's sign-off draw
============  =======  ==========================================

Judged against the stock block and the bank's own sign-off draw alone, the
run failed on the 4 LIG.LISD.S.7 markers, which sign-off's 36 windows of the
bank did not reach. All four lie inside one TIELOx1_ASAP7_75t_L at
(72.846, 9.72) um, in the kit's own cell layout, and the top's passing draw
lfc_top_drc_3 holds 316 markers of that rule, also inside the kit's tie
cells (TIEHIx1_ASAP7_75t_L at (113.4, 206.82) um and others). With that
draw's list added, the bank's whole die passed with no marker beyond a
stock block's.

This run came before the script drew black boxes: the bank's nine
``fakeregfile_64x64`` stood empty in it, so wires against their pins were not
judged here. The top's run below drew them, in all four copies of the bank.

lfc_top_drc_4: the top's whole die
----------------------------------

A run of the hierarchical first version on the top was stopped after about
50 minutes, once the bank had shown that version's undercount, and its
tiles were discarded.

First run, without the black boxes' pins: ``make drc-whole DRC_JOBS=9``
ran the 169 tiles in 8,299 s on nine cores and found 432,550 markers in 15
rules. Against the stock block and lfc_top_drc_3's list, one rule was left:
1,408 M4.W.3 markers ("M4 vertical width may not be an even integer
multiple of its minimum width"). All lay inside the two
``fakeregfile_128x64`` outlines, on the grid's ``VIA_VIA45_1_7_58_58``
arrays, whose M4 landing is 408 nm by 96 nm. The macro is a black box with
an empty cell in the GDS, so each landing stood alone, and its two 96 nm
edges faced each other under 481 nm. Sign-off draws a black box as its LEF
pins; there each landing lies on a supply strip 8.26 um long, and its draw
found no M4.W.3 though its windows covered the macros (2,104 V4.M5.AUX.2
markers of lfc_top_drc_3 lie inside their outlines).

The script was changed to draw black boxes as their LEF pins (commit
b079b6e), and the 84 tiles whose tile and halo touch one of the 38 black
boxes (the 2 descriptor macros and the 36 register files of the four banks)
were run again, with the other 85 tiles' results kept
(``make drc-whole DRC_JOBS=14 DRC_RESUME=1`` after removing those 84
results; no black box lies in the others, so the pins change nothing there).
The 84 tiles took 2,359 s on 14 cores. The whole die then holds 431,780
markers in 16 rules::

    drc_whole: rule GATE.S.1 396 markers (stock)
    drc_whole: rule LIG.LISD.S.7 660 markers (stock)
    drc_whole: rule LIG.S.4-5 26128 markers (stock)
    drc_whole: rule M1.S.2 29501 markers (stock)
    drc_whole: rule M4.S.2 208 markers (OWN)
    drc_whole: rule M4.S.3 632 markers (stock)
    drc_whole: rule M4.S.4 182 markers (stock)
    drc_whole: rule M4.S.5 20642 markers (stock)
    drc_whole: rule M4.W.5 56 markers (OWN)
    drc_whole: rule M5.S.5 7010 markers (stock)
    drc_whole: rule V0.S.1 866 markers (stock)
    drc_whole: rule V2.M3.AUX.2 51470 markers (stock)
    drc_whole: rule V4.M5.AUX.2 127496 markers (stock)
    drc_whole: rule V5.M6.AUX.2 128385 markers (stock)
    drc_whole: rule V6.M7.AUX.2 624 markers (stock)
    drc_whole: rule V7.M8.AUX.2 37524 markers (stock)
    drc_whole: 169 tiles, 0 failed, 431780 markers, 264 in 2 rules beyond the stock block's, 2359 s
    drc_whole: FAIL

The check fails on 264 markers in two rules, M4.S.2 (40 nm between M4
shapes) and M4.W.5 (44 nm horizontal width of M4). All 264 lie inside the
two ``fakeregfile_128x64`` outlines, within 48 nm of their west edge. The
macro's LEF pins alone, drawn by the script's own LEF reader into an empty
cell and run through the same deck (``klayout -b -r`` as above, 9 s), give
104 M4.S.2 and 420 M4.W.5 markers: each signal pin is a 24 nm
square at the macro's edge, 24 nm from the supply strips. Moved to each
macro's place, (117.072, 177.12) and (117.072, 43.2) um, these markers
hold every one of the 264 in the top, to a tenth of a nanometre: all 208 M4.S.2 markers (104 for each macro), and the M4.W.5
markers of the 28 pins of each macro whose width no wire of the top adds
to. So no marker of the two rules comes from the top's own wires or cuts:
they are the kit's register file abstract drawn as metal. Sign-off checks
spacing and shorts to a black box's metal (its help on decks), and its
draws found neither rule.

So, read marker by marker, the top's whole die shows no marker of its own
wiring beyond a stock block's. The script of this run does not tell a black
box's own pin markers apart, and its verdict on this layout was FAIL as
printed above. The check was then changed to judge the markers inside a
black box one by one against its pins alone, and on these same tiles it
passes (lfc_top_drc_5, ``runs/lfc_top_drc_5.rst``).

What was not done
-----------------

The whole-die runs read the rebuilt layouts above, not release 1.1's top,
whose route this rebuild did not reproduce. The bank's own whole-die run
drew no black box. The comparison with the register file's pins alone was
a one-off script run beside the check, not part of it. The check depends on the
tiles' halo as described under Method. It judges a rule, not each marker,
against the lists: a new marker in a rule that stock blocks break is not
told apart. ``drc.whole_layout`` stays in ``signoff/pending``: sign-off's
own check still covers only a sample of the top's windows.
