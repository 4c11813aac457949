Release 1.2: make signoff from a clean checkout of commit 2fc5484
=================================================================

Release 1.2 differs from release 1.1 (commit ef2e290, ``runs/release_2.rst``)
in three parts of the flow and one step of ``make signoff``:

* The detailed router's passes end on an iteration count (64) and no longer
  on a wall-clock limit, at both levels' route and ECO stages (commit
  ee0c56c, ``runs/lfc_top_route_20.rst``).
* The top's ECO round times a third corner with the bank's budget view,
  takes hold buffers off the ends of boundary paths that miss their
  budget, repairs them, and routes the nets of violations left again
  (commits 088877a and 63881c8, ``runs/lfc_top_eco_26.rst``).
* ``make signoff`` runs the whole-die DRC (``make drc-whole``) on the run's
  own top GDS beside the top's sign-off, and judges each marker inside a
  register file against the macro's LEF pins drawn alone (commits d8e9b69,
  ba8f734 and b56c4ba, ``runs/lfc_top_drc_5.rst``).

The RTL, the constraints and the partition budgets are those of release 1.1.

Commands
--------

::

    git clone <this repository> src && cd src     # commit 2fc5484
    make signoff                                   # scripts/signoff.sh, SIGNOFF_CORES 4, DRC_JOBS 6

The clone stood in a scratch folder with ``build/`` inside it, and nothing of
an earlier build. The run began at 04:33 UTC on 2026-12-22. The top's
stages ran at the flow's eight threads. ``signoff run --release`` ran at
each level on a copy of the same build folder, started as soon as that
level's build had finished, beside the run's own sign-offs.

Steps
-----

======================  ======  ========  ==============================================
Step                    Result  Seconds   What it ran
======================  ======  ========  ==============================================
tools                   pass    0         the tools' presence
bank_build              pass    168       ``make bank-route bank-gds bank-handoff``
bank_signoff            pass    1,449     whole sign-off of lfc_bank, ``--record``
top_build               pass    4,793     ``make top-route top-gds``
top_handoff             pass    183       the top's views on the flow's extraction
bank_scan_shift         pass    1         8 chains of the bank shift
top_scan_shift          pass    5         48 chains of the top shift
xcheck                  pass    0         no control output unknown after reset
top_signoff             FAIL    3,170     killed by the kernel for want of memory, no verdict
handoff                 pass    67        ``make handoff``
flat_timing             pass    86        ``make -k flat-timing``, four sessions
targets                 FAIL    11        16 of 18; the drop sums unmeasured, no top report
top_drc_whole           see     about     ``make drc-whole`` on the run's top GDS
                        below   11,000
======================  ======  ========  ==============================================

So the run did not pass. Its own top sign-off (lfc_top_signoff_13) was
killed at 3,170 s, when the machine ran out of memory: beside it ran the top's
``--release`` run, the whole-die DRC on six cores, and a partial sign-off
run on a third copy of the build that checked a fix (below). The runs beside
it that were started by hand are the cause; a ``make signoff`` alone does
not meet this. Before it was killed, the run's top sign-off had passed 16
checks and failed one, ``electrical``, on the same pin as the ``--release``
run below. Without the top's report, ``make targets`` could not read the
drop sums. The ``--release`` run on a copy of the same build ran every check
of the top to the end, and it is the top's sign-off of record for this
layout.

lfc_bank: lfc_bank_signoff_15 and lfc_bank_release_3
----------------------------------------------------

The bank was rebuilt from RTL to GDS in 168 s. Its route is byte for byte
that of routing run 19's build (``runs/lfc_top_route_20.rst``), and its
sign-off gave release 1.1's figures to the last digit::

    figures: ... die_area_um2=9019.3 cell_area_um2=2663.1 power_mw=67.314 setup_slack_ns=0.006637 hold_slack_ns=0.008157 ...
    SIGNOFF PASS lfc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on a copy (lfc_bank_release_3)::

    SIGNOFF PASS lfc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

lfc_top: routing run 22, ECO round lfc_top_eco_29, lfc_top_release_3
--------------------------------------------------------------------

The top's stages ran at eight threads. The route stage's DEF is the same
file, byte for byte, as that of routing runs 20 and 21, which ran at four
threads in another build, and the ECO round's DEF and netlist are those of
lfc_top_eco_27. So the route and the round now repeat exactly, also across
the two thread counts that were run::

    6c3c9c29258d58574f892ba58f47bc1b  route.def (this run, routing run 20)
    b04f76522e1198cf4349bca1bede5198  eco.def (this run, lfc_top_eco_27)

The ECO round (lfc_top_eco_29) gave the figures of lfc_top_eco_27: 518 ends
over their budget at the start, 354 hold buffers taken off, 171 cells
resized, 1,169 nets routed again in three attempts, 0 router violations,
setup +3.1 ps at SS and hold +10.1 ps at FF on the router's extraction, 73
ends over their budget by up to 31.4 ps on the budget view, and 8 pins over
the slew limit with ``scan_en`` free.

``signoff run --release`` on a copy of the build (lfc_top_release_3, 10,279 s,
four jobs) ran every check::

    PASS  lvs          7 of 7 items passed, 1143 s
    FAIL  electrical   11 of 13 items passed, 2029 s
            fail slew/func/SS: 1 pins over; worst rebuffer11665/A 0.3246 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst rebuffer11665/A 0.3246 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 2038 s
    PASS  ir           2 of 2 items passed, 3156 s
    PASS  routing      6 of 6 items passed, 4063 s
    PASS  drc          3 of 3 items passed, 7108 s
            note: the deck ran on 130 of the die's 650 windows; --seed draws others
            note: 105595 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 7316 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL lfc_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

