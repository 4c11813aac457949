Release 1.2: make signoff from a clean checkout of commit f9bb8b0
=================================================================

Release 1.2 is commit f9bb8b0. It differs from the first release 1.2 run
(commit 2fc5484, ``runs/release_3.rst``) in one step of the top's ECO round:
after the ECO route, the drivers of pins over the slew limit and the cells of
paths over their partition budget are swapped to a faster threshold, with no
cell moved and no wire routed again (commit 11af432,
``runs/lfc_top_eco_26.rst``). The commits after 11af432 change records and
documents only. The RTL, the constraints and the partition budgets are those
of release 1.1.

Commands
--------

::

    git clone <this repository> src && cd src     # commit f9bb8b0
    SIGNOFF_CORES=6 DRC_JOBS=9 make signoff       # scripts/signoff.sh

The clone stood in a scratch folder with ``build/`` inside it, and nothing of
an earlier build. The run began at 14:10 UTC on 2026-12-22 and nothing else
ran on the machine until the top's build had ended. Sign-off ran with six
jobs, and the whole-die DRC on nine cores of its own (cores 6 to 14), so
that the run ended within the 15 cores. The top's stages ran at the flow's
eight threads. Two earlier starts of the same command in the same folder,
at the default four sign-off cores and then at eight, were stopped within
six minutes, during the top's build, to change the core counts so that the
run would end within the session; nothing of them was kept (the clone was
made again). ``signoff run --release`` on the bank ran on a copy of the
build beside the run's top sign-off, at three jobs.

Steps
-----

======================  ======  ========  ==============================================
Step                    Result  Seconds   What it ran
======================  ======  ========  ==============================================
tools                   pass    0         the tools' presence
bank_build              pass    72        ``make bank-route bank-gds bank-handoff``
bank_signoff            pass    2,318     whole sign-off of lfc_bank, ``--record``
top_build               pass    2,318     ``make top-route top-gds``
top_handoff             pass    72        the top's views on the flow's extraction
bank_scan_shift         pass    1         8 chains of the bank shift
top_scan_shift          pass    3         48 chains of the top shift
xcheck                  pass    0         no control output unknown after reset
top_signoff             pass    4,623     whole sign-off of lfc_top, ``--record``
handoff                 pass    13        ``make handoff``
flat_timing             pass    26        ``make -k flat-timing``, four sessions
targets                 pass    4         18 of 18 targets
top_drc_whole           pass    4,666     ``make drc-whole`` on the run's top GDS
======================  ======  ========  ==============================================

    signoff.sh: lfc_bank SIGNOFF PASS lfc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff.sh: lfc_top SIGNOFF PASS lfc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff.sh: all steps took 7056 s, 13 passed, 0 failed
    signoff.sh: PASS

So the run passed: SIGNOFF PASS at both levels, and every own check of the
project, the flat partition budgets and the whole-die DRC included.

``signoff run --release`` on the top ran after the run had ended, on the
run's own build with an output folder of its own (lfc_top_release_4, twelve
jobs, 4,302 s)::

    SIGNOFF PASS lfc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

lfc_bank: lfc_bank_signoff_16 and lfc_bank_release_4
----------------------------------------------------

The bank was rebuilt from RTL to GDS in 72 s, and its sign-off gave release
1.1's figures to the last digit (setup +6.6 ps at SS, hold +8.2 ps at FF,
cell area 2,663.1 um2, 67.3 mW)::

    SIGNOFF PASS lfc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on a copy of the build (lfc_bank_release_4)::

    SIGNOFF PASS lfc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

lfc_top: routing run 23, ECO round lfc_top_eco_31, lfc_top_signoff_16
---------------------------------------------------------------------

The route stage's DEF is the same file, byte for byte, as that of routing
runs 20, 21 and 22 (``6c3c9c29258d58574f892ba58f47bc1b route.def``). The
ECO round (lfc_top_eco_31) gave the figures of lfc_top_eco_27 up to its
route, and then those of lfc_top_eco_30, the threshold swaps on a copy::

    eco: 354 hold buffers taken off the ends of 518 budget misses
    eco: 1169 nets rerouted
    eco: 0 router violations
    eco: 2 drivers of pins over the slew limit swapped to the fastest threshold
    eco: 95 cells swapped to a faster threshold on paths over their budget
    eco: eco slow setup WNS 3.1 ps
    eco: eco budget setup WNS -3.1 ps
    eco: eco fast hold WNS 10.1 ps
    eco: 0 pins over the slew limit with scan_en free

