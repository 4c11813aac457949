lfc_top ECO 26: the top's side of every partition port closed to its budget
============================================================================

Release 1.1's flat check (lfc_top_flat_8) missed 39 maximum output budgets
of ``out_*`` at SS, worst ``u_bank3/out_port[1]`` at 788.7 ps against
650 ps. This record covers the budgets' derivation from the floorplan and a
trial ECO round that closes the top's side of every port to its budget on
the routed database, run on routing run 19 (the rebuild of release 1.1's
flow at commit d7de39f, whose ECO round lfc_top_eco_25 gave the figures of
release 1.0's layout). The trial ran by hand in a scratch build at four
threads, from the flow of commits 088877a and 63881c8 before they landed.

Budgets from the floorplan
--------------------------

Flat timing of lfc_top_eco_25's layout (functional mode, SS, the flow's
extraction of both levels, which matches sign-off's) missed 48 budgets, the
same class as release 1.0::

    flat: budget u_bank1 MY worst output/max {out_* sr_* ev_*} out_port[1] 794.1 ps against 650.0 ps, margin -144.1 ps
    flat: budget u_bank3 R180 worst output/max {out_* sr_* ev_*} out_port[1] 789.6 ps against 650.0 ps, margin -139.6 ps
    flat: 5624 port budgets checked, 48 missed, 68 ports left out of func

The worst path of each class and placement was traced to the cells'
places. Every bank's ``out_*`` pins lie 205 to 207 um from the register
centre of the delivery port at the far end of the vertical arm (``u_bank0``
to port 3, ``u_bank1`` to port 2, ``u_bank2`` to port 1, ``u_bank3`` to port
0), because each bank feeds all four delivery ports. The longest segment is
therefore the same in all four placements, not only in ``u_bank2`` and
``u_bank3``. The worst path splits as follows::

    u_bank3 pin to the delivery port's first select gate   384.8 ps   BUFx2 repeaters, an OR3 and an inverter, 184 um
    AO32x1, AO221x1, OR2x2, AO32x1                         302.5 ps   122.1 and 93.9 ps in the two x1 cells
    hold buffer at the delivery register's D pin           63.0 ps

Well-sized repeater stages of the same layout (``BUFx5`` to ``BUFx16f`` over
50 to 59 um) took 0.77 to 0.85 ps/um. With that wire delay and two-strength
select gates the top's side of ``out_*`` comes to about 543 ps, so the
650 ps budget holds with about 100 ps to spare, and the partition's side
(146 to 159 ps of its 320 ps) fits too. The specification's Timing budgets
now gives this derivation for every class. No budget moves: ``sq_*`` is at
its limit on both sides (799 ps of 800 on the top's, and the bank registers
the pins), and every other class leaves the top 100 ps or more. The
constraints and the bank are unchanged.

Why trial 1 moved other ports
-----------------------------

Trial 1 of ``runs/lfc_top_budgets_2.rst`` raised the ``out_*`` budget to
800 ps and lost ``u_bank1/sr_chan[0]`` (671.6 ps), ``sr_chan[1]`` (661.7 ps)
and ``u_bank3/done_valid[1]`` (603.7 ps). Those classes have long segments
too: ``sr_*`` of the east banks run 175 to 192 um to the far snoop channel,
and ``done_*`` come from the release lanes of the far delivery port, up to
201 um away. On the real views their flat slack is hundreds of picoseconds,
because the bank's side of them is short, so the top's timing-driven
placement and repair give them no weight. Trial 1 rebuilt the top from the
floorplan on a new bank's views, its global route overflowed 101 gcell
edges where routing run 17 had 19, and nothing held those paths to their
budgets, so they landed 4 to 22 ps over. The cause is the same as that of
the ``out_*`` misses: the flow does not see the budgets. That trial's layout
was not kept, so its paths could not be traced cell by cell, and the skew
figure across both levels (103.6 ps against 100 ps) was not traced.

The ECO round
-------------

The top's ECO round now times a third corner, ``budget``: the slow
libraries with the bank's budget view (``scripts/budget_view.py``, mean
latency 161 ps, the flat check's mean flop latency less the tap at the
bank's clock pin in all four placements). It takes the hold buffers off the
ends of the paths that miss their budget, then repairs setup over all three
corners with area priced at 30% per percent of period and threshold swaps
allowed, then hold. Unchanged cells stay locked and only the touched nets
are routed again.

The first start used the budget view as release 1.1 left it, with each
table shifted by its first entry. At the top's load the ``out_port[0]`` arc
then read 559 ps against its floor of 481 ps, since the load was counted
twice: 856 endpoints missed, against 48 in the flat check. The view now
raises each entry to the floor (commit 088877a). Setup repair at the flow's
default area price sized 26 cells and stopped at -132 ps, so the round
prices area low while it repairs (``eco_area_per_period``).

=======================================  ==================  ==================
Figure                                   lfc_top_eco_25      lfc_top_eco_26
=======================================  ==================  ==================
Budget view, worst setup at start        not timed           -177.7 ps
Budget view, endpoints missing           not timed           524
Hold buffers taken off shared ends       none                359
Setup repair on the budget corner        none                190 cells resized (113 up, 77 Vt), -1.7 ps
Hold repair                              none                27 buffers (no end missed)
Nets routed again                        970                 1,302
Router violations                        0                   2, then 0 (see below)
=======================================  ==================  ==================

The ECO route left two shorts on M6 and M7 at (126, 210) um, where the
delivery ports' wires crowd north of the arm, and ended with::

    [WARNING DRT-9910] 2 violations are left after 11 rounds; this call does not close the route.

The round now routes the nets of any violation left again from scratch, up
to three times. Run on the saved database, the second attempt rerouted the
4 nets in 164 s and left 0 violations.

Flat check (lfc_top_flat_9)
---------------------------

Flat timing of both levels on the trial's layout before the second route
attempt (the flow's extraction of its DEF, the bank's as in release 1.1's
layout), all four sessions::

    func SS   setup +5.7 ps      hold +35.8 ps   0 of 5,624 budgets missed, PASS
    func FF   setup +194.1 ps    hold +6.3 ps    0 missed, PASS
    shift SS  setup +5,450.8 ps  hold +35.8 ps   0 of 5,752 missed, PASS
    shift FF  setup +5,658.8 ps  hold +6.3 ps    0 missed, PASS

The least margins on the maximum budgets at SS are 27.1 ps on ``out_*``
(``u_bank0/out_data[226]``, 622.9 ps), 3.8 ps on ``done_*``
(``u_bank2/done_valid[1]``, 596.2 ps) and 21.0 ps on ``sq_*``. Skew across
both levels was 79.2 ps at SS.

What failed or went unchecked
-----------------------------

* The trial's log was overwritten by the second route attempt's run, so
  the figures above are those printed while it ran. The flat check ran on
  the layout with the two shorts, before the reroute of their 4 nets.
* The trial was not signed off. The routed database with the reroute was
  not timed again, nor checked for slew with ``scan_en`` free.
* The budget view's setup at start read 33 ps worse than the flat check on
  the same path, as it counts the partition's whole share from its clock pin
  and gives no credit for the clock path that both ends share. The repair
  therefore aims a little beyond the budget.
* ``done_*`` kept only 3.8 ps on ``u_bank2/done_valid[1]``, which the round
  leaves as it is, since it aims at a 2 ps setup margin on the budget view.

The round as committed, on routing run 20
-----------------------------------------

The committed round (commit 7228d2f's flow) ran on routing runs 20 and 21,
the top's route without the router's wall-clock limit, twice side by side
at four threads (lfc_top_eco_27, ``runs/lfc_top_route_20.rst``). Both
copies gave the same database, netlist and abstract byte for byte::

    eco: eco_start budget setup WNS -172.6 ps
    eco: eco_start 518 endpoints miss setup on the budget view
    eco: 354 hold buffers taken off the ends of 518 budget misses
    [INFO RSZ-0051] Resized 171 instances: 102 up, 0 up match, 0 down, 69 VT
    eco: 1169 nets rerouted
    eco: route attempt 2 on the 17 nets of the violations left
    eco: route attempt 3 on the 29 nets of the violations left
    eco: 0 router violations
    eco: eco slow setup WNS 3.1 ps
    eco: eco budget setup WNS -31.4 ps
    eco: eco fast hold WNS 10.1 ps
    eco: eco 73 endpoints miss setup on the budget view
    eco: 8 pins over the slew limit with scan_en free

The first ECO route left 12 violations after 1,136 s, the second attempt
26, and the third began at 1,568 and closed at 0. The round took about
2,425 s, 2,295 s of it routing. On the routed wires the budget view reads
73 ends over their budget, by up to 31.4 ps, 56 of them at delivery output
registers. The flat check on the same layout (lfc_top_flat_10, the flow's
extraction of its DEF and the bank of routing run 19's build) passed in all
four sessions with no budget missed::

    func SS   setup +20.0 ps     hold +36.2 ps   0 of 5,624 budgets missed, PASS
    func FF   setup +199.7 ps    hold +4.0 ps    0 missed, PASS
    shift SS  setup +5,451.3 ps  hold +36.2 ps   0 of 5,752 missed, PASS
    shift FF  setup +5,662.4 ps  hold +4.0 ps    0 missed, PASS

The least margins at SS are 2.0 ps on ``u_bank2``'s ``done_*`` inputs,
20.9 ps on ``out_*`` and 39.3 ps on ``sq_*``. The budget view is therefore
about 33 ps stricter than the flat check on these paths, as on run 19.

A threshold swap on the routed round was tried on a copy (lfc_top_eco_28,
not in the flow): ``repair_timing -setup -sequence vt_swap
-match_cell_footprint -skip_cell_moves`` on the three corners, timed on the
round's own extraction, swapped 95 cells with no cell moved and took the
budget view from -31.4 ps on 73 ends to -3.1 ps on one, with setup at SS
(+3.1 ps) and hold at FF (+10.1 ps) unchanged. Since the flat check passes
without it, the flow was left as it is.

Slew after the routed round, and threshold swaps (lfc_top_eco_30)
-----------------------------------------------------------------

The first clean-checkout run of this flow (commit 2fc5484, lfc_top_signoff_13
in ``runs/release_3.rst``) rebuilt the same layout byte for byte, and
sign-off's electrical check failed on one pin in both modes::

    FAIL  electrical   11 of 13 items passed, 1960 s
            fail slew/func/SS: 1 pins over; worst rebuffer11665/A 0.3246 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst rebuffer11665/A 0.3246 ns (at most 0.32)

The pin is a load of ``net11663``, which a ``BUFx3_ASAP7_75t_R`` at (84, 144)
um drives to two buffers at (101, 99) and (100, 171) um over 44.7 fF of
wire. The round's own checks timed slew on placement estimates before the
route and, after it, only with ``scan_en`` free (8 pins over, the seven
scan enable pins known since release 1.1 and this one), so the round did
not stop on it. On the router's extraction the pin read 339.8 ps.

Swapping the driver to ``BUFx3_ASAP7_75t_SL`` keeps its footprint and pins,
so the wires stay. On a copy of the round's database, a script that runs
the block committed as the round's last step (commit 11af432) swapped the
drivers of pins over the slew limit with ``scan_en`` held and free (2
cells) and then thresholds alone on paths over their budget (95 cells)::

    eco: 2 drivers of pins over the slew limit swapped to the fastest threshold
    eco: eco_routed budget setup WNS -31.4 ps
    eco: 95 cells swapped to a faster threshold on paths over their budget
    test: slew at rebuffer11665/A 278.404480
    eco: test_after slow setup WNS 3.1 ps
    eco: test_after budget setup WNS -3.1 ps
    eco: test_after fast hold WNS 10.1 ps
    eco: test_after 1 endpoints miss setup on the budget view
    test: 0 pins over the slew limit with scan_en free

The release run's ``build/`` was copied, the swapped database's DEF and
netlist put in as the top's final ones and streamed to GDS again, and
sign-off ran on the copy with ``--only electrical,slack`` (lfc_top_signoff_14)::

    PASS  electrical   13 of 13 items passed, 1592 s
    PASS  slack        36 of 36 items passed, 1595 s
    figures: period_ns=1 setup_slack_ns=0.018399 hold_slack_ns=0.004061

With ``--only routing,lvs`` on the same copy (lfc_top_signoff_15) the
routing check passed 6 of 6 with 0 router violations and LVS 7 of 7, so the
swaps left the wiring whole. The other checks were not run on the copy.