=======================================  ==================  ==================
Figure                                   lfc_top_signoff_12  lfc_top_release_3
=======================================  ==================  ==================
Setup, SS, functional mode               +20.6 ps            +18.4 ps (TT +129.1, FF +186.2)
Hold, FF, both modes                     +4.2 ps             +4.1 ps (SS +36.2, TT +21.1)
Slew at SS                               307.8 ps at worst   one pin at 324.6 ps against 320 ps
Static drop, top's share                 1.89% and 1.97%     1.97% at worst (13.8 mV)
Router violations, LVS                   0; clean            0; clean
DRC, 130 windows                         none beyond stock   none beyond stock
Cells placed in the top                  70,740              70,386
Cell area of the top                     11,519 um2          11,499 um2
Power, sustained workload                341.5 mW            341.5 mW with the four partitions
Clock skew at the top's registers        63.0 ps             63.7 ps; port skew 31.1 ps
Coverage, mutants                        100%; 90.0%, 95.0%  100%; 90.0% and 95.0% killed
=======================================  ==================  ==================

The pin over the slew limit is a load of a ``BUFx3`` whose net the ECO round
routed again. Its cause and fix are in ``runs/lfc_top_eco_26.rst``: commit
11af432 swaps the drivers of such pins to the fastest threshold after the
ECO route, and thresholds alone on paths over their budget, with no cell
moved and no wire routed again. On a copy of this run's build with the
swapped database streamed again, sign-off passed with ``--only
electrical,slack`` (lfc_top_signoff_14: 13 of 13 and 36 of 36, setup
+18.4 ps, hold +4.1 ps) and with ``--only routing,lvs`` (lfc_top_signoff_15:
6 of 6 and 7 of 7, 0 router violations). A clean-checkout ``make signoff``
at that commit has not run yet.

The project's own checks
------------------------

Flat timing (lfc_top_flat_11), both levels flat on sign-off's netlists and
parasitics, passed every session with every partition budget met::

    func SS   setup +20.0 ps     hold +36.2 ps   0 of 5,624 budgets missed, PASS
    func FF   setup +199.7 ps    hold +4.0 ps    0 missed, PASS
    shift SS  setup +5,451.3 ps  hold +36.2 ps   0 of 5,752 missed, PASS
    shift FF  setup +5,662.4 ps  hold +4.0 ps    0 missed, PASS

The least margins on the maximum budgets at SS are 2.0 ps on ``u_bank2``'s
``done_*`` inputs, 20.9 ps on ``out_*`` (release 1.1 missed 39 of these by
up to 138.7 ps) and 39.3 ps on ``sq_*``. Skew across both levels is
79.0 ps at SS and 62.4 ps at FF, insertion 408.9 ps at SS.

Targets: 16 of 18 passed in the run, and the two drop sums were unmeasured
because the killed top sign-off left no report. Run again on the
``--release`` run's report, they pass::

    TARGET slvt_share_top 8.9% <=32% PASS
    TARGET hold_buffer_share_top 6.36% <8% PASS
    TARGET cells_as_placed 134726 115000+-20% PASS
    TARGET ir_drop_VDD 2.297% <=2.5% PASS
    TARGET ir_drop_VSS 2.287% <=2.5% PASS

``make ready-paths`` on the run's layout and sign-off's SS parasitics
(lfc_top_ready_3, in a copy after the run's parasitics were written) timed
review finding R1's paths: the four ``clC_dlv_ready`` paths meet setup at
SS by 20.5, 32.3, 28.8 and 29.8 ps. Beside the run, in a scratch clone of
the same commit, ``make model`` passed (the message model in 251 states,
the pipeline model in 397,124 states and 188 s) and ``make bench-entries32``
passed all 11 runs at 32 staging entries.

Whole-die DRC (lfc_top_drc_6)
-----------------------------

The step ran all 169 tiles of the run's own top GDS on six cores in about
12,300 s, and was then not judged, since the run's top sign-off had been
killed and left no markers list. Judged afterwards with ``DRC_RESUME=1``
against the markers of the ``--release`` run's sign-off draw on the same
layout (no tile run again), it passes::

    drc_whole: 208 markers: the kit's own abstract of macro fakeregfile_128x64, orientation N, rule M4.S.2
    drc_whole: 370 markers: the kit's own abstract of macro fakeregfile_128x64, orientation N, rule M4.S.3
    drc_whole: 56 markers: the kit's own abstract of macro fakeregfile_128x64, orientation N, rule M4.W.5
    drc_whole: 169 tiles, 0 failed, 435365 markers, 634 of the black boxes' own pins, 0 in 0 rules of the design's own (0 inside black boxes), 6 s
    drc_whole: PASS

What was not run or is open
---------------------------

* The run failed: the top's sign-off was killed for want of memory by runs
  started beside it, and the ``--release`` run of the same layout failed
  ``electrical`` on one pin (``top.slew_after_eco`` in ``signoff/pending``).
  The fix (commit 11af432) was checked on a copy with partial sign-off runs
  only. Release 1.2 needs a clean-checkout ``make signoff`` at that commit,
  with nothing else running beside it.
* ``lock`` is not applicable in these scratch clones; the limits files are
  the locked ones.
* Sign-off's own DRC still samples 130 of 650 windows (``drc.whole_layout``).
* Four mutants of the top's draw survive (``bench.mutant_survivors``).