The round's own budget view leaves one end 3.1 ps over its budget on the
router's extraction; flat timing on sign-off's parasitics (below) meets
every budget.

The run's top sign-off (lfc_top_signoff_16, 4,623 s at six jobs)::

    PASS  lvs          7 of 7 items passed, 448 s
    PASS  electrical   13 of 13 items passed, 587 s
    PASS  slack        36 of 36 items passed, 592 s
    PASS  ir           2 of 2 items passed, 1131 s
    PASS  routing      6 of 6 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 2165 s
    PASS  mutants      2 of 2 items passed, 2230 s
    SIGNOFF PASS lfc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=======================================  ==================  ==================
Figure                                   lfc_top_release_3   lfc_top_signoff_16
=======================================  ==================  ==================
Setup, SS, functional mode               +18.4 ps            +18.4 ps (TT +129.1, FF +186.2)
Hold, FF, both modes                     +4.1 ps             +4.1 ps (SS +36.2, TT +21.1)
Slew                                     324.6 ps at worst   295.4 ps at SS at worst (limit 320)
Static drop, top's share                 1.97% at worst      1.89% on VDD, 1.97% on VSS (13.8 mV)
Router violations, LVS                   0; clean            0; clean
DRC, 130 windows                         none beyond stock   none beyond stock
Cell area of the top                     11,499 um2          11,499.2 um2
Power, sustained workload                341.5 mW            341.5 mW with the four partitions
Clock skew at the top's registers        63.7 ps             63.7 ps; port skew 31.1 ps
=======================================  ==================  ==================

The pin that failed release_3, ``rebuffer11665/A``, is now 233.4 ps at TT
and below the worst pin at SS (``rebuffer12752/A``, 295.4 ps).

The project's own checks
------------------------

Flat timing (lfc_top_flat_12), both levels flat on sign-off's netlists and
parasitics, passed every session with every partition budget met::

    func SS   setup +20.0 ps     hold +36.2 ps   0 of 5,624 budgets missed, PASS
    func FF   setup +199.7 ps    hold +4.0 ps    0 missed, PASS
    shift SS  setup +5,451.3 ps  hold +36.2 ps   0 of 5,752 missed, PASS
    shift FF  setup +5,662.4 ps  hold +4.0 ps    0 missed, PASS

The least margins on the maximum budgets at SS in the functional mode are
39.3 ps on ``u_bank2``'s ``sq_*`` inputs and 44.4 ps on ``out_*``
(``u_bank1/out_data[222]``); ``done_*`` keeps 60.1 ps at least, against
2.0 ps before the threshold swaps (lfc_top_flat_11). The least margin on a
minimum budget is 14.7 ps (``u_bank1/out_port[0]``). Skew across both
levels is 79.0 ps at SS and 62.4 ps at FF, insertion 408.9 ps at SS.

Targets: 18 of 18 passed, the drop sums included (2.297% on VDD and 2.287%
on VSS against 2.5%); SLVT share 9.0% at the top and 5.8% in all; hold
buffers 6.36% of the top's cell area; 134,726 cells as placed.

Whole-die DRC (lfc_top_drc_7)
-----------------------------

The step ran all 169 tiles of the run's own top GDS on nine cores, and was
judged against the markers of the run's own top sign-off::

    drc_whole: 169 tiles, 0 failed, 435365 markers, 634 of the black boxes' own pins, 0 in 0 rules of the design's own (0 inside black boxes), 2 s

The 634 markers are the register file abstract's own pins, each matched to a
marker of the same macro's LEF pins drawn alone in the same orientation.

What was not run or is open
---------------------------

* ``make ready-paths``, ``make model`` and ``make bench-entries32`` were not
  run again: the RTL is that of commit 2fc5484, where they passed
  (``runs/release_3.rst``), and the ready paths' figures there are those of
  the layout before the threshold swaps.
* ``lock`` is not applicable in a scratch clone; the limits files are the
  locked ones.
* Sign-off's own DRC samples 130 of 650 windows (``drc.whole_layout``, a
  pending row whose reason starts with 'tool:'); the project's whole-die
  run above stands in for the whole die.
* Four mutants of the top's draw survive (``bench.mutant_survivors``), and
  the top keeps about 12,500 buffers from timing-driven placement
  (``top.placement_buffers``).
* Each level's timing views are written one corner a session
  (``flow/lfc_bank/views.tcl``, ``flow/lfc_top/views.tcl``); in this run's
  bank views the clock to ``out_port[0]`` at the smallest load is 217.8 ps
  at SS, 157.6 ps at TT and 123.4 ps at FF, so the fast view does not carry
  the slow corner's delays.
